Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Entries R1 to R10
and the note on shard area come from that review. R11 to R13 were found
afterwards by reading the plan. R14 came from testbench runs of the RTL and R15
from the RTL work. Neither has had a review of its own. W1 to W7 come from a
review of the paired allocation of SETs and copies, which was reviewed against
the requirements and the changed specification before its RTL was written.
Every fix listed is part of the specification. Tests are runs of the testbench
``kvc_tb``, and R1 and R3 are also covered by the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - R1
     - A full segment whose records were all overwritten is picked first. Each
       dead record is copied before its failed swap shows it dead, so a
       cleaning fills one segment to free one, and free segments fall to the
       drop mark within about 2,400 cycles of the workload.
     - high
     - A CHECK fix-up asks the shard whether the slot still holds the pointer.
       Only live records are copied and swapped, and the swap keeps its
       condition.
     - ``+test=workload``, ``+test=two_word``, relocation model
   * - R2
     - With the drop mark at 0 and no free segment, the compactor's next copy
       needs space that only its own cleaning can free. SETs stall and
       ``req_ready`` stays low until reset.
     - high
     - One free segment is held in reserve for copies, and SETs stall rather
       than open it. Thresholds are clamped to their ranges.
     - ``+test=full_store``
   * - R3
     - SET K=v1 and SET K=v2 to one bucket with the write buffer full. The v2
       write-back goes to the macros first and the older v1 entry drains over
       it, so a later GET of K returns v1.
     - high
     - The buffer drains oldest first, a write-back for a bucket it holds is
       merged into that entry, and stage 5 forwards from one source per bucket.
     - ``+test=buckets``, bucket-stage model
   * - R4
     - A key written once and read often is moved at every cleaning. Dropping it
       at a move-count limit makes its next GET miss while space is free.
     - medium
     - DROP is sent only below the drop mark. The move count saturates at 3 and
       is kept as a statistic.
     - ``+test=eviction``
   * - R5
     - Copies at the end of head segment H7 fail their swaps after the head has
       moved to H8. Their bytes come off H8, so H7 keeps phantom live bytes and
       H8 clamps at 0.
     - medium
     - The MOVE result carries the new pointer, and the bytes come off that
       pointer's segment.
     - ``+test=ring``
   * - R6
     - A header with a double error is skipped and its slot left. After reuse the
       slot points into the second word of another record whose value lanes can
       hold the first key, and a GET returns foreign data.
     - medium
     - Every store word names itself in lane 0, a GET hits only on a record
       header with its own hash bits, and an uncorrectable header is recovered
       and its slot dropped.
     - ``+test=ecc``
   * - R7
     - An uncorrectable GET has already set the clock bits when ECC finds the
       error, so a model in which errors change no state picks a different
       victim from the RTL.
     - medium
     - The rule is changed. An uncorrectable GET answers ERROR and leaves the
       clock bits set, as a key mismatch does.
     - ``+test=ecc``
   * - R8
     - A core reset during a snapshot clears the handshake and reloads the hold
       register under a live request. The ring returns a mix of old counts and
       zeros, and acknowledges accesses while the core is in reset.
     - medium
     - The core side of the handshake and the hold register are reset by
       ``rst_ring_n`` synchronized into ``clk``. Core accesses get no ack while
       the core is in reset or clearing.
     - ``+test=resets``
   * - R9
     - One hot key at one request a cycle (a SET and three GETs) fills the write
       buffer, every drain takes a port cycle, and the shard settles at 4
       requests in 6 cycles.
     - medium
     - A request whose bucket matches a forwarding source skips the macro read,
       and that port cycle drains the buffer. Merging keeps a hot bucket to an
       occasional write.
     - ``+test=buckets``
   * - R10
     - SETs alone at one a cycle take a bank every cycle. The compactor, which
       must read every word of a victim, then frees space more slowly than SETs
       use it once victims hold live records.
     - medium
     - None within the memory organisation. CHECK removes the copies of dead
       records. The target holds for the stated workload, and the SET-only rate
       is stated as a characteristic.
     - ``+test=set_only``
   * - R11
     - A live one-word record with a double error in lane 5 (header and key
       good) is picked for cleaning. A re-encoded copy would read back clean
       with the wrong value.
     - high
     - The compactor copies lanes 1 to 7 as their 39 stored bits, so the error
       stays uncorrectable and a GET still answers ERROR.
     - ``+test=ecc``
   * - R12
     - A failed MOVE frees the dead copy, but the slot may by then describe a
       record of another size. The copy's segment loses the wrong number of live
       bytes and can wrap in 13 bits.
     - medium
     - The MOVE fix-up carries ``two_word``, the result returns it, and a failed
       MOVE frees that size on the new pointer's segment.
     - ``+test=ring``, ``+test=workload``
   * - R13
     - The ring reset is released two edges after the pin. A frame offered in
       that window is taken while the ring logic is still in reset and lost.
     - medium
     - ``ring_in_ready`` is a registered output, low while the synchronized ring
       reset is active, and a frame moves only when valid and ready are both
       high.
     - ``+test=resets``
   * - R14
     - The workload at one request a cycle sends DROPs, and GETs of live keys
       miss. The compactor gets under half a bank access a cycle, CHECKs wait
       for fix-up credits, and half of the two-word scan reads go to
       continuation words. A cleaning also waits for the fix-up round trip,
       not only for the store.
     - high
     - The compactor takes any bank that neither the SET write nor the granted
       GET uses, reads even and odd words as two streams, skips the word after
       a readable two-word header, and each shard holds 8 fix-ups.
     - ``+test=workload``, ``+test=two_word``
   * - R15
     - The emptiest full segment has more than 126 live words. Its copies and
       a pad fill as much of the head as the cleaning frees, and the next
       cleaning starts at once, without end.
     - medium
     - A cleaning starts only when the victim has at most 126 live words,
       when free segments are below the effective drop mark, or when a SET
       waits for a segment.
     - ``+test=full_store``
   * - W1
     - Two segments are free at the default drop mark of 2 and the head is
       full. A SET opens a new head while a live record asks for its copy in
       the same cycle. Counted before the open the record is moved, counted
       after it the record is dropped, and the workload run fails on a DROP.
     - medium
     - Every placement rule and the drop test read the free count at the start
       of the cycle. The drop test now takes off a head opened in the cycle
       before, which the registered free count still holds.
     - ``+test=full_store``, ``+test=workload`` (no DROP); the cycle of the
       decision is not checked
   * - W2
     - A closed segment becomes full, or a segment is released, in the cycle
       before a waiting SET needs a new head. If its room is worked out from
       the old counts, the SET waits a cycle and a copy placed alone opens the
       head instead, so two readings give different stall counts.
     - medium
     - The SET's room is worked out a cycle ahead from the counts as they will
       be at the start of its cycle. Only the pad state lags a cycle, and the
       interface description lists that wait. A release no longer holds a SET
       back. The allocator asserts that every SET placed had room.
     - ``+test=workload`` (stall counter), ``+test=full_store``,
       ``+test=set_only``, allocator assertions
   * - W3
     - Two shards return CHECK_LIVE in one cycle. Only one copy is placed a
       cycle, so the second record waits in mid-segment, and with 32 records
       waiting the last one waits far beyond the stated three cycles.
     - medium
     - Records wait in one FIFO for each shard and are taken one at a time,
       the shards in turn. Only the current record asks and takes the drop
       test. The bound is stated per record, as its position plus at most two
       cycles in which a SET pushes it out, and the allocator asserts the
       per-record part.
     - ``+test=two_word``, ``+test=workload``
   * - W4
     - Copies are placed in CHECK_LIVE order but get their MOVE or DROP in
       victim order. A record held behind a stalled channel keeps two closed
       segments from becoming full while it waits for a head, and the
       allocator deadlocks.
     - medium
     - None needed in the RTL. Copy reads, writes and MOVE or DROP follow
       placement order, at most four copy words are unwritten, and a closed
       segment becomes full without waiting for its copy words. The argument
       is in section Copy writes. The relocation model leaves the followed
       limit and the copy order out, and was not changed or run again.
     - ``+test=workload``, ``+test=full_store``, ``+test=two_word``
   * - W5
     - Every GET of the 3 to 1 mix goes to one hot one-word record. Its bank
       is idle one cycle in eight, a cleaning takes at least 8 (64 + *L*)
       cycles, and each one falls 3\ *L* words short of what SETs use.
     - medium
     - None within the memory organisation. The limit is stated as a
       characteristic with its derivation in section Hot keys, like the
       SET-only rate.
     - none, no run measures it
   * - W6
     - A copy takes the last word of the head beside a SET. The next SET then
       needs a new head while three segments are followed and waits, which it
       would not have done without the copy.
     - low
     - The interface description now says that a copy never takes a SET's
       place in a cycle, and that copies can bring the next wait for an open
       forward.
     - none, wording
   * - W7
     - Both banks are idle, and a read of each bank and a copy write to bank
       0 are waiting. With one grant a cycle the write is made only in the
       third idle cycle of its bank, not the first or second.
     - low
     - The log has one read and one write a cycle, each on its own idle bank.
       A read and a write for the same bank take turns, and the bound adds a
       cycle for each pad header that takes a turn in between.
     - ``+test=workload``, ``+test=two_word`` (timing of the bound not checked)
   * - Note
     - The 16-entry queue alone is about 8,000 scan flops (2,900
       um\ :sup:`2`) against about 4,400 um\ :sup:`2` of cell area in a shard of
       100 x 120 um at 52%.
     - area
     - The trial synthesis sets the queue depth at 8 (20,811 cells a shard),
       and the shard outline is set from that result.
     - none, trial synthesis
