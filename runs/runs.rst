Runs
====

One row a run. Timing is at SS in func mode with ideal clocks, scan flops, clock
gates, 5% derates, 10% on the SRAMs and 30 ps setup uncertainty, read from
``build/NAME/reports/STAGE.txt``. Hold is before any hold repair. From the clock
tree on, clocks are propagated, and 6_final and the sign-off runs read extracted
parasitics. Area is standard-cell area. Overflow is the global route's, and DRC
violations are the detailed router's count at its end. Both columns were added
late, and are filled only for the routed runs whose records give them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC violations
     - Cells
     - Area (um2)
     - Record
   * - synth-shard-1
     - kvc_shard, a93fe76 (depth 8)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 20,389
     - 
     - shard_depth.rst
   * - place-shard-1
     - kvc_shard, 6aebba2 (CI flow from a clean clone; the same figures on ee1a674)
     - detailed placement
     - +1.4
     - 0
     - -11.6
     - 
     - 
     - 21,746
     - 54.0% utilization (floorplan check)
     - this table
   * - place-shard-2
     - kvc_shard, flow of b035f89 (scan enable tree on the initial placement)
     - detailed placement
     - +4.3
     - 0
     - -11.5
     - 
     - 
     - 21,856
     - 54.1% utilization (floorplan check)
     - this table
   * - place-engine-1
     - kvc_engine, 7259a38, shards as abstracts
     - detailed placement
     - -141.3 (global placement -369.8)
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_place.rst
   * - place-engine-2
     - kvc_engine, working tree of 03:48 between cd13e33 and 9f778e5, shards as abstracts
     - detailed placement
     - -206.0 (global placement -411.2)
     - -149,523
     - +1.5
     - 
     - 
     - 101,384
     - 
     - engine_place.rst
   * - place-engine-3
     - kvc_engine, ee1a674 RTL, shards as abstracts, global placement not timing-driven
     - detailed placement
     - -350.2
     - -494,000
     - 
     - 
     - 
     - 99,581
     - 53.7% utilization
     - engine_place.rst
   * - place-engine-4
     - kvc_engine, ee1a674 RTL, flow of b035f89 (timing-driven global placement)
     - detailed placement
     - -424.7 (global placement -640.8)
     - -372,725
     - -18.0
     - 
     - 
     - 102,479
     - 
     - engine_place.rst
   * - place-engine-5
     - kvc_engine, fb3a162 RTL, flow of b035f89
     - detailed placement
     - +1.1 (global placement -224.8)
     - 0
     - -10.4
     - 
     - 
     - 93,330
     - 49.5% utilization (floorplan check)
     - engine_place.rst
   * - place-engine-6
     - kvc_engine, 0097731 RTL, views of route-shard-1
     - detailed placement
     - -6.9
     - -10.2
     - -18.2
     - 
     - 
     - 93,351
     - 
     - engine_clock.rst
   * - route-shard-1
     - kvc_shard, 0097731 RTL, flow of e5c0edd
     - GDS and views (rebuilds at e5c0edd and 00eeda3 gave the same DEF, netlist and views)
     - +27.5
     - 0
     - +3.1
     - 
     - 
     - 26,965
     - 67% utilization (flow report)
     - shard_route.rst
   * - signoff-shard-1
     - kvc_shard, route-shard-1
     - whole sign-off, SIGNOFF PASS
     - +27.5
     - 0
     - +1.0 (shift, FF)
     - 
     - 
     - 19,367 (size check)
     - 4,273
     - shard_route.rst
   * - cts-engine-1, -2
     - kvc_engine, place-engine-6
     - clock tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_clock.rst
   * - cts-engine-3
     - kvc_engine, place-engine-6
     - clock tree with repair
     - -112.4
     - -466
     - +7.8
     - 
     - 
     - 109,608
     - 80% utilization (flow report)
     - engine_clock.rst
   * - place-engine-8
     - kvc_engine, 1fa2354 RTL, flow of 6265e39 with the scan ports false for hold too (working tree), outline 440.208 x 340.2 um
     - detailed placement
     - -38.5
     - -41.3
     - -19.2
     - 
     - 
     - 93,322
     - 79% (flow report)
     - engine_route.rst
   * - cts-engine-6
     - kvc_engine, place-engine-8
     - clock tree with repair
     - -61.2 (-40.9 before hold repair)
     - -232.6
     - -13.9
     - 
     - 
     - 114,871
     - 80% (flow report)
     - engine_route.rst
   * - route-engine-2
     - kvc_engine, cts-engine-6, flow of f0c237c
     - global route, stopped after 77 minutes in maze rerouting
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route.rst
   * - place-engine-9
     - kvc_engine, 1fa2354 RTL, flow of 852969d, outline 440.208 x 380.16 um
     - detailed placement
     - -0.1
     - -0.1
     - -19.2
     - 
     - 
     - 90,802
     - 31.7% of the free core (floorplan check)
     - engine_route.rst
   * - cts-engine-7
     - kvc_engine, place-engine-9
     - clock tree with repair
     - -81.0 (-80.9 before hold repair)
     - -157.7
     - +5.0
     - 
     - 
     - 104,549
     - 71% (flow report)
     - engine_route.rst
   * - route-engine-3
     - kvc_engine, cts-engine-7
     - global route, no overflow
     - -41.8
     - -170.1
     - +0.7
     - 
     - 
     - 105,733
     - 71% (flow report)
     - engine_route.rst
   * - route-engine-3, final
     - kvc_engine, route-engine-3
     - detailed route (0 violations, 12 threads), final stage, GDS
     - -88.6
     - -10,794.5
     - -19.7
     - 
     - 
     - 105,733
     - 71% (flow report)
     - engine_route.rst
   * - signoff-engine-1
     - kvc_engine, route-engine-3, configuration of 1d3ef9d
     - sign-off run, open (slack, electrical, ir, size; structure and crossings then configured)
     - -88.6
     - -10,780
     - -19.7
     - 
     - 
     - 
     - 
     - engine_route.rst
   * - signoff-shard-2
     - kvc_shard, route-shard-1, at f98afdb
     - whole sign-off run, SIGNOFF PASS (28 checks)
     - +27.5
     - 0
     - +1.0
     - 
     - 
     - 26,965
     - 
     - shard_route.rst (figures as signoff-shard-1)
   * - cts-engine-8
     - kvc_engine, e96a565 RTL, flow of 154a31e, three threads (trial)
     - clock tree with repair
     - +1.8 (placement -2.1)
     - 0
     - +9.6
     - 
     - 
     - 106,308
     - 71% (flow report)
     - engine_route.rst
   * - ir-grid-1
     - kvc_engine, copies of route-engine-3's routed database with the grid rebuilt, signoff-engine-1's solver script and powers
     - static IR drop only, seven grids
     - 
     - 
     - 
     - 
     - 
     - 
     - VDD 3.79% as routed, 1.68% with M5 2.7 um, M7 14 triads, M8 10 um; VSS 1.51% with the halo rows removed
     - engine_route2.rst
   * - eco-engine-1a, eco-engine-1b
     - kvc_engine, copy of route-engine-3's routed database, flow of 73f452f's working tree (trial)
     - post-route repair, both stopped by hand (clock pins chosen at SS: 3,538 buffers; a stop in the incremental global route)
     - -88.6 before
     - 
     - -19.7 before
     - 
     - 
     - 
     - 
     - engine_route2.rst
   * - eco-engine-1
     - kvc_engine, copy of route-engine-3's routed database, flow of 73f452f, four threads (trial)
     - post-route repair; stopped by the kernel for memory in its detailed route
     - -88.6 before, -55.4 by the resizer's estimate after
     - -10,794.5 before
     - -19.7 before
     - 
     - 
     - 
     - 
     - engine_route2.rst
   * - place-engine-10
     - kvc_engine, e96a565 RTL, flow of b527397 (grid and rows against IR drop)
     - detailed placement
     - +4.8 (global placement -5.6)
     - 0
     - -19.0
     - 
     - 
     - 92,539
     - 70% (flow report)
     - engine_route2.rst
   * - cts-engine-9
     - kvc_engine, place-engine-10
     - clock tree with repair
     - -3.3
     - -3.3
     - +8.7
     - 
     - 
     - 108,272
     - 71% (flow report)
     - engine_route2.rst
   * - route-engine-4
     - kvc_engine, cts-engine-9
     - global route, no overflow
     - -20.1
     - -434.4
     - -10.4
     - 
     - 
     - 111,249
     - 72% (flow report)
     - engine_route2.rst
   * - route-engine-4, final
     - kvc_engine, route-engine-4
     - detailed route (0 violations, 12 threads), final stage, GDS
     - -121.3
     - -21,017.2
     - -44.3
     - 
     - 
     - 111,249
     - 72% (flow report)
     - engine_route2.rst
   * - signoff-engine-2
     - kvc_engine, route-engine-4, at 73f452f to f3737dc, with --record
     - whole sign-off run in three parts, open (slack, electrical, clocks, ir, drc, size, goals)
     - -121.3
     - -20,130
     - -44.3
     - 
     - 
     - 
     - 
     - engine_route2.rst
   * - checks-engine-4
     - kvc_engine, route-engine-4 with route-shard-1, scripts of f3737dc
     - own checks: scan shift (pass), floorplan (pass), levels (all-level cells fail), flat timing (func fails, shift passes), clock reports
     - -273.1 (flat, func, SS)
     - 
     - -55.1 (flat, func, FF)
     - 
     - 
     - 219,109 (all levels)
     - 
     - engine_route2.rst
   * - place-engine-11a
     - kvc_engine, e96a565 RTL, flow of fb01f37 (before the slew limit)
     - stopped by hand in detailed placement, when the shards' pins were found to have no slew limit
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route3.rst
   * - clock-estimate-1
     - kvc_engine, cts-engine-9 and route-engine-4 (probes in /var/cache, not committed)
     - clock group means at 4_cts with the clock wire's R or C scaled by 1.3, and after a global route, against 6_final
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route3.rst (error sd 16.9 ps, 14.4 with R x 1.3, 13.6 from the global route)
   * - place-engine-11
     - kvc_engine, e96a565 RTL, flow of 7421ca2 (rows, via arrays, balance passes, slew limit on every pin)
     - detailed placement
     - +2.4
     - 0
     - -19.1
     - 
     - 
     - 93,419
     - 70% (flow report)
     - engine_route3.rst
   * - cts-engine-10
     - kvc_engine, place-engine-11
     - clock tree, scan stitching, repair
     - +10.0
     - 0
     - +9.4
     - 
     - 
     - 107,444
     - 71% (flow report)
     - engine_route3.rst
   * - route-engine-5
     - kvc_engine, cts-engine-10
     - global route, no overflow (12 threads)
     - -5.2
     - -10.4
     - -6.1
     - 
     - 
     - 109,287
     - 72% (flow report)
     - engine_route3.rst
   * - route-engine-5, final
     - kvc_engine, route-engine-5
     - detailed route (0 violations, 14 threads), final stage, GDS
     - -95.8
     - -13,345.5
     - -29.1
     - 
     - 
     - 109,287
     - 72% (flow report)
     - engine_route3.rst
   * - make-signoff-1a
     - both, make signoff at a4cca04 with make -o
     - stopped by hand at once: make does not pass -o to the inner make, which started the shard's synthesis (same netlist); KEEP added at 64062d9
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route3.rst
   * - signoff-shard-3
     - kvc_shard, route-shard-1, in make signoff at 64062d9
     - whole sign-off run, SIGNOFF PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route3.rst
   * - signoff-engine-3
     - kvc_engine, route-engine-5, in make signoff at 64062d9
     - whole sign-off run, fail (ir and drc only on stale pending rows, record on the old setup figure), open (slack, electrical, clocks, size, goals)
     - -95.8
     - -14,570
     - -29.1
     - 
     - 
     - 
     - 
     - engine_route3.rst
   * - eco-engine-2
     - kvc_engine, route-engine-5, flow/route_eco.tcl of 7aa7319
     - post-route repair trial: clock balance, slew, setup and hold repair (resizer's estimates +10.1 ps and +10.0 ps); incremental global route stopped by hand after at least 84 minutes, no database
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route3.rst
   * - signoff-engine-4
     - kvc_engine, route-engine-5, at bf47568, with --record
     - whole sign-off run, open (slack, electrical, clocks, size, goals); ir, drc, levels pass
     - -95.8
     - -14,570
     - -29.1
     - 
     - 
     - 
     - 
     - engine_route3.rst
   * - tie-engine-1
     - kvc_engine, e96a565 RTL, floorplan of c5c6673 (one tie cell a load)
     - clock tree, in a folder of its own
     - +10.1
     - 0
     - +7.3
     - 
     - 
     - 107,305
     - 71% (flow report)
     - engine_route3.rst
   * - checks-engine-5
     - kvc_engine, route-engine-5 with route-shard-1, in make signoff at 64062d9
     - own checks: floorplan, clock reports, scan shift, xcheck, fault cases (pass), levels (all-level cells fail), flat timing (func fails, shift passes)
     - -95.8 (flat, func, SS)
     - 
     - -39.5 (flat, func, FF)
     - 
     - 
     - 217,147 (all levels)
     - 
     - engine_route3.rst
   * - cts-engine-4
     - kvc_engine, place-engine-6, gated groups padded ahead of their gates (trial)
     - clock tree with repair
     - -110.1
     - -280
     - +7.1
     - 
     - 
     - 110,284
     - 
     - engine_clock.rst
   * - route-engine-1
     - kvc_engine, cts-engine-3
     - global route, stopped after 80 minutes in its first call with no result
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_clock.rst
   * - place-engine-7
     - kvc_engine, RTL of 1fa2354, views of route-shard-1
     - detailed placement
     - -0.6
     - -0.6
     - -19.3
     - 
     - 
     - 
     - 
     - engine_clock.rst
   * - cts-engine-5
     - kvc_engine, place-engine-7
     - clock tree with repair
     - -41.1 (-8.8 before hold repair)
     - -151
     - -38.7
     - 
     - 
     - 114,002
     - 80% utilization (flow report)
     - engine_clock.rst
   * - bench-1
     - both, 20cf264
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_workload.rst (9 of 11 runs)
   * - bench-2
     - both, ee1a674
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_workload.rst (11 of 11 runs)
   * - bench-3
     - both, 0097731 RTL, bench of the commit that adds this row
     - RTL bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_workload.rst (11 of 11 runs; engine mutants 27 of 30, 20 of 20)
   * - bench-4
     - both, bc6613b
     - RTL bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine mutants 29 of 30, shard 29 of 30, 20 of 20 each
   * - bench-5
     - engine, e96a565
     - RTL bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 15 of 15 runs, coverage 100% and 100%, mutants 29 of 30, 20 of 20
   * - kit-cost-1
     - kvc_engine, route-engine-5 extracted with the kit update's rules at 11acc93
     - final database, STA only
     - -125.7 (installed rules -95.8)
     - -29,693.1
     - -36.9 (-29.1)
     - 
     - 
     - 109,287
     - 
     - engine_route4.rst
   * - hold-census-1
     - kvc_engine, route-engine-5 databases
     - count of hold buffers by the pin they drive
     - 
     - 
     - 
     - 
     - 
     - 6,484 at 4_cts, 7,671 at 6_final
     - 
     - engine_route4.rst
   * - eco-engine-3
     - kvc_engine, route-engine-5 5_route, route_eco.tcl of fc158da without the repairs
     - clock balance and incremental global route (249 nets)
     - -100.1 (estimate)
     - 
     - -29.1
     - 
     - 
     - 
     - 
     - engine_route4.rst
   * - eco-engine-3b
     - kvc_engine, as eco-engine-4 without route options
     - stopped by hand in the incremental global route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route4.rst
   * - eco-engine-4
     - kvc_engine, route-engine-5 5_route, route_eco.tcl of fc158da, hold margin 0
     - incremental global route of 4,576 nets (13 min, congestion left)
     - +10.1 (estimate)
     - 
     - 0.0 (estimate)
     - 
     - 
     - 
     - 
     - engine_route4.rst
   * - cts-engine-11
     - kvc_engine, route-engine-5 3_place, clock gates split
     - clock tree up to the repair, stopped
     - -336.8 (clock gate enable, before repair)
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route4.rst
   * - cts-engine-12
     - kvc_engine, as cts-engine-11 with the held target
     - clock tree up to the repair
     - -432.6 (before repair)
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route4.rst
   * - cts-engine-13
     - kvc_engine, route-engine-5 3_place, fc158da clock stage with a root delay
     - clock tree up to the repair
     - -240.1 (before repair)
     - 
     - -127.0
     - 
     - 
     - 
     - 
     - engine_route4.rst
   * - route-shard-2
     - kvc_shard, 8cbb3e5 (417 rows, hold margin 15)
     - final database, GDS and views; its post-route repair stopped in detailed route
     - -9.1
     - -16.1
     - +8.9
     - 
     - 
     - 27,975
     - 
     - engine_route4.rst
   * - bench-6
     - engine, 7908c36 (first-bank select copies)
     - RTL bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 15 of 15 runs, one-word 0.9923, coverage 100%, mutants 29 of 30 and 20 of 20
   * - bench-7
     - engine, RTL of 127f69b, bench of 25690c0
     - RTL bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 15 of 15 runs, one-word 0.9999, coverage 100% of 1,575 lines and 580 branches, mutants 29 of 30 and 20 of 20 (mutant 94 caught)
   * - bench-8
     - engine, 7db3fdd RTL with the bench of 127f69b
     - RTL bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 15 of 15 runs, one-word 0.9993, coverage 100%, mutants 29 of 30 and 19 of 20 (survivor 94, caught by bench-7's runs)
   * - route-engine-6
     - kvc_engine, RTL 127f69b, flow f7c8d50, views of route-shard-2
     - final database from 5_route and GDS; post-route repair not routed
     - -108.3
     - -13,792.6
     - -17.0
     - 0
     - 0
     - 98,250
     - 117,035
     - engine_route4.rst
   * - signoff-shard-4
     - kvc_shard, route-shard-2, checkout of 65c8120 with 127f69b RTL
     - whole signoff run
     - -9.1
     - -16.1
     - +5.6
     - 
     - 
     - 27,973
     - 
     - engine_route4.rst (FAIL: slack, gatesim, record)
   * - eco-engine-5
     - kvc_engine, route-engine-6 5_route, route_eco.tcl of c00b4ab
     - repair and incremental global route (8,349 nets), not detail-routed
     - +20.0 (estimate)
     - 
     - +2.0 (estimate)
     - 
     - 
     - 
     - 
     - engine_route4.rst
   * - signoff-engine-5
     - kvc_engine, route-engine-6 with route-shard-2, checkout of 65c8120 with 127f69b RTL
     - whole signoff run with --record
     - -108.3
     - -13,760 (563 endpoints)
     - -17.0
     - 
     - 
     - 98,250
     - 
     - engine_route4.rst (FAIL: levels; open: slack, clocks, electrical, goals; 226.0 mW, IR 1.43% and 1.53%)
   * - eco-shard-1
     - kvc_shard, route-shard-2 5_route, route_eco.tcl of f7c8d50
     - detailed route of the repair, crashed (checkConnectivity break, segmentation fault)
     - +15.2 (estimate)
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route4.rst
   * - eco-shard-2
     - kvc_shard, route-shard-2 5_route, route_eco.tcl of c00b4ab (every wire removed)
     - detailed route of the repair, stopped by hand at 14 violations (memory)
     - +15.2 (estimate)
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route4.rst
   * - ci-8
     - both, c00b4ab and 5989d0f, fresh clones with an empty HOME
     - .ci/run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed each time
   * - bench-9
     - both, working tree of bac613b (response queue of 8 entries)
     - signoff --only design,bench and --only coverage,mutants at the engine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 15 of 15 runs, one-word 1.0, coverage 3 of 3, mutants 29 of 30 and 20 of 20 (survivor 28)
   * - eco-shard-3
     - kvc_shard, route-shard-2 5_route, route_eco.tcl of c00b4ab, margins setup 10, hold 5
     - repair, detailed route (0 violations), final
     - +26.8
     - 0
     - -2.2 (shift, signoff-shard-5)
     - 
     - 0
     - 28,062
     - 
     - engine_route5.rst
   * - signoff-shard-5
     - kvc_shard, eco-shard-3, working tree of bac613b
     - whole signoff run with --record
     - +26.8
     - 0
     - -2.2
     - 
     - 
     - 
     - 
     - engine_route5.rst (FAIL: electrical 5 pins up to 0.3246 ns, record; open: slack hold)
   * - eco-shard-4
     - kvc_shard, route-shard-2 5_route, hold margin 10, repair_design 10% (5543b8e)
     - repair, detailed route (0 violations), final
     - +15.0
     - 0
     - +0.3
     - 
     - 0
     - 28,222
     - 4,371.7
     - engine_route5.rst
   * - signoff-shard-6
     - kvc_shard, eco-shard-4, working tree of 5543b8e
     - whole signoff run with --record
     - +15.0
     - 0
     - +0.3
     - 
     - 
     - 28,222
     - 4,371.7
     - engine_route5.rst (FAIL on the pending row of its passed slack; record written)
   * - signoff-shard-7
     - kvc_shard, eco-shard-4, working tree of 5543b8e
     - whole signoff run
     - +15.0
     - 0
     - +0.3
     - 
     - 
     - 28,222
     - 4,371.7
     - SIGNOFF PASS kvc_shard, 29 passed; 17.8 mW, IR 0.51%, mutants 28 of 30 and 20 of 20
   * - eco-kit-shard-1
     - kvc_shard_eco, from signoff-shard-7's database, kit update of 11acc93, make eco-kvc_shard of 5543b8e
     - kit-update repair, detailed route (0 violations), final, views, GDS
     - +17.0
     - 0
     - +4.0
     - 
     - 0
     - 28,291
     - 
     - engine_route5.rst
   * - signoff-shard-eco-1
     - kvc_shard_eco, eco-kit-shard-1, working tree of fc2b71e
     - whole signoff run
     - +17.0
     - 0
     - +4.0
     - 
     - 
     - 28,291
     - 
     - engine_route5.rst (FAIL: record, no row yet)
   * - signoff-shard-eco-2
     - kvc_shard_eco, eco-kit-shard-1, working tree of fc2b71e
     - whole signoff run with --record
     - +17.0
     - 0
     - +4.0
     - 
     - 
     - 28,291
     - 
     - SIGNOFF PASS kvc_shard_eco, 29 passed; 18.0 mW, IR 0.53%
   * - grt-engine-7a
     - kvc_engine, route-engine-7's tree stage, RTL of bac613b, flow of 7d782b4 (wire_cap_scale, route_clock_balance)
     - global route, clock balance (86 groups padded to 686.0 ps at SS), setup repair; stopped in hold repair
     - -67.7 (after repair)
     - 
     - -153.6 (before hold repair, FF)
     - 
     - 
     - 
     - 
     - engine_route5.rst
   * - route-engine-7
     - kvc_engine, RTL of bac613b, flow of 5543b8e (wire_cap_scale, no balance at global route), route-shard-2's views
     - global route: setup repair, then hold repair of 6,816 endpoints stopped after 100 minutes
     - -49.0 (after setup repair)
     - 
     - -106.4 (before hold repair, FF)
     - 
     - 
     - 
     - 
     - engine_route5.rst
   * - grt-engine-7-crash
     - kvc_engine, route-engine-7's tree stage, flow of e6d59ee
     - global route, then a crash in the clock balance (insert_buffer, division by zero in pointOffMacro)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route5.rst; decided the detailed placement ahead of the balance (7d782b4)
   * - balance-trial-1
     - kvc_shard, route-shard-2's tree stage, scratch script
     - global route, clock balance, hold repair, incremental route
     - -50.4 (no setup repair)
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route5.rst; the balance ran after a detailed placement (23 groups, 46 delay buffers); inside the incremental route GRT-0183
   * - clock-probe-1
     - kvc_engine, route-engine-6's 4_cts, 5_1_grt and 6_final, read at SS and TT
     - clock latency by group and net, estimate against extraction
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route5.rst; channel 0 subtrees +60 ps, leaves on M2 and M3
   * - cap-fit-1
     - kvc_engine, route-engine-6's 6_final DEF and SPEF
     - extracted capacitance against routed length per layer, 33,709 nets
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route5.rst; 12% above the layer RC, wire_cap_scale (e6d59ee)
   * - drt-memory-1
     - kvc_engine, route-engine-6's 5_1_grt, first routing iteration only
     - router memory by variant (grid, V1 arrays, threads), each stopped at 11.5 GB
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route5.rst; V1 arrays about 13 GB of the 37 GB peak, threads no effect
   * - pdn-trial-1
     - kvc_shard floorplan stage into a scratch folder, rails' M1-M2 cut pitch 0.54 um
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route5.rst; 735,940 V1 cuts down to 49,595
   * - flat-timing-9
     - route-engine-6 with the signed-off shard, scripts of 1364487
     - make flat-timing
     - -108.3
     - 
     - -22.7 (FF)
     - 
     - 
     - 
     - 
     - engine_route5.rst (FAIL func; shift passes)
   * - checks-shard-9
     - kvc_shard, signed-off database, 5543b8e
     - scan shift, level check, four-state check
     - 
     - 
     - 
     - 
     - 
     - 28,222
     - 
     - all pass
   * - levels-9
     - kvc_engine, working tree of f76fdd4, route-engine-6's build with the signed-off shard
     - signoff run --only levels
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - levels passes; its pending row removed
   * - ci-9
     - both, fc2b71e and f76fdd4, fresh clones with an empty HOME
     - .ci/run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed each time
   * - cts-engine-14
     - kvc_engine, route-engine-7's placement, flow of 86bb43f with the gates over 160 um split (not kept)
     - clock tree
     - -21.6
     - 
     - 9.8 (after 3,636 hold buffers)
     - 
     - 
     - 
     - 
     - engine_route6.rst
   * - clock-probe-2
     - kvc_engine, cts-engine-14's database
     - global route without repair, group latency at SS against the tree's estimate
     - -214.7
     - 
     - -132.3 (FF)
     - 
     - 
     - 
     - 
     - engine_route6.rst; channel 0 east halves and channel 1 +64 to +107 ps
   * - cts-engine-15
     - kvc_engine, RTL of bac613b, signed-off shard's views, gates over 160 um split (not kept)
     - placement (+4.9 ps, 96,816 cells), clock tree
     - -26.9
     - 
     - 4,009 endpoints, 5,755 hold buffers
     - 
     - 
     - 
     - 
     - engine_route6.rst
   * - route-engine-8
     - kvc_engine, RTL of bac613b, signed-off shard's views, receive fences (not kept)
     - placement (-0.1 ps, 98,751 cells), clock tree (cts-engine-16: +9.5 ps, hold +9.7 ps, 3,338 hold buffers, 104,535 cells); global route stopped after pin access
     - +9.5 (tree)
     - 0
     - 9.7 (after repair)
     - 
     - 
     - 104,535
     - 117,921
     - engine_route6.rst
   * - clock-probe-3
     - kvc_engine, cts-engine-16's database
     - global route without repair, group latency at SS against the tree's estimate
     - -317.9
     - 
     - -175.9 (FF)
     - 
     - 
     - 
     - 
     - engine_route6.rst; channel 0 +13 to +19 ps, channels 1 to 3 up to +91 ps
   * - eco-engine-6
     - kvc_engine, eco-engine-5's global route of route-engine-6 (RTL 127f69b), detail_route.tcl of 672ada9 and later
     - detailed route: 4 violations left twice (two repair nets on M6 inside shard 1's outline); rerouting them stopped on DRT-1231 at three untouched pins in turn
     - +20.0 (estimate)
     - 
     - +2.0 (estimate)
     - congestion left (GRT-0115)
     - 4
     - 
     - 
     - engine_route6.rst
   * - clock-probe-4
     - kvc_engine, cts-engine-16's database
     - global route of the 1,846 clock nets alone, group latency at SS against the tree's estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route6.rst; wrong: 977 of the 1,846 nets not found by name (STA-0361) and left unrouted, so its -68.9 to +28.2 ps do not stand; see clock-probe-5
   * - ci-10
     - both, 97a4a3f and fd1e428, fresh clones with an empty HOME
     - .ci/run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed each time
   * - clock-probe-5
     - kvc_engine, cts-engine-16's database
     - global route of all 1,846 clock nets alone (added as database objects), group latency at SS against the tree's estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route6.rst; +2.3 to +38.1 ps (median +20.9); the full route adds -6.4 to +69.4 ps, most in channels 1 to 3
   * - clock-probe-6
     - kvc_engine, cts-engine-16's database
     - clock nets routed alone, then the signal nets marked for an incremental route; crashed at the first mark
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route6.rst; signal 11 in GlobalRouter::addDirtyNet
   * - eco-kit-engine-1
     - kvc_engine_eco, from route-engine-6 (RTL 127f69b) with the shard ECO's views, stages of make eco-kvc_engine run by hand (e4321c4), detailed route on 14 threads
     - repair (+14.0 ps setup, +2.0 ps hold on estimate), detailed route ended with 114 violations (shorts inside shards 1 and 2), final, views and GDS from that database
     - -3,229.5 (final stage, on the shorted nets)
     - -486,876
     - -88.7
     - congestion left (GRT-0115)
     - 114
     - 101,440
     - 117,320
     - engine_eco.rst
   * - signoff-engine-eco-1
     - kvc_engine_eco, eco-kit-engine-1 with eco-kit-shard-1, checkout of e4321c4 with the RTL of 127f69b
     - whole signoff run with --record
     - -3,229.5
     - -485,700 (1,732 endpoints)
     - -88.7 (every corner)
     - 
     - 
     - 
     - 
     - engine_eco.rst (SIGNOFF FAIL, 22 passed; failed: routing, lvs, slack, clocks, electrical, and levels and goals from the old RTL; 230.4 mW)
   * - probe-band-1
     - kvc_engine, route-engine-6's global route (5_1_grt)
     - guides per gcell and layer against the nominal tracks, band rows averaged in x
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route7.rst; M2, M4 and M6 at 0.47 to 0.65 of the tracks under the shards, M5 and M7 at most 0.38
   * - probe-eco-guides-1
     - kvc_engine_eco, eco-kit-engine-1's 7_eco_grt and 6_final
     - guides inside the shards' outlines; the hold miss's clock path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route7.rst; 262 M2 and 151 M3 guides inside shard 1 (route-engine-6: edge gcells only); hold -88.7 ps from one clock net routed through the value store
   * - region-adjust-1
     - kvc_shard, route-shard-2's tree stage
     - global route with a region capacity adjustment over the bucket macros
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route7.rst; GRT-0113, zero capacity wrapped to 65,535 (tool)
   * - route-engine-9
     - kvc_engine, RTL of bac613b, flow of dcb9a70, signed-off shard's views, build/kvc_engine_r9
     - placement (+4.9 ps, 96,816 cells), clock tree (cts-engine-17: 86 groups at 507.9 ps, 103 hold buffers)
     - -14.1 (tree)
     - -14.1
     - -91.2 (tree, before its hold repair), +2.6 after
     - 
     - 
     - 102,233
     - 117,496
     - engine_route7.rst
   * - clock-probe-7
     - kvc_engine, cts-engine-17
     - global route of every net without repair, group latency at SS against the tree's estimate
     - -291.0
     - 
     - -98.2 (FF)
     - 
     - 
     - 
     - 
     - engine_route7.rst; +3.4 to +110.1 ps (median +27.0), channel 0 entries +94 to +110
   * - clock-probe-8
     - kvc_engine, cts-engine-17
     - the 1,949 clock nets routed alone, then every net with their tracks reserved in the same session
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route7.rst; alone +2.1 to +37.6 ps (median +23.0); the second route took the clock nets again, +7.6 to +134.5
   * - clock-probe-9
     - kvc_engine, cts-engine-17, clock-probe-8's clock guides
     - the other 103,267 nets routed alone in a session of their own round 32,134 reserved gcells
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - engine_route7.rst; 449 s
   * - grt-shard-apart-1
     - kvc_shard, route-shard-2's tree stage, flow of this record with route_clock_first and route_repair_passes 2 set in a scratch copy
     - global-route stage with the clock nets routed first
     - -18.2 (after two repairs)
     - 
     - 
     - 0
     - 
     - 
     - 
     - engine_route7.rst; a trial of the stage only, the shard does not use it
   * - grt-engine-9a
     - kvc_engine, route-engine-9's tree stage, flow with route_clock_first and one repair
     - global-route stage, 42 minutes
     - -155.9 (-250.9 before repair)
     - -8,875
     - -14.2 (FF, before repair), -3.5 after
     - 0
     - 
     - 104,355
     - 117,845
     - engine_route7.rst; repair +8.0 ps on its estimate, 1,161 hold buffers
   * - grt-engine-9b
     - kvc_engine, route-engine-9's tree stage, flow of 2a196d2 (route_clock_first, route_repair_passes 2)
     - global-route stage, 60 minutes
     - -204.5 (-155.9 after the first repair)
     - -6,914
     - +1.2 (FF, after repair)
     - 0
     - 
     - 104,879
     - 117,983
     - engine_route7.rst; the second repair read -6.0 ps on its estimate, its routes -204.5
   * - ci-11
     - both, 77026ed, 7103716 and d080994, fresh clones with an empty HOME
     - .ci/run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed each time
   * - grt-engine-9c
     - kvc_engine, route-engine-9's tree stage, scratch copy of the flow of b458cb4 with every net also routed in the stage's session, one repair
     - stopped after the clock route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route7.rst; the clock route's guide file named every net (480,792 gcells reserved), since the saved database held the stage's own guides
   * - guide-clear-1
     - kvc_shard, route-shard-2's 5_1_grt (a database with guides), flow/route_apart.tcl of e3e43d4 and of 2242756
     - clock route alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route7.rst; the guide file names 1,348 clock nets with the clearing, 27,914 nets without
   * - grt-shard-apart-2
     - kvc_shard, route-shard-2's tree stage, flow of 3365895 in a scratch copy with route_clock_first set
     - global-route stage with the clock nets first, one repair
     - -27.8
     - 
     - +11.9 (after repair)
     - 0
     - 
     - 
     - 
     - engine_route7.rst; the same figures as before the review's change; ROUTE_NETS=bogus stops on FLW-88
   * - ci-12
     - both, 2a196d2, b458cb4, 2242756, e3e43d4 and 3365895, fresh clones with an empty HOME
     - .ci/run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed each time
   * - tree-probe-1
     - kvc_engine, route-engine-9's placement, tree stage of 9ff5f25 with latency read after each step (stopped after the port registers)
     - tree stage, probe
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route8.rst; flop latency p99 535.1 ps after the balance, 576.0 after the store macros were hung
   * - tree-engine-1
     - kvc_engine, route-engine-9's placement, tree stage with the macros and shard feeds ahead of the balance and the root delay (build/kvc_engine_r10)
     - clock tree
     - -9.3
     - -14.8
     - +9.7 (after repair)
     - 
     - 
     - 103,253
     - 117,572
     - engine_route8.rst; flop latency p1 to p99 593.6 to 648.7 ps, shard pins -0.2 to +6.6 ps of their target, 3,907 hold buffers
   * - grt-engine-9c
     - kvc_engine, route-engine-9's tree stage, global-route stage that also routes every net in its own session and repairs incrementally
     - global-route stage, 80 minutes
     - -89.4 (-250.9 before repair, -4.8 on the stage's own route)
     - -1,899.4
     - -14.2 (FF, before repair), -7.7 after
     - 0
     - 
     - 104,916
     - 117,993
     - engine_route8.rst; 60 to 90 ps of clock skew on the 40 worst paths
   * - grt-engine-9d
     - kvc_engine, route-engine-9's tree stage, other nets routed in the stage's session, clock-net cells dont-touch
     - stopped in repair_design
     - -250.9 (before repair)
     - 
     - -14.2 (before repair)
     - 
     - 
     - 
     - 
     - engine_route8.rst; RSZ-3006 at a dont-touch flop's D pin
   * - grt-engine-10a
     - kvc_engine, tree-engine-1, other nets routed in the stage's session
     - crashed in repair_design
     - -251.6 (before repair)
     - 
     - -19.3 (before repair)
     - 
     - 
     - 
     - 
     - engine_route8.rst; signal 11 in addDirtyNet from the pin-access update
   * - grt-engine-9e
     - kvc_engine, route-engine-9's tree stage, clock tracks reserved and every net routed in the stage's session
     - stopped in repair_design after 12 minutes
     - -279.5 (before repair)
     - 
     - -15.7 (before repair)
     - 0
     - 
     - 
     - 
     - engine_route8.rst; the router's overflow check at every incremental update
   * - grt-engine-10b
     - kvc_engine, tree-engine-1, as grt-engine-9e
     - stopped in repair_design after 12 minutes
     - -207.5 (before repair)
     - 
     - -19.3 (before repair)
     - 0
     - 
     - 
     - 
     - engine_route8.rst
   * - teco-shard-1
     - kvc_shard, route-shard-2's 5_route, post-route repair stage with eco_keep_guides in a scratch copy
     - post-route repair to its incremental global route
     - -9.1 (extracted, before repair)
     - 
     - +8.9
     - 
     - 
     - 
     - 
     - engine_route8.rst; 486 nets with new guides, 27,677 kept; detailed route not run
   * - grt-engine-10c
     - kvc_engine, tree-engine-1, global-route stage of grt-engine-9c (the flow as committed)
     - global-route stage, 126 minutes
     - -72.4 (-251.6 before repair, -23.3 on the stage's own route)
     - -1,401.6
     - -19.3 (FF, before repair), -10.9 after
     - 0
     - 
     - 108,084
     - 118,234
     - engine_route8.rst; worst paths with -3 to +24 ps of clock skew, 6,054 hold endpoints within margin, 38 hold buffers
   * - route-engine-10
     - kvc_engine, grt-engine-10c's database, detailed route at 14 threads and the final stage from 5_route (no post-route repair), flow of 69146ac in a scratch copy
     - final database, extracted
     - -107.2 (-72.4 at global route)
     - -7,174.1
     - -13.6
     - 0
     - 0
     - 108,084
     - 118,234
     - engine_route8.rst; 91 minutes and 40.4 GB for the detailed route; clock groups 40.4 to 81.3 ps earlier than the clock route's estimate
   * - tree-review-1
     - kvc_engine, route-engine-9's placement, tree stage of 8256124
     - clock tree, stopped after the macro advance
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route8.rst; FLW-0020, 0021, 0023 and 0089 lines equal tree-engine-1's
   * - eco-engine-7
     - kvc_engine, route-engine-10's 5_route, post-route repair stage of 3a78fdd, its detailed route and the final stage, 8 threads, in a scratch copy
     - final database, extracted
     - -386.6 (-107.2 before)
     - -66,345.1
     - -166.9 (SS)
     - 
     - 0
     - 108,936
     - 118,318
     - engine_route9.rst; 411 repeaters timed on no wire (EST-0027) on 558 of 733 failing endpoints; one clock-pin buffer gave a pin 471.9 ps of slew
   * - mix-probe-1
     - kvc_shard, the signed-off shard's final database, parasitics probe
     - probe repair only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route9.rst; extraction kept on untouched nets and estimates on the repair's new nets, with the global route's estimate read first
   * - clock-cap-1
     - kvc_engine, route-engine-10's clock route estimate against its extraction
     - comparison of 2,115 clock nets
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route9.rst; extracted clock wire capacitance 0.880 of the estimate, trunk nets 0.818, short delay-buffer nets 0.708
   * - drt-memory-2
     - kvc_shard, the signed-off shard's 5_1_grt, detailed route with MALLOC_ARENA_MAX=2, 6 threads
     - stopped after pin access
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_route9.rst; pin access 16:43 against 2:05, memory unchanged
   * - signoff-engine-6
     - kvc_engine, route-engine-10 with route-shard-2 and eco-shard-4, checkout of 3a78fdd
     - whole signoff run, then design, placement, parasitics, slack and routing again with --record
     - -107.2
     - -7,146 (269 endpoints)
     - -13.6 (FF), -13.2 (SS)
     - 
     - 
     - 
     - 
     - engine_route9.rst (FAIL: record, before the new record; open: slack, clocks, electrical; 228.0 mW, IR 1.43% and 1.52%)
   * - flat-timing-10
     - route-engine-10 with the signed-off shard, scripts of 3a78fdd
     - the flat-timing recipe's five sessions
     - -107.2
     - 
     - -23.0 (FF)
     - 
     - 
     - 
     - 
     - engine_route9.rst (FAIL func; shift hold -5.7 ps at FF; the clock sessions pass)
   * - eco-engine-8
     - kvc_engine, route-engine-10's 5_route, post-route repair stage of 1ae60fd at 8 threads, detailed route at 14 threads and the final stage, in a scratch copy
     - final database, extracted
     - -335.6 (+20.1 on the repair's own timing)
     - -23,977.9
     - -88.4
     - 
     - 0
     - 109,023
     - 118,415
     - engine_route9.rst; the new nets still longer than their placement estimate; 1:48 h and 40.9 GB for the detailed route
   * - rate-probe-1
     - kvc_engine bench, RTL and bench of 4120c49, Verilator outside sign-off
     - workload, one window, seeds 1 to 2,048
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_workload.rst; seed 277 took 8,191 of 8,192
   * - rate-probe-2
     - kvc_engine bench of 4120c49 with tests/cases/workload_windows.diff
     - workload, 16 consecutive windows, seeds 1 to 128
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_workload.rst; 10 of 1,024 windows short for seeds 1 to 64 (15 cycles), 9 for 65 to 128 (15 cycles)
   * - route-shard-3
     - kvc_shard, 32af119 (output minimum -15 ps), clean build folder, make at six threads
     - final database, GDS and views after the post-route repair (its detailed route 2:41 h, 0 violations)
     - -51.8 (routed, extracted, before the repair)
     - 
     - +7.7 (before the repair)
     - 
     - 0 (first detailed route, 2:14 h)
     - 28,033
     - 7,231
     - shard_budget.rst; global route -29.3 ps, TNS -5,443.5 ps
   * - slack-shard-budget-1
     - kvc_shard, route-shard-3's detailed route through the final stage without the repair, checkout of 32af119
     - signoff --only slack
     - -51.8
     - 
     - -9.4 (FF, shift)
     - 
     - 
     - 
     - 
     - shard_budget.rst; scan_in[3] into chain 3's first flop; func hold +9.3 ps, outputs pass
   * - slack-shard-budget-2
     - the same database, checkout of 4120c49 (earlier budget)
     - signoff --only slack
     - -51.8
     - 
     - +5.6 (FF, shift)
     - 
     - 
     - 
     - 
     - shard_budget.rst
   * - route-shard-4
     - kvc_shard, 8e197bf (chain inputs -15 ps in func mode too), route-shard-3's synthesis, make at six threads, through the repair stage in a build folder of its own and from there in build/kvc_shard
     - final database, GDS and views after the post-route repair (its detailed route 2:26 h, 0 violations)
     - +38.5 (routed, extracted, before the repair)
     - 
     - +8.9 (before the repair)
     - 
     - 0 (first detailed route, 1:54 h)
     - 28,183
     - 4,368.3
     - shard_budget.rst; global route +11.3 ps
   * - signoff-shard-8
     - kvc_shard, route-shard-3 with its post-route repair, checkout of 8e3eee8
     - signoff --only slack,clocks,electrical
     - -2.5 (2 endpoints)
     - -4.2
     - -10.1 (FF, chain inputs, both modes)
     - 
     - 0 (post-route detailed route, 2:41 h)
     - 
     - 
     - shard_budget.rst; clocks and electrical pass
   * - slack-shard-budget-3
     - kvc_shard, route-shard-4's detailed route through the final stage without the repair, checkout of 8e197bf
     - signoff --only slack, then --only clocks,electrical
     - +38.5
     - 
     - +8.9 (FF)
     - 
     - 
     - 
     - 
     - shard_budget.rst; clocks fail on one clock pin at 60.51 ps against 60 at TT, electrical passes
   * - signoff-shard-9
     - kvc_shard, route-shard-4 with its post-route repair, working tree of b46801e
     - whole signoff run with --record
     - +34.2
     - 
     - +1.7 (FF, a scan hop)
     - 
     - 
     - 28,183
     - 4,368.3
     - shard_budget.rst (FAIL: slack, only the pending row kvc_shard:slack with nothing under it)
   * - signoff-shard-10
     - kvc_shard, the same database, working tree of b46801e with the pending row removed (committed as 6f1cc08)
     - whole signoff run with --record
     - +34.2
     - 
     - +1.7 (FF, a scan hop)
     - 
     - 
     - 28,183
     - 4,368.3
     - shard_budget.rst (SIGNOFF PASS kvc_shard; IR 0.50%, 17.8 mW, mutants 29 of 30)
   * - eco-kit-shard-2
     - kvc_shard_eco, from route-shard-4's final database (signoff-shard-10), kit update in build/kit_update (make check-kit-update passes on it); repair stage by make of 6f1cc08, detailed route (six threads), final stage and views by make of 054a70f
     - final database, extracted, views
     - +22.5 (+23.2 in the repair stage, before its repair)
     - 0
     - +5.3 (FF; +2.3 before the repair)
     - 
     - 0
     - 28,241
     - 4,373.0
     - shard_budget.rst; 0 banned instances, 11 delay buffers in 11 clock groups, 1 clock-pin buffer, 46 hold buffers, 116 nets released; detailed route 2:00 h
   * - signoff-shard-eco-3
     - kvc_shard_eco, eco-kit-shard-2, checkout of 054a70f
     - whole signoff run with --record
     - +22.5
     - 
     - +5.3 (FF)
     - 
     - 
     - 28,241
     - 4,373.0
     - shard_budget.rst (SIGNOFF PASS kvc_shard_eco, 29 passed; IR 0.51%, 17.9 mW, mutants 29 of 30)
   * - route-engine-11
     - kvc_engine, route-shard-4's views, RTL of bac613b, make engine of 6f1cc08 at eight threads through the clock tree stage, the later stages from its 4_cts.odb by make of 054a70f (detailed route at 14 threads)
     - final database, extracted (no post-route repair); global-route stage -97.2 ps (-203.7 before repair, -24.3 on the stage's own route), hold -21.2 ps; 4_cts -27.5 ps with 5,373 hold buffers at 4,505 endpoints, where tree-engine-1 added 3,907
     - -118.3 (u_scheduler.value_granted[12] into u_scheduler.second_word[44])
     - -11,351.0
     - -30.2 (SS, after the tree and global-route stages' hold repair; u_ingress.spare[469] into a store write register's scan input)
     - 
     - 0
     - 108,692
     - 118,282
     - shard_budget.rst; detailed route 3:40 h (81,211, 18,965, 15,249, 832, 53, 17, 16, 16, 0), peak 39.9 GB; scripts/check_floorplan.tcl and signoff --early pass on its placement
   * - flat-timing-11
     - route-engine-11 with route-shard-4, scripts of 067a568
     - the flat-timing recipe's five sessions
     - -118.3
     - 
     - -30.2 (SS), -14.6 (FF)
     - 
     - 
     - 
     - 
     - shard_budget.rst (FAIL func and shift; u_shard0's outputs into the channel 0 receive entries -11.8 ps at FF; shift hold -3.0 ps at FF; one net without parasitics, load_slew28568/Y; the clock sessions pass)
   * - signoff-engine-7
     - kvc_engine, route-engine-11 with route-shard-4's views, checkout of 067a568
     - whole signoff run with --record
     - -118.3
     - -13,750 (501 endpoints)
     - -30.2 (SS), -16.1 (FF)
     - 
     - 
     - 
     - 
     - shard_budget.rst (SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical; IR 1.42% and 1.52%, 229.1 mW, mutants 29 of 30 and 20 of 20)
   * - checks-engine-11
     - route-engine-11 with route-shard-4, scripts of 19177b0
     - make scan-shift-kvc_engine, make check-levels-kvc_engine
     - 
     - 
     - 
     - 
     - 
     - 221,424 (all levels)
     - 
     - shard_budget.rst (scan shift passes on 37 chains, 27,167 own flops; levels pass, engine SLVT 2.0%)
