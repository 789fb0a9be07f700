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

Rate over consecutive windows (rate-probe-1, rate-probe-2)
-----------------------------------------------------------

The workload run measures one window of 8,192 cycles. Two probes ran the
engine's bench (RTL and bench of 4120c49) in Verilator outside sign-off, with
the kit's SRAM models less their write OR and a latch model of the clock gate,
on two cores. The probes' build scripts are not committed.

- rate-probe-1: the bench as it stands for seeds 1 to 2,048, with one added
  line that prints the window's count. Seed 277 took 8,191 requests, every
  other seed 8,192.
- rate-probe-2: the bench with ``tests/cases/workload_windows.diff``, which
  measures 16 consecutive windows after the same warm-up (``+windows=16``,
  ``+watchdog=400000``), for seeds 1 to 64 and then 65 to 128.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Windows
     - Windows short of 8,192
     - Cycles lost
   * - 1 to 64
     - 1,024
     - 10 (8,190 or 8,191)
     - 15
   * - 65 to 128
     - 1,024
     - 9 (8,189 to 8,191)
     - 15

Every run passed. No DROP was sent, every window moved 816 to 1,021 records,
and ``COUNT_STALL_CYCLES`` stayed at 0, since it counts only SETs waiting for
their place.

A monitor on the RTL read the ten events of seeds 1 to 64. Each lost cycle
follows one cycle in which dispatch held the checked request because its shard
had no dispatch credit, with all 8 credits held by that shard's requests or on
their way back, so its queue was full. The 32 requests before each event sent
15 to 20 to that shard, against a mean of 8, mostly GET hits. In 8 events the
shard's result credits were 0 although the top's 6-entry channel buffer held
only 1 to 3 entries, because the credits were spread over the 6-cycle loop
through stages 5 and 6, the channel register, the buffer and the credit
return, while the buffer's head waited for the bank scheduler's single GET
read in 7 to 19 of the 32 cycles. In seed 19 the shard's write buffer was the
limit (8 read-modify-writes among 18 requests). The bank scheduler's share was
read from its RTL and not probed.

The requirement of one request a cycle sustained is met (0.99999 a cycle), and
the specification and README now say that a burst to one shard can hold
``req_ready`` low for one to three cycles. A deeper queue or more result credits
were not tried. Seeds 65 to 128 were not diagnosed, and the two-word workload
was not run over consecutive windows.
