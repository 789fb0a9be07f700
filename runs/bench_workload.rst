Workload run: compactor rate
============================

The first bench runs on the full engine (signoff ``--only design,bench``)
failed in runs ``workload`` and ``two_word``. Free segments fell from 16 at
cycle 3,107 to the drop mark at cycle 10,099, the compactor sent DROPs, and
GETs of live keys missed::

    BENCH FAIL workload: 5 DROPs by the snapshot ending here, 2 free segments (cycle 12005, 11333170)

Counting cycles inside the compactor showed two causes. The bank scheduler
reserved the bank of every GET waiting at a channel head, not only the granted
one, so the compactor got under half a bank access a cycle. Once that was
fixed, the four fix-up credits a shard became the limit, with CHECKs waiting
120 to 650 shard cycles a cleaning. In two-word traffic half of the header
reads went to continuation words that the compactor never needs.

Fixes: the compactor reads both banks as separate streams, a bank is reserved
only for the granted GET, the shard holds eight fix-ups, and the word after a
readable two-word header is skipped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (6096eb6)
     - After (ee1a674)
   * - runs passing
     - 9 of 11
     - 11 of 11
   * - workload cleaning, cycles
     - 442 to 557
     - 384 average, 503 worst
   * - one_word_rate
     - not reached
     - 0.9645
   * - two_word_rate
     - not reached
     - 0.5
   * - set_only_rate
     - 0.6499
     - 0.6484

The one-word rate still misses its goal of 1.0. Each shard waits for result
credits in about a quarter of the cycles before any cleaning starts, so the
cause is in the channel receive and the bank scheduler, not the compactor.

A cleaning frees 128 - L words for a victim of L live words, which SETs at a
quarter of a store word a cycle use up in 4 x (128 - L) cycles. The average
cleaning (384 cycles) keeps up only with victims of at most 32 live words and
the worst (503 cycles) with at most 2, so during its slow cleanings the run
relies on the free segments above the drop mark.
