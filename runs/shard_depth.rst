Shard queue depth from the trial synthesis
==========================================

The shard was synthesized with the project flow (``make build/kvc_shard/1_synth.v``,
ASAP7 LVT and RVT, ABC area script, flops kept to those with a scan twin) to set
the request queue depth that comes nearest the planned 20,000 cells a shard.

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Cells
     - Flops
     - Source
   * - 8
     - 20,389
     - 6,385
     - flow synthesis (``build/kvc_shard/reports/synth_cells.txt``)
   * - 8
     - 16,404
     - 6,385
     - quick generic synthesis, for comparison
   * - 12
     - 21,345
     - 8,407
     - quick generic synthesis
   * - 16
     - 26,605
     - 10,423
     - quick generic synthesis
   * - 24
     - 36,224
     - 14,461
     - quick generic synthesis

The flow's mapped count at depth 8 is 20,389, within 2% of the plan, so the
depth is 8 (``SHARD_QUEUE_DEPTH`` in ``rtl/kvc_pkg.sv``). Scaling the quick
count at depth 12 by the ratio of the two depth-8 counts puts it near 26,500
mapped cells, an estimate that was not synthesized with the flow.
Peak throughput does not depend on the depth: the hot-key run reaches one
request a cycle at depth 8.

Eight fix-up entries (was four), added later for the compactor's rate, bring
the flow's count at depth 8 to 20,811 cells and 6,598 flops, still nearest the
plan.
