Shard to GDS and sign-off
=========================

Run route-shard-1 took the shard from a clean build folder through synthesis,
floorplan, placement, clock tree, scan stitching, global and detailed routing to
the final database, the GDS and the three timing views (``make shard-views``),
on the RTL of 0097731 and the flow of the commit that adds this record, with six
threads. Run signoff-shard-1 is the whole ``signoff run signoff/kvc_shard.toml
--record`` on that result. It reads SIGNOFF PASS with 27 checks passed.

Clock tree
----------

The tree builder had put the two bucket macros on a tree of their own and padded
the clock gates' tree against the ungated flops as if nothing hung below the
gates. The flow now takes the macros off the clock net before the tree is built,
removes the builder's delay buffers, pads each gate's group and the ungated
group to the latest (44 and 5 delay buffers in two passes), and hangs each macro
clock pin through a buffer of its own 50 ps ahead of the flops' mean. The scan
chains are stitched after that, six chains of 1,090 to 1,107 flops.

From ``make clock-report-kvc_shard`` at SS on 6_final (ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest
     - Mean late
     - Latest late
   * - All flops
     - 6,598
     - 231.4
     - 297.7
     - 335.2
   * - Clock gates
     - 22
     - 98.8
     - 118.1
     - 121.7
   * - Bucket macros
     - 2
     - 227.0
     - 262.6
     - 263.6

The macros came out 35 ps ahead of the flops' mean rather than 50, because the
second pass of the hang found no tree net nearer the target.

Stages
------

Timing from ``build/kvc_shard/reports/STAGE.txt`` (SS and FF loaded together,
placement or route estimates before 6_final, extracted parasitics at 6_final):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
   * - 4_cts
     - +9.6
     - +8.2
     - 26,697
   * - 5_1_grt, before repair
     - -133.4 (787 endpoints)
     -
     -
   * - 5_1_grt, after repair
     - +4.4
     - +9.9
     - 26,965
   * - 6_final
     - +27.5
     - +3.1
     - 26,965

Cell counts leave out fill, decap and tap cells. Detailed routing took 38 min 46 s
on six threads and ended with no violation and no antenna fault.

A first 6_final had its net ``scan_input_N`` and macro clock nets named like
the buffers that drive them. OpenSTA then read about a thousand SPEF nodes of
those nets as instance pins and dropped them (STA-1652) while the views were
written. route-shard-1 renamed such nets in its final stage (flow of e5c0edd),
and the views then read the SPEF with no warning. Setup at 6_final moved from
+29.2 to +27.5 ps with the complete parasitics. From 17f49a8 the buffers name
their nets apart when they are made (the same names that the rename gave), and
the final stage stops on any net named like an instance. A rebuild of the shard
from synthesis on the flow of 00eeda3 gave the same DEF, netlist, LEF and
Liberty views as route-shard-1, byte for byte, so signoff-shard-1 stands for
that flow. ``tests/faults/run.sh`` then passed all seven of its fault cases on the
rebuilt shard.

Sign-off
--------

Lines from ``build/signoff/kvc_shard/report.json`` of signoff-shard-1:

::

    setup/func/SS     0.027455 ns, u_ram_low.u_ram/rd_out[26] to forward_row[18]$_DFF_P_/D
    hold/func/FF      0.003088 ns, chan_data[111]$_SDFF_PP0_/QN to u_request_queue.entry[165]$_DFF_P_/SI
    hold/shift/FF     0.00103 ns, scan_in[3] to u_request_queue.entry[1236]$_DFF_P_/SI
    drop/VDD          0.49543 % (at most 1), 3.47 mV at clkbuf_2_3_0_clk_regs
    drop/VSS          0.58714 % (at most 1), 4.11 mV at clock_delay_13260
    port_skew/func/SS 0.025207 ns (at most 0.04715); 0 of 1088 port registers over
    slew/func/TT      53.208 ps (at most 60)
    total power       17.51 mW on the run test=workload, mode func, corner TT
    mutants           28 of 30 caught, 20 of 20 in control logic
    SIGNOFF PASS kvc_shard: 27 passed

The IR drop is fed at the shard's M6 supply pins with ideal supplies, and the
bucket macros count 3 mW each. The mutant survivors are the fix-up port clock
gate enable stuck at 1 (argued before as changing no port) and
``stage_may_write`` stuck at 1 in ``stage_allocates`` (rtl/kvc_shard.sv), which
has no better test yet.

Hold is thin: 1.0 ps in shift mode and 3.1 ps in func mode at FF. Hold inside a
block reads a few picoseconds worse in flat timing than alone, so the flat
timing of the engine decides whether the shard needs a hold ECO with a larger
margin. That has not been run yet.

Second sign-off run
-------------------

The engine's level check found signoff-shard-1 older than a change of
``rtl/kvc_ingress.sv``, a file of the shard's bench. Run signoff-shard-2 is the
whole ``signoff run signoff/kvc_shard.toml`` at f98afdb on the same routed
shard. It reads SIGNOFF PASS with 28 checks passed, and the same figures as
signoff-shard-1 (setup +27.5 ps, hold +1.0 ps, 17.5 mW at TT, mutants 29 of 30
and 20 of 20). It was not run with ``--record``.

