Late kit update on the engine (eco-kit-engine-1)
================================================

Closure has not signed the engine off, and the pending slack and clock rows
hold three attempts each. The kit update's ECO therefore ran on the best routed
engine database, route-engine-6 (RTL of 127f69b, flow of f7c8d50, routed with
route-shard-2's views), with the shard ECO's views (eco-kit-shard-1). The ECO's
stages ran as ``make eco-kvc_engine`` runs them, with the same environment,
but by hand, since make would rebuild the frozen database from the RTL of
HEAD. The detailed route ran on 14 threads, where make uses 8. Its sign-off
ran from a checkout of e4321c4 with the RTL of 127f69b and the bench's response
places set back to 8, the sizes of that RTL.

Repair stage (7_eco_grt)
------------------------

The kit update's extraction read the routed database at -140.2 ps of setup
and -16.5 ps of hold, against -108.3 ps and -17.0 ps with the kit's own rules
(signoff-engine-5), so the update costs 31.9 ps of setup here::

    [INFO FLW-0063] routed, extracted: worst setup slack -140.2 ps, worst hold slack -16.5 ps
    [INFO FLW-0033] 0 banned instances swapped
    [INFO FLW-0068] routed clock balance: 89 groups from 456.7 to 598.9 ps at SS, 330 delay buffers in 86 groups
    [INFO FLW-0066] 47 clock nets with pins over 55.0 ps at TT, 47 buffers added
    [INFO RSZ-0038] Inserted 1021 buffers in 1012 nets.
    [INFO RSZ-0051] Resized 2322 instances: 580 up, 1 up match, 0 down, 1741 VT
    [INFO RSZ-0032] Inserted 345 hold buffers.
    [INFO FLW-0060] 9899 nets to route again
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Banned instances found and swapped
     - 0 (route-engine-6 holds none)
   * - Cells added
     - 1,760 (330 delay, 47 clock, 1,021 slew, 3 load split, 14 clones, 345 hold)
   * - Cells resized
     - 2,377 (55 by the slew repair, 2,322 by the setup repair, 1,741 of them a Vt swap)
   * - Cells moved by the legalization
     - 5,020, at most 83.4 um
   * - Nets routed again
     - every signal net: 9,899 changed, 94,415 more whose wires were removed

Setup repair took 1,070 endpoints from -160.2 ps (after the balance and the
slew repair) to +14.0 ps on the resizer's estimate, and hold repair 940
endpoints to +2.0 ps. The stage took 78 minutes and 8.0 GB.

Detailed route (7_eco)
----------------------

The detailed route did not converge::

    [INFO DRT-0199]   Number of violations = 73942.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 1059.     (iteration 3)
    [INFO DRT-0199]   Number of violations = 146.      (iteration 31)
    [ERROR FLW-0041] 114 routing violations left, see build/kvc_engine_eco/reports/7_eco_drc.rpt and build/kvc_engine_eco/7_eco_violations.odb

It took 130 minutes with a peak of 40.6 GB. Every one of the 114 violations
lies inside a shard's outline, 7 to 29 um north of its south edge (y = 270.4 to
292.5 um): 94 in shard 1 and 20 in shard 2, 105 of them shorts on M6 against
the shard's obstruction and its supply, the others on M2 to M5 and V6. They
belong to 19 signal nets, dispatch data nets (``disp_data[206]``, ``[197]``,
``[359]``, ...), the repair's buffer nets on them, and one result channel net.
The route of route-engine-6's own post-route repair (eco-engine-6) had left
the same kind of short, 4 of them on two nets at y = 270.4 um in shard 1.

The cause lies in the horizontal tracks under the shards. The dispatch data
register drives 504 nets, each to the same pin of all four shards (2,016 pins
along the shards' south edges), and each shard's 523 result outputs and 52
fix-up inputs use the same edge. East to west these nets have M2, M4 and M6
only, since M1 to M6 are closed over the shards and M7 runs north to south. A
probe read route-engine-6's global route (``5_1_grt.odb``) and summed the
horizontal guides in the 20 um of band under the shards (y = 243.52 to
263.52 um), by the shard pin that each net reaches (a net that reaches no shard
pin counts as clock where it drives a clock pin). The probe's script is not in
the repository.

.. list-table:: Horizontal guide length under the shards, route-engine-6 (um)
   :header-rows: 1

   * - Nets
     - M2
     - M4
     - M6
   * - dispatch data
     - 21,950
     - 52,185
     - 43,107
   * - result channels
     - 8,368
     - 9,895
     - 1,451
   * - fix-up
     - 4,351
     - 4,363
     - 3,922
   * - clock
     - 5,963
     - 1,178
     - 136
   * - all others
     - 36,486
     - 23,960
     - 12,383
   * - tracks in the strip, 440 um wide
     - 244,400 (pitch 36 nm)
     - 183,300 (48 nm)
     - 137,500 (64 nm)

The dispatch nets hold 57% of the M4 guides and 71% of the M6 guides there,
and about 117,000 um of their roughly 166,000 um of east-west length (504 nets
over about 330 um) runs in this strip, next to their pins, rather than lower in
the band. The strip is about half full on M4 and M6 in all, so the shortage is
local, where the bus meets the pins of shards 1 and 2 in the middle of the
row. The repair's slew buffers sit on those same nets, next to the pins, and
the router then takes M6 through the shard's obstruction. A copy of the
dispatch register for each shard would not remove these wires, since the data
would still run from the corridor to four registers along the band. Keeping
the bus's east-west run lower in the band (a capacity reduction of the global
route on M4 and M6 in the strip) was not tried.

The stage saved the database with the violations apart
(``7_eco_violations.odb``), as it is written to. A continuation that routes the
report's nets again stopped each time in earlier rounds on pins without an
access point (eco-engine-6), so none was run. The final stage, the views, the
GDS and the sign-off below ran from that database (``FINISH_FROM=7_eco_violations``)
to try the rest of the ECO's chain, so every figure below rests on a layout with
114 routing violations.

Sign-off (signoff-engine-eco-1)
-------------------------------

``signoff run signoff/kvc_engine_eco.toml -j 8 --record`` ran on that
database, from the checkout described above. The checks that do not read the
routed wires pass: size, bench (15 of 15), structure, equivalence of the ECO
netlist with route-engine-6's synthesized netlist, design, coverage,
placement, frozen (outline, pins, pin order, ports and logic against
route-engine-6), mutants, grid, RTL comparison, netlist simulation (22 of 22),
crossings, power, parasitics, corners, DRC (3 of 3), constraints, SDC and
macros. The routing violations show in the rest::

    FAIL  lvs          6 of 7 items passed, 1672 s
            fail shorts: 1 shorts: VDD to VSS to disp_data[190] to disp_data[197]
    FAIL  electrical   1 of 13 items passed, 2999 s
            fail slew/func/SS: 1858 pins over; worst _108152_/D 7.286 ns (at most 0.32), _111801_/D 7.239 ns (at most 0.32)
            fail capacitance/func/SS: 83 pins over; worst wire29011/Y 189.1 fF (at most 92.16), load_slew29608/Y 156.6 fF (at most 92.16)
    FAIL  slack        27 of 36 items passed, 3005 s
            fail setup/func/SS: -3.2295 ns (at least 0), u_scheduler.set_granted[0]$_SDFF_PN0_/QN to u_scheduler.second_word[254]$_DFF_P_/D; 1732 of 55458 endpoints miss, by 485.7 ns in all
            fail hold/func/FF: -0.088281 ns (at least 0), u_response.capture_key[100]$_DFF_P_/QN to u_store.read_issued[1]$_SDFF_PN0_/SI; 627 of 55492 endpoints miss, by 15.98 ns in all

    FAIL  clocks       11 of 16 items passed, 5717 s
            fail port_skew/func/SS/clk: 0.12378 ns (at most 0.04715), resp_valid$_SDFFE_PN0P_/CLK at 0.6771, mean 0.5533; 9 of 1308 port registers over
            fail slew/func/TT: 248.01 ps (at most 60), g_channel[0].u_receive.entry[2020]$_DFF_P_/CLK; 279 of 26158 pins over

    FAIL  routing      4 of 11 items passed, 7116 s
            fail rules/Short/M6: 165 in .../routing/violations.txt: VDD and disp_data[206] at 153.226 292.560 um, ...
            fail shorts: 24 shorts: VDD to net29676 on M6 at 129.500 270.864 um, VSS to disp_data[206] on M6 at 130.064 292.112 um, ...
    SIGNOFF FAIL kvc_engine_eco (not signed off): 22 passed; failed: routing, lvs, slack, clocks, electrical, levels, goals; not applicable: lock, antenna, rebuilt, faults, record

.. list-table:: Worst slack at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - Database
     - Kit's rules
     - Kit update's rules
   * - route-engine-6, before the ECO
     - -108.3, -17.0 (signoff-engine-5)
     - -140.2, -16.5 (the ECO's first extraction)
   * - eco-kit-engine-1, after the ECO
     - not measured
     - -3,229.5, -88.7 (signoff-engine-eco-1, on a layout with violations)

Two of the failures come from the checkout and not from the ECO: levels, since
the shard's passed run (signoff-shard-eco-2) was made with HEAD's RTL, and
goals, since the RTL of 127f69b reads a one-word rate of 0.9999. Power reads
230.4 mW (226.0 on signoff-engine-5), and static IR drop passes. The run took
about two hours, and wrote the ECO level's 18 figures to runs/signoff.csv.

The worst setup paths pass through the nets routed inside the shards, which
read up to 189 fF and reach their loads with slews of up to 7.3 ns, so that one
gate of the worst path takes 3.2 ns. Hold misses by 86 to 89 ps at every
corner in both modes, on scan inputs. The repair had
read +2.0 ps of hold on its estimate, and the cause of so even a miss across
the corners was not looked into, since the layout is not a usable one. A miss
that does not depend on the corner points at the clock rather than the data,
and that should be the first thing read once the engine's ECO routes cleanly.
The port skew at the response port's registers (124 ps against 47) is new
against signoff-engine-5, and the ECO's delay and clock buffers on the way to
those registers were not read either.

Scripts of the project on the same databases (run from e4321c4):

- ``scripts/count_banned.py``: 0 banned instances among 214,628, with the
  shard's netlist counted four times.
- ``scripts/check_frozen_macros.tcl``: the 2 bucket macros of the shard and the
  16 value macros and 4 shards of the engine in their frozen places.
- ``make handoff`` (with the ECO databases taken as up to date): every file of
  the hand-off table written under build/handoff/.

.. figure:: kvc_engine_eco.png

   The engine after eco-kit-engine-1, drawn with its signal routing from the
   final stage's DEF (``scripts/layout_picture.py``). The short wires inside
   the lower parts of shards 1 and 2 are the violating M6 routes.
