Second closure pass: shard outline, clock balance and post-route repair
=====================================================================

The runs of this record start from the RTL of 127f69b (the first-bank select
held once per bank and lane, and the paired allocation of SETs and copies) and
the flow of the commits up to f7c8d50, with the shard on its locked outline of
417 rows. Probes on route-engine-5's databases came first and decided the flow
changes. The engine ran through make with twelve threads, the shard with six
(four in its repair). Commit 7db3fdd (the SET pick's selects held per 32 bits)
came after route-engine-6's synthesis and is not in it.

Probes on route-engine-5
------------------------

Kit update cost (kit-cost-1). route-engine-5's final database, extracted once
with the installed rules and once with the kit update's (make kit-update, 10%
more capacitance on M1 to M3 and 6% on M4 to M7), read at SS and FF in one
session:

.. list-table::
   :header-rows: 1

   * - Rules
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Slew report lines
   * - installed
     - -95.8
     - -13,345.5
     - -29.1
     - 162
   * - kit update
     - -125.7
     - -29,693.1
     - -36.9
     - 321

The update costs 29.9 ps of setup and 7.8 ps of hold on this layout, more than
the plan's 20 ps. The post-route repair now asks for 20 ps of setup margin.

Hold buffers (hold-census-1). The 6,484 hold buffers that the tree stage of
cts-engine-10 inserted drive 3,941 scan-in pins (the chains' hops between
flops), 530 data pins and 1,982 inputs of further buffers in the same chains.
At global route and in the final database 7,671: 4,401 scan-in pins and 783
data pins. The largest groups were the scan-in pins of the four channel receive
buffers (519 to 603 each). The shift paths, not the shard outputs, took most
of them.

Post-route repair. ``flow/route_eco.tcl`` on route-engine-5's 5_route, with the
extracted parasitics read for SS, TT and FF:

- eco-engine-3, the clock edits alone: the balance found the 93 groups at 524.0
  to 583.7 ps at SS and put 117 delay buffers into 84 groups, and 6 clock nets
  got a buffer for pins over 55 ps at TT. 249 nets were routed again, and the
  incremental global route ended in under a second. Setup read -100.1 ps and
  hold -29.1 ps afterwards (new nets estimated): the latest group, against
  which everything was padded, is the channel 0 receive entries, so the worst
  hold path from the shard outputs into them did not move.
- eco-engine-3b, with the repairs and the incremental global route given no
  options: stopped by hand after 5 minutes in FastRoute's maze routing.
- eco-engine-4, the same with the block's route options
  (``-congestion_iterations 30 -critical_nets_percentage 0
  -allow_congestion``): repair_design 579 buffers on 651 nets, setup 432
  buffers to +10.1 ps by estimate, hold (margin 0) 1,418 endpoints and 1,182
  buffers to 0.0 ps. 4,576 nets were routed again; the incremental global route
  ended in 13 minutes with congestion left (GRT-0115). Not detail-routed.

``global_route`` sets every option that a call leaves out back to its default,
the incremental calls too, so every call now takes the block's options
(``route_options`` in flow/lib/stage.tcl).

Clock tree probes on route-engine-5's placement (``flow/kvc_engine/clock.tcl``
up to the repair, four threads, stopped there):

- cts-engine-11 split every clock gate whose registers spread over 50 um or
  numbered over 256 into local clusters under copies of the gate: 54 of 87
  gates, 244 copies. The balance then had 309 groups; its second pass found a
  group at 580.8 ps against the first pass's target of 483.7 ps and added
  1,765 delay buffers to follow it. The copies' enable nets grew long (one
  AND4x1 drove 10 gate copies, 45.6 fF, 600 ps of slew), and the repair started
  at -336.8 ps on a clock gate enable. Not kept.
- cts-engine-12, the same with the balance's target held after the first pass
  unless an unpadded group is later: the second pass still found an unpadded
  group 76 ps later, after the first pass's legalization had moved cells by up
  to 150 um. The legalization after each pass now holds the tree's own buffers
  and gates in place (``legalize_around_clock_tree``).
- cts-engine-13, without the split and with the held legalization: 84 groups
  balanced at 492.8 ps with 336 and 36 delay buffers, none in the third pass.
  The shards' feed chains reached 247.0 to 329.3 ps against their target of
  about 190 ps at SS. A trial that delayed the rest of the tree by 8 buffers at
  its root to meet that target was removed: on route-engine-5 at FF the shard
  pins arrive at 161.9 ps and the receive entries at 409.9 ps (signoff's hold
  report), so the chains, which are buffers only, speed up at FF more than the
  tree does, and a later tree would have left the shards' outputs earlier
  still against the receive entries at FF, where hold already failed.

The shard, route-shard-2
------------------------

The shard on 417 rows (112.59 um) with 15 ps of hold margin, from synthesis
(the same netlist as before) through make:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - 3_place
     - 
     - 
     - utilization 52.50% (scripts/check_floorplan.tcl)
   * - 4_cts
     - +11.3
     - +14.7
     - 2,094 hold endpoints, 3,416 hold buffers (a margin of 20 ps asked for
       7,194 endpoints and stopped with RSZ-0060)
   * - 5_1_grt
     - -26.2
     - +14.8
     - TNS -223.4 ps
   * - 6_final
     - -9.1
     - +8.9
     - TNS -16.1 ps, 27,975 cells with 3,859 hold buffers (route-shard-1:
       +27.5 ps, 26,967 cells, 2,875 hold buffers)

The worst path at 6_final runs from the write buffer's bucket register through
a BUFx4 with 183.7 ps of wire delay into ``forward_row``. The shard now has a
post-route repair of its own (``route_eco`` in its setup). On route-shard-2 it
found the clock groups at 284.7 to 329.0 ps at SS after routing and added 31
delay buffers in 22 groups, resized 3 cells to +15.2 ps of setup by estimate,
and put 58 buffers on 50 hold endpoints; 171 nets lost their wires.

Its detailed route with the other nets' wires kept reported 922,017
violations in the first iteration and then stopped with ``checkConnectivity
break, net disp_data[0]`` and a segmentation fault. The repair now removes
every signal wire and keeps the guides, so that the detailed route starts from
the incremental global route's guides alone. That route had reached 14
violations in its stubborn-tile iterations when it was stopped by hand, because
the engine's detailed route beside it had brought the machine to 46 of 47 GB.

The engine, route-engine-6
--------------------------

Synthesis of 127f69b (87,068 cells, 26,158 flops, the 16 first-bank select
copies kept) ran from a checkout of that commit, and the stages from the
floorplan on through make in build/ with the shard's views of route-shard-2
(a copy taken before its repair, through ``SHARD_VIEW_DIR``). The band under
the shards is 2.43 um lower than on route-engine-5, and the floorplan put 49
tie cells with one load each. Global placement put the ring's 100 port buffers
on the band's top row under their pins as BUFx12f.

.. list-table::
   :header-rows: 1

   * - Stage (ends at)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS (ps)
     - Standard cells
   * - 3_place (14:48)
     - +4.6
     - -14.1
     - 0
     - 92,415
   * - 4_cts (15:00)
     - +0.8
     - +9.6
     - 0
     - 96,715 (SLVT 0.3%)
   * - 5_1_grt (15:37)
     - +3.1
     - +7.3
     - 0
     - 98,250 (SLVT 0.9%)
   * - 6_final, from 5_route (17:04)
     - -108.3
     - -17.0
     - -13,792.6
     - 98,250

The tree stage balanced 84 groups at 472.3 ps with 318 and 32 delay buffers and
took one back; its hold repair found 1,548 endpoints and inserted 1,243 buffers
(6,484 on cts-engine-10). Of the 2,153 hold buffers in its database, 820 drive
scan-in pins and 369 data pins (3,941 and 530 on cts-engine-10): with leaves of
at most 30 um, neighbours in a chain mostly share a leaf. The shards' feed
chains arrived at 247.0 to 318.3 ps against their target of 168.5 ps. Global
route took 37 minutes without overflow, and its repair put 701 buffers on 434
nets and 826 hold buffers. The detailed route took 79 minutes on twelve threads
beside other jobs (peak 37.1 GB), with these violations after each pass::

    46460  12254  9298  544  23  1  0

and 0 antenna violations.

The final stage reads the extracted wires. The worst setup path runs from
``g_channel[1].u_receive.taken_select[3]`` through three buffers (up to 48.8
fF) into the SET write register (``u_scheduler.first_word[167]``), launched at
507.6 ps and captured at 436.8 ps: the path that 7db3fdd splits, after this
run's synthesis. The first-bank select of route-engine-5 is no longer among
the worst paths. The routed clock groups spread from 447.3 to 582.7 ps at SS,
where the tree had balanced them at 472.3 ps, so the spread of routed against
estimated latency grew rather than shrank with the shorter leaves.

The post-route repair's detailed route would have been a second full detailed
route of about 80 minutes, which did not fit this session, so the final stage
ran from 5_route by hand (``FINISH_FROM=5_route``) and make was stopped before
the repair. The repair's first stage ran on the database beside the final
stage, for its estimates (below).

Sign-off and own checks
-----------------------

Both sign-off runs ran from a checkout of 65c8120 with the RTL of 127f69b (so
that the RTL equals the layouts' synthesis), with the build folders of
route-shard-2 (a copy taken before its repair) and route-engine-6.

signoff-shard-4 (``signoff run signoff/kvc_shard.toml -j 4``): SIGNOFF FAIL
kvc_shard, 26 passed; failed: slack, gatesim, record::

    FAIL  slack        setup/func/SS: -0.009117 ns, buffer_bucket[14]$_DFF_P_/QN to forward_row[89]$_DFF_P_/D; 2 of 13494 endpoints miss
    FAIL  gatesim      0 of 22 items passed
                       fail synth/test=workload: %Error: kvc_allocator.sv:287: Assertion failed in kvc_tb.dut.u_log.u_allocator
    FAIL  record       core_area_um2 10829, recorded as 10591; setup_slack_ns -0.009117, recorded as 0.027455

Hold reads +5.6 ps at FF in shift mode and +10.5 ps in func mode, IR drop
0.51%, power 18.0 mW at TT, mutants 29 of 30 and 20 of 20; DRC and LVS pass.
The netlist simulation of the shard runs the engine's testbench with the
shard's netlist and the rest of the engine as RTL, whose new allocator
assertions are evaluated from time 0 on a random start state, before the
synchronized reset reaches the allocator. The engine's own netlist simulation
passes (below), where the allocator is a netlist. A guard that starts the
assertions at the first reset was tried: it changed the engine's synthesized
netlist (88,815 against 87,068 cells, the assertions' logic no longer
removed) and was not kept.

signoff-engine-5 (``signoff run signoff/kvc_engine.toml -j 8 --record``) on
route-engine-6 with route-shard-2's views and GDS. Lock, size (87,068 cells
against 176,000), placement, structure, design, bench (15 of 15), grid,
crossings, equivalence, coverage, parasitics, corners, macros, LVS, power,
exceptions, constraints, SDC, IR drop (1.43% and 1.53%), netlist simulation (22
of 22), RTL comparison, mutants and routing pass. Open::

    OPEN  electrical   slew/func/SS: 188 pins over; worst u_shard3/disp_data[376] 0.4259 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.10825 ns, g_channel[1].u_receive.taken_select[3]$_SDFF_PN0_/QN to u_scheduler.first_word[167]$_DFF_P_/D; 563 of 55458 endpoints miss
                       hold/func/FF: -0.017014 ns, u_shard0/chan_data[190] to g_channel[0].u_receive.entry[713]$_DFF_P_/D; 237 of 55492 endpoints miss
    OPEN  clocks       slew/func/TT: 149.52 ps (at most 60), u_ring.counter_node[40]$_DFF_P_/CLK; 264 of 26158 pins over

DRC passes (3 of 3), and so do the routing and the netlist simulation. The
verdict is SIGNOFF FAIL kvc_engine, 24 passed, failed: levels (the shard's own
run, signoff-shard-4, says FAIL); open: slack, clocks, electrical and goals
(one-word rate 0.9999). The run recorded the engine's figures in
runs/signoff.csv.

The tie cell's 3.27 ns and the ring outputs' 0.485 ns of route-engine-5 are
gone. The remaining slew misses are the nets into the shards' dispatch pins,
which run along the band to all four shards. The clock pin slew grew from 47 to
264 pins, on leaves of the ring counters and of the channel 0 receive entries.

Own checks on the same databases, run from the same checkout with the commands
of checks.mk: flat timing fails in func mode (setup -108.3 ps at SS, hold +6.5
ps at SS and -28.2 ps at FF) and passes in shift mode (hold 0.0 ps at FF); the
flat clock reports pass; scan shift passes at both levels; the level check
passes (210,142 standard cells against 336,000, 24 SRAMs); the four-state
check passes.

Post-route repair estimate, eco-engine-5
-----------------------------------------

The repair's first stage on route-engine-6 (six threads, beside the final
stage): the 89 groups stood at 447.3 to 582.7 ps at SS and took 307 delay
buffers in 86 groups; 28 clock nets with pins over 55 ps at TT got a buffer
each; repair_design put 622 buffers on 685 nets; setup repair resized 1,343
cells and reached +20.0 ps by estimate; hold repair took 1,590 endpoints to
+2.0 ps with 2,187 buffers. 8,349 nets changed, the incremental global route
ended with congestion left (GRT-0115), and every signal net lost its wires for
the detailed route, which was not run. These are the resizer's estimates,
without extracted wires on the changed nets.
