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
The session that ran it ended while route-shard-4 was in its post-route
detailed route.

A ``make`` of the layout picture after 8e197bf took the func SDC as changed
and rebuilt ``build/kvc_shard`` from the floorplan to the global route before
it was stopped. Those rebuilt stages are byte for byte route-shard-4's up to
the clock tree (``cmp``), which shows that the flow repeats at six threads.

route-shard-4
-------------

route-shard-4 is 8e197bf from route-shard-3's synthesis, made at six threads
in a build folder of its own. Its first detailed route took 1:54 h to 0
violations, and its post-route repair stage ran before the session that
started it ended. The next session moved its stages into ``build/kvc_shard``
and ran the repair's detailed route, the final stage, the GDS and the views
there through make, with nothing changed.

Its stages read far better than route-shard-3's, from the same synthesis,
although only the chain inputs' minimum delay in the func SDC differs. The
tree stage added 3,429 hold buffers against 3,414, and from there the two runs
part:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - route-shard-3
     - route-shard-4
   * - global route, after its repair
     - -29.3
     - +11.3
   * - routed and extracted, setup (repair stage's own timing)
     - -51.8
     - +38.5
   * - routed and extracted, hold
     - +7.7
     - +8.9

We did not trace which of the tree stage's changes moved setup by 90 ps.

Before the post-route repair, the final stage on its detailed route in a
scratch folder and ``signoff run signoff/kvc_shard.toml --only slack``, then
``--only clocks,electrical``, from the checkout of 8e197bf
(slack-shard-budget-3)::

    PASS  slack        36 of 36 items passed, 198 s
    figures: period_ns=0.943 setup_slack_ns=0.038531 hold_slack_ns=0.008932
    FAIL  clocks       8 of 10 items passed, 607 s
            fail slew/func/TT: 60.51 ps (at most 60), u_request_queue.entry[3560]$_DFF_P_/CLK; 1 of 6598 pins over
    PASS  electrical   13 of 13 items passed, 203 s

So the shard's hold check passes on the corrected budget before the repair,
the chain inputs included. One clock pin is 0.5 ps over its slew limit, which
the repair's clock-pin step takes, so the repaired database stays the final
stage's input (route_eco 1).

The repair read +38.5 ps and +8.9 ps, balanced 23 groups (285.2 to 328.3 ps at
SS) with 30 delay buffers in 22 groups, put a BUFx4f on the one far clock pin,
repaired one slew and added 143 hold buffers at the 131 endpoints within its
10 ps margin. Its detailed route of every net took 2:26 h to 0 violations
(8,202, 1,178, 719, 55, 7, 1 and 0 at the end of its passes, the fifth pass
15 minutes on a single thread).

Sign-off
--------

``signoff run signoff/kvc_shard.toml -j 6 --record`` on the final database,
from the working tree of b46801e (signoff-shard-9), passed every check but
one, which failed only because the ``kvc_shard:slack`` row in signoff/pending
had nothing left under it::

    FAIL  slack        36 of 37 items passed, 229 s
            fail pending/*: nothing fails under the pending row kvc_shard:slack: remove the row
    PASS  clocks       10 of 10 items passed, 822 s
    PASS  mutants      2 of 2 items passed, 1182 s
    figures: ... setup_slack_ns=0.034203 hold_slack_ns=0.001668 ...

With the row removed, the same run again (signoff-shard-10, the tree
committed as 6f1cc08) gave::

    PASS  slack        36 of 36 items passed, 193 s
    PASS  clocks       10 of 10 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1212 s
    figures: ... setup_slack_ns=0.034203 hold_slack_ns=0.001668 ...
    SIGNOFF PASS kvc_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-shard-7 (route-shard-2, earlier budget)
     - signoff-shard-8 (route-shard-3)
     - signoff-shard-10 (route-shard-4)
   * - setup at SS (ps)
     - +15.0
     - -2.5
     - +34.2
   * - hold (ps)
     - +0.3
     - -10.1
     - +1.7
   * - clock pin slew at TT (ps)
     - pass
     - pass
     - 53.3 against 60
   * - port skew at SS (ps)
     - pass
     - pass
     - 31.1 against 47.15
   * - IR drop, VDD
     - 0.51%
     - not run
     - 0.50%
   * - mutants caught
     - 28 of 30
     - not run
     - 29 of 30

The worst hold path is a scan hop inside the shard, from
``u_request_queue.entry[1541]`` into ``u_fixup_queue.entry[90]/SI`` at FF,
whose capturing group took six delay buffers in the repair's clock balance.
The repair reported no endpoint that it could not take to its 10 ps margin
(no RSZ-0064), and after the detailed route of every net the worst reads
+1.7 ps, as route-shard-2's moved by 7 ps and more. Flat timing has read hold
inside a shard several ps worse than the shard alone, so this path may miss
there.

.. figure:: kvc_shard_route4.png

   route-shard-4 after its post-route repair, drawn with its signal routing:
   the two bucket macros against the north edge and the logic around and
   below them.

Kit update on route-shard-4
---------------------------

The kit update's ECO on route-shard-4's final database (eco-kit-shard-2) ran
in two sessions. The first ran its repair stage
(``make build/kvc_shard_eco/7_eco_grt.odb`` of 6f1cc08)::

    [INFO FLW-0063] routed, extracted: worst setup slack 23.2 ps, worst hold slack 2.3 ps
    [INFO FLW-0033] 0 banned instances swapped
    [INFO FLW-0068] routed clock balance: 23 groups from 310.6 to 334.8 ps at SS, 11 delay buffers in 11 groups
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 46 hold buffers.
    [INFO FLW-0060] 116 nets to route again

Under the update's wire capacitance the repair stage's own timing reads 11.0
ps less setup than route-shard-4's final stage read with the installed rules
(+34.2 ps), and the shard holds no banned cell. The second session
(checkout of 054a70f, whose flow and constraints are 6f1cc08's) ran its
detailed route at six threads, 2:00 h to 0 violations (7,998, 1,124, 673, 62,
1, 1 and 0 at the end of its passes), then the final stage, GDS and views
(``make eco-kvc_shard``), and the sign-off (signoff-shard-eco-3,
``signoff run signoff/kvc_shard_eco.toml -j 8 --record``)::

    PASS  slack        36 of 36 items passed, 257 s
    PASS  frozen       5 of 5 items passed, 300 s
    PASS  clocks       10 of 10 items passed, 717 s
    PASS  drc          3 of 3 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 1171 s
    figures: ... power_mw=17.903 period_ns=0.943 setup_slack_ns=0.022529 hold_slack_ns=0.005296 ...
    SIGNOFF PASS kvc_shard_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-shard-10 (route-shard-4, installed rules)
     - signoff-shard-eco-3 (its kit-update ECO)
   * - setup at SS (ps)
     - +34.2
     - +22.5
   * - hold (ps)
     - +1.7 (FF)
     - +5.3 (FF, ``u_fixup_queue.entry[93]`` into ``entry[95]/SI``)
   * - output hold at FF (ps)
     - pass
     - +32.1 (``chan_data[106]``)
   * - clock pin slew at TT (ps)
     - 53.3
     - 53.6
   * - port skew at SS (ps)
     - 31.1
     - 23.2
   * - IR drop
     - 0.50%
     - 0.51% (VSS)
   * - power at TT, workload (mW)
     - 17.8
     - 17.9
   * - placed cells
     - 28,183
     - 28,241

``scripts/count_banned.py`` finds 0 banned instances among the ECO's 28,243
cell instances, and ``scripts/check_frozen_macros.tcl`` finds both bucket
macros in their frozen places. The sign-off counts 58 cells added and 16,357
nets whose wires differ from the frozen database's, against the 116 nets that
the repair stage released. The detailed route routes every net again from its
guides, as in the post-route repair above, and took as long as a full route.
Hold
went from +1.7 to +5.3 ps with the ECO's 46 hold buffers.

Engine on route-shard-4's views
-------------------------------

route-engine-11 (make engine; through the clock tree stage at 6f1cc08 with
eight threads, the later stages at 054a70f with its detailed route at 14
threads) is the engine's flow on the new views, without a post-route repair:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-engine-11 (route-shard-4's views)
     - tree-engine-1, grt-engine-10c, route-engine-10 (route-shard-2's views)
   * - placement, setup (ps)
     - +1.5
     - 
   * - clock tree stage, setup (ps) and hold buffers
     - -27.5, 5,373
     - -9.3, 3,907
   * - global-route stage, setup and hold (ps)
     - -97.2, -21.2
     - -72.4, -10.9
   * - detailed route
     - 3:40 h at 14 threads, 0 violations, peak 39.9 GB
     - 91 minutes at 14 threads on the earlier machine, 0 violations
   * - final stage, setup at SS (ps)
     - -118.3 (TNS -11,351.0)
     - -107.2 at sign-off
   * - final stage, hold (ps)
     - -30.2 at SS
     - -13.6 at FF at sign-off

The floorplan check and the early sign-off pass on its placement. The worst
setup paths are the known ones from the receive entries' selects and the
scheduler's grants into the scheduler's words
(``u_scheduler.value_granted[12]`` into ``u_scheduler.second_word[44]``), and
the worst hold path at SS runs from ``u_ingress.spare[469]`` into a store write
register's scan input. Flat timing in func mode (``make flat-timing``, with
route-shard-4) reads::

    FAIL  SS parasitics: 1 driven nets without, 0 partially annotated, first load_slew28568/Y
    FAIL  FF parasitics: 1 driven nets without, 0 partially annotated, first load_slew28568/Y
    FAIL  kvc_engine func SS setup worst slack   -118.3 ps
    FAIL  kvc_engine func SS hold  worst slack    -30.2 ps
    ok    kvc_engine func FF setup worst slack    181.3 ps
    FAIL  kvc_engine func FF hold  worst slack    -14.6 ps

The hold at FF from ``u_shard0/chan_data[84]`` into
``g_channel[0].u_receive.entry[84]`` reads -11.8 ps, where route-engine-10
with the shard under the earlier budget read -23.0 ps on those paths. The
corrected budget therefore takes about 11 ps off that miss and does not close
it. Why the tree stage needed more hold buffers, and why the global-route
stage reads 25 ps worse on the new views, were not read.

The first drawing of this DEF had no shards. KLayout reported
``Macro not found in LEF file: kvc_shard - creating dummy macro``, because it
takes a relative LEF path from the DEF's folder, and the Makefile gave the
shard's LEF relative to the checkout. scripts/layout_picture.py now makes
every LEF path absolute and stops on a LEF that does not exist (seen to fail
once on a made-up path), and the picture below was drawn again with it.

.. figure:: kvc_engine_route11.png

   route-engine-11's final DEF drawn by ``make build/kvc_engine/layout.png``:
   the shards' outlines along the north edge, and the band's and the
   corridor's signal routing over the value store.

Engine sign-off on route-engine-11
----------------------------------

signoff-engine-7 (``signoff run signoff/kvc_engine.toml -j 8 --record`` on a
checkout of 067a568, 2:24 h) reads the shards through route-shard-4's views.
It ends ``SIGNOFF OPEN kvc_engine (not signed off): 26 passed; open: slack,
clocks, electrical``, the same three checks as signoff-engine-6. DRC, LVS,
routing, IR drop, equivalence, the bench, coverage and the mutants (29 of 30
and 20 of 20, survivor 28 as before) pass::

    fail setup/func/SS: -0.1183 ns (at least 0), u_scheduler.value_granted[12]$_DFF_P_/QN to u_scheduler.second_word[44]$_DFF_P_/D; 501 of 57478 endpoints miss, by 13.75 ns in all
    fail hold/func/SS: -0.030156 ns (at least 0), u_ingress.spare[469]$_DFF_P_/QN to u_store.g_bank[0].g_lane[7].u_ram.write_data[6]$_DFF_P_/SI; 72 of 57512 endpoints miss, by 0.5287 ns in all
    fail hold/func/FF: -0.01611 ns (at least 0), u_shard0/chan_data[84] to g_channel[0].u_receive.entry[84]$_DFF_P_/D; 193 of 57512 endpoints miss, by 0.6315 ns in all
    fail slew/func/TT: 121.71 ps (at most 60), g_channel[0].u_receive.entry[443]$_DFF_P_/CLK; 523 of 27167 pins over
    fail port_skew/func/SS/clk: 0.081207 ns (at most 0.04715), u_ingress.spare[304]$_DFF_P_/CLK at 0.4567, mean 0.5379; 279 of 1308 port registers over
    fail slew/func/SS: 287 pins over; worst place23487/A 0.9305 ns (at most 0.32), u_shard1/disp_data[482] 0.879 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _099641_/Y 24.86 fF (at most 23.04)

.. list-table::
   :header-rows: 1

   * - Engine sign-off
     - signoff-engine-6 (route-engine-10, route-shard-2's views)
     - signoff-engine-7 (route-engine-11, route-shard-4's views)
   * - setup at SS (ps), endpoints
     - -107.2, 269
     - -118.3, 501
   * - hold at SS and FF (ps)
     - -13.2, -13.6
     - -30.2, -16.1 (193 endpoints at FF)
   * - clock pin slew at TT (ps), pins over
     - 150.8, 534
     - 121.7, 523
   * - port skew at SS (ps), registers over
     - 64.0, 153
     - 81.2, 279
   * - signal slew misses at SS
     - 264
     - 287, and one capacitance miss
   * - IR drop, VDD and VSS
     - 1.43%, 1.52%
     - 1.42%, 1.52%
   * - power at TT
     - 228.0 mW
     - 229.1 mW

The hold misses at FF are the shards' outputs into the channel receive
entries. In the sign-off's report, ``u_shard0/clk`` is clocked at 157.9 ps and
the view gives 222.4 ps from it to ``chan_data[84]``, while
``g_channel[0].u_receive.entry[84]`` is clocked at 391.6 ps through its entry's
clock gate and the five delay buffers below it. Flat timing puts the launching
register inside the shard at 297.0 ps, so the receive entry is clocked 94.6 ps
after it, where the shard's output budget allows 30 ps of skew. The global-route
stage's hold repair had ended at +5.6 ps on its own estimate (RSZ-0064, under
its 10 ps margin). The views read these paths 4.3 ps worse than flat timing
(-16.1 against -11.8 ps).

Flat timing on route-engine-11
------------------------------

flat-timing-11 (``make flat-timing`` on 067a568, all five sessions) ends with
rc 2::

    FAIL  kvc_engine func SS setup worst slack   -118.3 ps
    FAIL  kvc_engine func SS hold  worst slack    -30.2 ps
    FAIL  kvc_engine func FF hold  worst slack    -14.6 ps
    ok    kvc_engine shift SS hold  worst slack      9.3 ps
    FAIL  kvc_engine shift FF hold  worst slack     -3.0 ps
    FAIL  SS parasitics: 1 driven nets without, 0 partially annotated, first load_slew28568/Y
    ok    53583 register clock pins, skew over all register clock pins 473.9 ps at SS
    ok    53583 register clock pins, skew over all register clock pins 291.9 ps at FF

The shift-mode miss runs from ``u_response.access_stage[12]`` into
``capture_stage[12]`` through two hold buffers. The net without parasitics is
driven by ``load_slew28568``, which has no load. On the placed database it
drove the scan input of ``g_channel[1].u_receive.entry[936]``: the scan inputs
wait on the scan enable net until the chains are stitched, the placement's
repair buffered that net, and the stitch moved the scan input to its chain and
left the buffer. The stitch does not remove such buffers yet. Changing it would
change the tree stage of both levels, so it was left for the next layout.

The engine's own scan shift (``make scan-shift-kvc_engine``, 37 chains,
27,167 own flops, 307 s) and level check (``make check-levels-kvc_engine``:
221,424 cells over all levels against 336,000, 24 SRAMs, engine SLVT 2.0%)
pass on route-engine-11 with route-shard-4 (checks-engine-11).

Not run
-------

- A post-route repair or hold ECO on route-engine-11. The engine's ECO round
  routes every net again from its guides (about 3:40 h here), so it could not
  run and be signed off within this session. Routing only the changed nets and
  keeping the other wires had stopped on the engine in every round on a pin
  without an access point (DRT-1231) of a net that was not touched
  (eco-engine-6, runs/engine_route6.rst), so that was not tried again.
- route-shard-2 itself under the corrected budget, since its database was lost.
