Shard hold budget at the outputs
================================

The shard's functional SDC gave its outputs a minimum delay of +15 ps, which
lets an output change up to 15 ps before the reference edge. The top's
shortest path to a band register is 19 ps of wire and repeater, and that
register holds for 2 ps behind a clock up to 30 ps late, so an output must
hold until 13 ps after the edge: a minimum output delay of -13 ps, rounded to
-15 ps. Both modes and the shard's port budget in signoff/ now say -15 ps
(7d0390e). By the same reasoning the chain ports in shift mode, which had 0 ps
each way, get -15 ps. The engine's minimum delays are the specification's 0 ps
and were left as they are.

This session ran on a new machine with an empty build folder, so the shard
was laid out again from synthesis (the same 20,811 cells as route-shard-2)
through make at six threads, in ``build/kvc_shard`` (route-shard-3).

Before the post-route repair
----------------------------

The final stage on route-shard-3's detailed route, without its post-route
repair, in a scratch folder, then ``signoff run signoff/kvc_shard.toml --only
slack`` from two checkouts, one with the earlier budget (4120c49) and one with
the corrected one (32af119):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Earlier budget (slack-shard-budget-2)
     - Corrected budget (slack-shard-budget-1)
   * - setup at SS, func
     - -51.8
     - -51.8
   * - hold at FF, func
     - +9.3
     - +9.3
   * - hold at FF, shift
     - +5.6
     - -9.4 (4 endpoints)
   * - hold at TT, shift
     - +10.9
     - -4.1 (2 endpoints)

::

    fail hold/shift/FF: -0.009427 ns (at least 0), scan_in[3] to u_request_queue.entry[1238]$_DFF_P_/SI; 4 of 13492 endpoints miss, by 0.02358 ns in all

The outputs pass on the corrected budget. In the flow's own timing of the same
extracted database at FF (a probe that reads 6_final.spef), the worst output,
``chan_data[106]``, holds by +34.4 ps against -15 ps and by +64.4 ps against
+15 ps. Its path is the register's clock to QN, an inverter and the output
buffer, 37.4 ps behind the clock at FF. Hold inside the shard stays the worst
func figure. The miss is at the chain inputs in shift mode: the flow repairs
hold on the func SDC alone, where ``scan_in`` kept +15 ps, so the first flop of
chain 3 got no buffer for the shift budget. The func SDC now gives the chain
inputs the shift minimum of -15 ps as well (8e197bf), which the flow's hold
repair sees. In func mode the chain inputs are not read.

The setup miss has nothing to do with the budget. route-shard-3 is the first
shard run with the tree stage's slew margins (3fff68e) and the shared flow of
the engine's later changes. Its global route read -29.3 ps (TNS -5,443.5 ps)
where route-shard-2's read -26.2 ps (TNS -223.4 ps), and its worst path starts
at ``stage_forward``, whose clock arrives at 392.8 ps against 260.1 ps at the
capturing ``buffer_row`` register on the global route's estimate.

Post-route repair of route-shard-3
----------------------------------

The repair stage read -51.8 ps and +7.7 ps on the extraction, balanced 23
groups (286.5 to 330.4 ps at SS) with 32 delay buffers, found no setup
endpoint within its 10 ps margin after that, and added 289 hold buffers. Its
detailed route converged slowly (10,869, 2,465, 1,752, 724, 452 violations in
the first passes, 114 at the twelfth), where route-shard-3's first detailed
route took 2:14 h to reach 0. It was laid out with the chain inputs at +15 ps
in func mode, so it cannot close shift hold, and a run with 8e197bf
(route-shard-4, from the same synthesis in a build folder of its own) was
started beside it. The repaired route reached 0 violations after 2:41 h.

``signoff run signoff/kvc_shard.toml --only slack,clocks,electrical`` on it,
from the checkout of 8e3eee8 (signoff-shard-8)::

    fail setup/func/SS: -0.002536 ns (at least 0), stage_forward$_DFF_P_/QN to channel_result[497]$_SDFF_PP0_/D; 2 of 13494 endpoints miss, by 0.004159 ns in all
    fail hold/func/FF: -0.010137 ns (at least 0), scan_in[4] to u_request_queue.port_data[298]$_DFF_P_/SI; 6 of 13494 endpoints miss, by 0.04407 ns in all
    fail hold/shift/FF: -0.010137 ns (at least 0), scan_in[4] to u_request_queue.port_data[298]$_DFF_P_/SI; 6 of 13492 endpoints miss, by 0.04407 ns in all
    PASS  clocks       10 of 10 items passed, 627 s
    PASS  electrical   13 of 13 items passed, 221 s

The repair took setup from -51.8 to -2.5 ps (2 endpoints, both from
``stage_forward``). Every hold miss is a chain input's first flop, now in func
mode as well, since that checkout's func SDC gives the chain inputs -15 ps.
route-shard-4 was in its first detailed route at the session's end, which
cut it off.

.. figure:: kvc_shard_route3.png

   route-shard-3 after its post-route repair, drawn with its signal routing:
   the two bucket macros against the north edge and the logic around and
   below them.

A ``make`` of the layout picture after 8e197bf took the func SDC as changed
and rebuilt ``build/kvc_shard`` from the floorplan to the global route before
it was stopped, so that folder's stages up to ``5_1_grt`` are of 8e197bf and
its later stages and final files are route-shard-3's. The picture was drawn
from route-shard-3's final DEF by the rule's own command.

Not run
-------

- The sign-off of a shard laid out with 8e197bf, and therefore new views for
  the top, the engine's sign-off and flat timing on them. The engine's
  databases were lost with the old machine's build folder, and its flow to
  detailed route takes longer than this session had left.
- The kit update's ECO on a shard under the corrected budget. Its sign-off
  (signoff-shard-eco-2) stands on route-shard-2 and the earlier budget.
- route-shard-2 itself under the corrected budget, since its database was lost.
