Seventh closure pass: the post-route repair on the reordered tree
=================================================================

The runs of this record start from route-engine-10's routed database (RTL of
bac613b, grt-engine-10c's global route, ``build/kvc_engine_r10``) and take up
the step that route-engine-10 left out: the post-route repair of
flow/route_eco.tcl, which reads the extracted clock groups. Trial flows ran
from scratch copies of the flow in build folders of their own. The probes'
scripts are not in the repository.

The post-route repair as committed (eco-engine-7)
-------------------------------------------------

The repair stage of 3a78fdd ran on route-engine-10's 5_route (8 threads,
``build/kvc_engine_r11``), then the detailed route of its changed database and
the final stage, each at 8 threads as make runs them.

::

    [INFO FLW-0063] routed, extracted: worst setup slack -107.2 ps, worst hold slack -13.6 ps
    [INFO FLW-0068] routed clock balance: 89 groups from 535.7 to 627.6 ps at SS, 97 delay buffers in 66 groups
    [INFO FLW-0066] 85 clock nets with pins over 55.0 ps at TT, 85 buffers added
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 525 slew violations.
    [INFO RSZ-0038] Inserted 445 buffers in 521 nets.
        final |       0 |     930 |        0 |     10 |     0 |    +0.0% |   -2.187 | ...
    [INFO RSZ-0032] Inserted 180 hold buffers.
    [INFO FLW-0060] 3720 nets to route again
    [INFO FLW-0085] guides of 3720 nets from the incremental route, 108082 kept
    violations by iteration: 80553 17312 13396 799 63 17 14 12 12 0
    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:47:09
    Maximum resident set size (kbytes): 38230516

The repair stage took 27 minutes and 9.4 GB. The kept guides held: the
detailed route ended with no violation. The result is far worse than its input.

.. list-table::
   :header-rows: 1

   * - Engine, repository's RTL
     - route-engine-10, extracted
     - eco-engine-7, extracted
   * - setup WNS, TNS (ps)
     - -107.2, -7,174.1
     - -386.6, -66,345.1
   * - hold WNS (ps)
     - -13.6
     - -166.9 (at SS)
   * - cells
     - 108,084
     - 108,936

Of the 733 endpoints below zero, 558 have a path through one of the 411
repeaters (``wire*``) that the round's repair_design added, read from the final
database with its extraction. On the ten worst paths they are BUFx2 cells
driving 38 to 89 fF, and the slowest of the 411 has an output slew of 612 ps. The repair timed the nets it made on no wire at
all (EST-0027), so it saw no reason for a larger cell or a second repeater.
The worst path, a dispatch bit into u_shard3, crosses three of them (516.1 ps
of slew after ``wire38637``). The hold miss has a different cause. The
clock-pin buffer ``eco_clock_24`` was placed at the centre of the far pins of
``clknet_leaf_12_g_channel[1].u_receive.g_entry[3].entry_clk``, drives 55.4 fF,
and gives ``g_channel[1].u_receive.entry[1469]``, 29 um from it, a clock edge
of 471.9 ps that arrives 293 ps after its scan neighbour's.

Timing new nets on an estimate (mix-probe-1)
--------------------------------------------

Two orders were tried on the signed-off shard's final database, each with the
shard's own SPEF and a probe repair (``repair_design -max_wire_length 20``,
4,485 repeaters).

- ``estimate_parasitics -placement`` ahead of ``read_spef``: the nets kept
  their extraction (``_03464_``: 0.4389 fF, as in the SPEF), and the repair's
  new nets got wire of their own (``net3305``: 2.94 fF) without EST-0027. In
  the engine's repair stage this order stopped at ``global_route
  -start_incremental`` with ``[ERROR EST-0104] inconsistent parasitics
  state``.
- ``global_route -start_incremental``, then ``estimate_parasitics
  -global_routing``, then ``read_spef`` again: ``_03464_`` read 0.7115 fF on
  the estimate and 0.4389 fF after the SPEF, and kept that through the repair,
  while its new nets took their incremental routes' estimate (``net3305``:
  2.75 fF). The incremental route then ended normally.

On the engine the second order failed (below), so the repair stage, where the
block sets ``eco_estimate_new_nets`` (the engine), starts the incremental
route, runs ``check_placement``, reads a placement estimate and then the
extraction over it. The nets the repair adds or changes are then timed on the
placement estimate and all others on their extraction.

The clock-pin buffers now go one to each cluster of far pins that lie within
``eco_clock_cluster_um`` (15 um for the engine) of the cluster's first pin, in
x and in y. The shard sets neither, so its post-route and kit-update rounds run
as before.

The clock estimate against extraction (clock-cap-1)
---------------------------------------------------

route-engine-10's clock groups came out 40.4 to 81.3 ps earlier after
extraction than the clock route's estimate. The wire capacitance of each of
its 2,115 clock nets was read from the clock route's estimate
(``5_1_grt_apart_clock_SS.spef``) and from the final stage's extraction
(``6_final.spef``). No clock net changed between the two, since no repair ran
after the global route.

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Nets
     - Estimate (fF)
     - Extracted (fF)
     - Ratio of sums
     - Median ratio
   * - all
     - 2,115
     - 17,496.8
     - 15,402.3
     - 0.880
     - 0.814
   * - leaf nets (``clknet_leaf_*``)
     - 945
     - 11,912.9
     - 10,963.0
     - 0.920
     - 0.921
   * - trunk nets (other ``clknet_*``)
     - 425
     - 4,738.8
     - 3,875.9
     - 0.818
     - 0.827
   * - delay and hold buffers' nets (``net*``)
     - 427
     - 342.6
     - 242.7
     - 0.708
     - 0.596
   * - estimate below 1 fF
     - 676
     - 297.5
     - 168.3
     - 0.565
     - 0.523

The estimate carries the capacitance scale of 1.06 to 1.20 a layer
(``wire_cap_scale``) that was fitted on route-engine-6's signal nets, about
1.13 on the clock layers M4 to M7. Divided by that, the leaf nets would come
out within about 4% and the trunk nets about 8% high (an estimate from the
sums, not read net by net). The short nets between adjacent delay buffers are
overstated most, by the global route's length for a net inside one gcell. A
group behind more trunk levels and delay buffers therefore loses more delay at
extraction, which fits the uneven shift, but the delay of each stage was not
compared. No change to the clock estimate was made or run.

Allocator arenas and the router's memory (drt-memory-2)
-------------------------------------------------------

The signed-off shard's detailed route was run again from its 5_1_grt with
``MALLOC_ARENA_MAX=2`` (6 threads, ``build/kvc_shard_m``), to see whether the
router's growth in memory (runs/engine_route5.rst) is held by per-thread
allocator arenas. Pin access took 16:43 against 2:05 in the flow's run, at
1,083 MB against 1,114 MB, so the run was stopped before routing. The setting
is not used.

The repaired round on route-engine-10 (eco-engine-8)
----------------------------------------------------

The repair stage of 1ae60fd ran on route-engine-10's 5_route again (8
threads, ``build/kvc_engine_r12``), after two starts that stopped: the first
with ``estimate_parasitics -placement`` ahead of the incremental route
(EST-0104), the second with the global route's estimate, whose first clock
delay buffer crashed ``insert_buffer`` in the detailed placer
(``dpl::Opendp::pointOffMacro``, SIGFPE, read in gdb on a probe of the same
steps) and which, with ``check_placement`` ahead of it, stopped repair_design
on a net that its route did not reach (RSZ-0074)::

    [INFO FLW-0068] routed clock balance: 89 groups from 535.7 to 627.6 ps at SS, 97 delay buffers in 66 groups
    [INFO FLW-0066] 85 clock nets with pins over 55.0 ps at TT, 137 buffers added
    [INFO RSZ-0038] Inserted 444 buffers in 520 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -120.604 |   -49544.8 |    -6640.1 |    343 | ...
    final |       0 |     916 |       66 |      9 |     0 |    +0.0% |   20.129 |   -44565.4 |        0.0 |      0 | ...
    [INFO RSZ-0032] Inserted 151 hold buffers.
    [INFO FLW-0060] 3828 nets to route again
    [INFO FLW-0085] guides of 3828 nets from the incremental route, 108061 kept
    Elapsed (wall clock) time (h:mm:ss or m:ss): 24:36.03
    Maximum resident set size (kbytes): 9590232

No EST-0027 appeared, and the repair met its 20 ps setup margin and its 2 ps
hold margin on its own timing. The detailed route ran at 14 threads, as
route-engine-10's did, beside a CI trial on three cores, and the final stage
extracted the result::

    violations by iteration: 80452 16969 13226 695 71 4 4 6 0
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:48:40
    Maximum resident set size (kbytes): 40859540
    worst slack max -335.6
    worst slack min -88.4
    tns max -23977.9
    standard cells 109023, SLVT 2040 (1.9%)

.. list-table::
   :header-rows: 1

   * - Engine, repository's RTL
     - route-engine-10
     - eco-engine-7
     - eco-engine-8
   * - setup WNS, TNS (ps)
     - -107.2, -7,174.1
     - -386.6, -66,345.1
     - -335.6, -23,977.9
   * - hold WNS (ps)
     - -13.6
     - -166.9
     - -88.4 (``g_channel[0].u_receive.entry[2485]``)

The round is still far worse than its input. The worst path, channel 0's
``value_select[53]`` into ``u_scheduler.second_word[201]``, passes the round's
repeater ``wire38565`` (BUFx12f), whose stage takes 253.5 ps behind a BUFx2
driving 46.7 fF, and an OR3x1 after it takes 215.9 ps. So the new nets still
come out much longer than the repair's placement estimate, by their routes or
by the legalizer's moves; which of the two was not read. The post-route round
therefore stays out of the engine's flow: its final stage starts from the
detailed route again (``route_eco 0``), as route-engine-10's did, and the kit
update's ECO keeps the round with these settings.

Sign-off of route-engine-10 (signoff-engine-6)
----------------------------------------------

route-engine-10's final database, with a GDS streamed by the Makefile's rule,
was signed off from a checkout of 3a78fdd with the signed-off shard's views
(``signoff run signoff/kvc_engine.toml -j 8``, 76 minutes)::

    OPEN  electrical   7 of 13 items passed, 704 s
            fail slew/func/SS: 264 pins over; worst place22487/A 0.9016 ns (at most 0.32), u_shard1/disp_data[99] 0.8678 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed, 718 s
            fail setup/func/SS: -0.10716 ns (at least 0), g_channel[1].u_receive.taken_key_select[0]$_SDFFE_PN1P_/QN to u_scheduler.continuation_header[5]$_DFF_P_/D; 269 of 57478 endpoints miss, by 7.146 ns in all
            fail hold/func/SS: -0.013246 ns (at least 0), u_ingress.spare[442]$_DFF_P_/QN to u_store.g_bank[0].g_lane[4].u_ram.write_data[24]$_DFF_P_/SI; 1 of 57512 endpoints miss, by 0.01325 ns in all
            fail hold/func/FF: -0.01363 ns (at least 0), u_shard0/chan_data[17] to g_channel[0].u_receive.entry[2109]$_DFF_P_/D; 53 of 57512 endpoints miss, by 0.1778 ns in all
    OPEN  clocks       12 of 16 items passed, 2721 s
            fail port_skew/func/SS/clk: 0.063958 ns (at most 0.04715), u_ingress.spare[323]$_DFF_P_/CLK at 0.492, mean 0.5559; 153 of 1308 port registers over
            fail slew/func/TT: 150.83 ps (at most 60), u_ring.counter_node[42]$_DFF_P_/CLK; 534 of 27167 pins over
    FAIL  record       16 of 20 items passed, 0 s
    SIGNOFF FAIL kvc_engine (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

DRC, LVS, IR drop (1.43% on VDD, 1.52% on VSS), equivalence, the bench,
coverage, mutants, crossings and the gate-level simulations pass. The record
check failed because runs/signoff.csv held route-engine-6's figures (RTL of
127f69b); the engine's row was recorded again from this database (``--only
design,placement,parasitics,slack,routing --record``). The port skew at the
clk port registers is new against route-engine-6: the ingress registers
arrive 64 ps ahead of the port registers' mean.

Flat timing (scripts/flat_timing.tcl, route-engine-10 with the signed-off
shard) reads func setup -107.2 ps at SS, hold -13.2 ps at SS and -23.0 ps at
FF on the channel 0 receive entries behind u_shard0, and shift hold -5.7 ps at
FF (``u_response.compare_stage[12]``), which passed on route-engine-6.

What follows
------------

The routes and places of the repair's new nets against its estimate
(eco-engine-8), the clock estimate's scale, and the receive entries' select
logic on the worst paths.
