Engine on the frozen RTL: grid, second route and sign-off
=========================================================

The runs of this record take the RTL of e96a565 (frozen) and the shard views of
route-shard-1 through the committed flow in build/, eight threads up to global
route and twelve in detailed routing, on the flow of b527397 (grid and rows)
and 73f452f (the same stages; the commit adds a trial stage and checks).

IR drop and the grid
--------------------

signoff-engine-1 read 3.79% on VDD and 3.12% on VSS against 2%. The solver's
own script from that run (``build/signoff/kvc_engine/ir/VDD.tcl``, with its
instance powers and bump feed points) was run again on copies of the routed
database of route-engine-3 with the grid rebuilt (pdngen) at other pitches. The
unchanged grid gave 3.79% again, so the method repeats the check.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as routed: M5 5.4 um, M7 pairs every 28 triads of tracks, M8 20 um, M9 20 um
     - 3.79%
     - 3.12% (sign-off)
   * - M7 every 14 triads, M8 10 um
     - 2.64%
     - 
   * - M7 every 28 triads, M8 10 um
     - 2.83%
     - 
   * - M7 every 14 triads, M8 10 um, M9 10 um
     - 2.54%
     - 
   * - M5 2.7 um, M7 every 14 triads, M8 10 um
     - 1.68%
     - 2.81%
   * - as above, rows inside the shards' halo removed with their cells
     - 1.68%
     - 1.51%
   * - M5 5.4 um, M7 every 14 triads, M8 10 um, rows removed
     - 2.64%
     - 2.32%

Two causes show in the voltage maps. The M7 straps are one track wide (32 nm),
so about 7 mV fall along them between their vias to M8 and M6 everywhere in the
band. And the top rows of the band, under the shards' dispatch pins, hold the
drivers of the dispatch bus (``disp_data``) to the four shards, which draw about 7 uW/um2
against an average of 1.3 uW/um2; there the 18 nm rails drop up to 12 mV more
before the next M5 strap. On VSS the worst cells stood in the row inside the
shards' halo, which the core grid's M5 straps do not reach (the shards' clock
buffers and fill). The floorplan now lays M5 at 2.7 um, M7 pairs every 14
triads and M8 at 10 um, and removes every row from the halo under the shards
upward. The M5 straps take twice the M5 tracks that they took before. The bump
feed points do not change (``make bumps`` gave the same file).

Placement and clock tree
------------------------

From ``reports/3_place.txt`` (place-engine-10) and ``reports/4_cts.txt``
(cts-engine-9)::

    3_place: worst slack max 4.8, worst slack min -19.0, standard cells 92539, SLVT 0.0%
    4_cts:   worst slack max -3.3, worst slack min 8.7, tns max -3.3, standard cells 108272, SLVT 726 (0.7%)

The worst setup endpoint after the tree is the enable of a compactor copy
buffer's clock gate (-3.5 ps before hold repair). The shards' clock pins arrive
later than their target, as in every earlier run: the chains from the clock
root reach the pins at 330.7, 275.7, 259.5 and 324.0 ps at SS against a target
of 210.8 ps (the flops' mean less the shard's 298 ps of insertion), so the
step that adds delay buffers to them adds none. On the routed engine the flat
clock report (below) puts the mean arrival at the shards' registers at 515.9
to 580.9 ps at SS, against 568.0 ps for the top's own registers, so the
shards' means stay within 53 ps of the top's.

Global route
------------

Run route-engine-4 (global route on cts-engine-9, 00:39 to 02:00 by the log's
clock) ended without overflow. The
stage's repair brought setup to +9.6 ps against its 10 ps margin by its
estimate; after the incremental route of the repaired cells,
``reports/5_1_grt.txt`` reads::

    worst slack max -20.1
    worst slack min -10.4
    tns max -434.4
    standard cells 111249, SLVT 1859 (1.7%)

Hold repair found 3,796 endpoints within the 10 ps margin and inserted 15
buffers.

Post-route repair, trial
------------------------

``flow/route_eco.tcl`` (``make eco-route-kvc_engine``) was tried on a copy of
route-engine-3's routed database. Its first reading after extraction equals
signoff-engine-1 (-88.6 ps setup, -19.7 ps hold, TNS -10,794.5 ps), and it
took the clock-pin slew at TT from ``report_slews -corner TT``: 8 clock nets had
pins over 55 ps, and each got a buffer at its far pins. repair_design then
mended 979 slew and 17 capacitance misses (383 buffers, 508 resized), setup
repair went from -80.4 to -55.4 ps by the resizer's own estimate (changed nets
get no extracted parasitics, EST-0027), and hold repair inserted 2,109 buffers.
104,557 unchanged cells were locked for the legalization and 7,906 nets lost
their wires. The incremental global route ended; the detailed route was
stopped by the kernel's out-of-memory killer at 43 GB, while the engine's own
detailed route ran beside it. The stage has not run to its end, and the final
stage of the engine starts from the detailed route. Since then the stage
ends at its incremental global route (5_3_eco_grt) and its detailed route runs
in a session of its own through ``flow/detail_route.tcl``; that form has not
been run.

Two earlier attempts of the same trial were stopped by hand. The first chose
clock pins by their slew at SS over 55 ps and put buffers on 3,538 clock nets,
nearly every leaf, because clock pins read far slower at SS than at TT, where
signoff holds them (17.5 against 12.4 ps on one shard pin); the limit is now
read at TT. The second was stopped while its log, written in blocks, still
showed the setup repair, although the gdb stack showed it already in the
incremental global route; it was restarted as the run above.

Detailed route and final stage
------------------------------

.. image:: kvc_engine_route2.png
   :alt: The routed engine of route-engine-4: the M8 and M9 mesh over the shard row, the band and the value store

Run route-engine-4 went on to detailed routing on twelve threads (02:05 to
04:11 by the log's clock, against 70 minutes for route-engine-3), then the
final stage and the GDS. Violations after each pass of the router::

    62361  14679  11057  579  21  6  6  0

The antenna check found 0 net and 0 pin violations. The stage's script ended
with a Tcl error after it had saved and reported the routed database, since
``flow/detail_route.tcl`` was edited while the run read it; the database and
its report are complete. The final stage reads the extracted parasitics
(``reports/6_final.txt``)::

    worst slack max -121.3
    worst slack min -44.3
    tns max -21017.2
    standard cells 111249, SLVT 1859 (1.7%)

This is worse than route-engine-3 (-88.6 ps, -19.7 ps, TNS -10,794.5 ps). The
worst setup path is of the same kind: ``g_channel[1].u_receive.taken_select[0]``
through three buffers (fanout 37, 28 and 14) into
``u_scheduler.second_word[124]``, with the launching flop clocked at 598.9 ps
and the capturing one at 472.0 ps, so 127 ps of the path go to skew. The worst
hold path runs from ``u_shard0/chan_data[25]`` into
``g_channel[0].u_receive.entry[1071]`` at FF: the shard's pin is clocked at
163.9 ps and the receive entry at 415.7 ps. Both come from the channel receive
entries being clocked late, behind their clock gates' subtrees (in the flat clock report the top's register clock pins, the store macros'
included, spread over 491.7 ps of late arrival at SS). No post-route repair has
run on this database.

Own checks on route-engine-4
----------------------------

Run with the commands of ``make signoff`` (checks.mk), on the final engine and
route-shard-1, without make, so that make would not rebuild older stages:

- ``scripts/check_floorplan.tcl`` on place-engine-10: all passed (utilization
  32.2% of the free core, 2,293 reserved M7 tracks obstructed, no supply shape
  on one).
- ``scripts/check_levels.tcl``: SLVT 1.7% at the top and 1.5% in the shard, 24
  SRAMs; the all-level count of 219,109 standard cells (top 111,249 and four
  shards of 26,965) fails against 196,000.
- ``scripts/flat_timing.tcl``, func mode: setup -273.1 ps at SS and -37.9 ps at
  FF, hold -43.5 ps at SS and -55.1 ps at FF (fails). The worst setup path is
  ``disp_data[404]`` into ``u_shard3/u_request_queue.port_data[412]``; its
  driver (INVx8, 122.7 fF on the net to the four shards) reaches the shard's
  input hold buffer ``u_shard3/hold4203`` 914.2 ps later. The engine alone, with
  the shard's Liberty view, reads -121.3 ps, and the cause of the difference
  was not found. Shift mode passes (hold +3.7 ps at FF). All 37 scan inputs
  reach SI pins only.
- Flat clock report (``CLOCKS=1``), mean late arrival at the registers in ps:

  .. list-table::
     :header-rows: 1

     * - Corner
       - top (26,127 pins)
       - u_shard0
       - u_shard1
       - u_shard2
       - u_shard3
       - skew over all
     * - SS
       - 568.0
       - 569.7
       - 544.7
       - 515.9
       - 580.9
       - 519.0
     * - TT
       - 434.0
       - 427.6
       - 407.2
       - 384.4
       - 437.0
       - 393.0
     * - FF
       - 359.9
       - 349.5
       - 331.8
       - 312.6
       - 357.9
       - 320.9

  The skew is the latest late arrival less the earliest early one over all
  register clock pins. The top's earliest pin (187.4 ps at SS) sets it; which
  pin that is was not looked into.
- ``scripts/clock_report.tcl`` at the engine (``make clock-report-kvc_engine``):
  at SS the 26,111 flops arrive from 187.4 ps (early) to 706.4 ps (late), mean
  568.0 ps, spread 491.7 ps; the latest groups are the ingress spare registers
  (mean 653.2 ps) and the channel receive entries (up to 607.3 ps for one
  entry group of channel 0). The 87 clock gates arrive at 317.3 ps on average
  and the 20 macros at 474.3 ps.
- ``scripts/scan_shift.sh kvc_engine``: SCAN SHIFT PASS (all 37 chains).

Sign-off run
------------

Run signoff-engine-2 is ``signoff run signoff/kvc_engine.toml`` on the result
of route-engine-4 in build/, in three parts: ``--only
lock,design,bench,coverage,mutants,size,goals --record -j 3`` at 73f452f while
the engine was being routed (these checks read the RTL, the bench and the
synthesized netlist, which the route does not change), then every other check
but the decks with ``--record -j 7``, and ``--only drc,lvs -j 7``, both at
f3737dc. Items that fail, from the logs::

    OPEN  size         82917 cells (at most 54000)
    OPEN  goals        bench_one_word_rate 0.9923 (at least 1)
    OPEN  electrical   slew/SS: 267 pins over, worst 0.4214 ns (at most 0.32); TT 39, FF 64; both modes
    OPEN  slack        setup/func/SS -0.12131 ns, 571 of 55364 endpoints, 20.13 ns in all
                       hold SS -0.03612 ns (21), TT -0.021994 ns (45), FF -0.044266 ns (1082); both modes
    OPEN  ir           drop/VSS 3.2447 % (at most 2), 22.7 mV at u_shard2_clock (269.73, 265.68); VDD passes
    OPEN  clocks       port_skew/func/SS/clk 0.12981 ns (at most 0.04715), 486 of 1308 port registers;
                       TT 0.10049 ns, FF 0.083037 ns; slew/TT 116.58 ps (at most 60) on 5 of 26111 pins
    OPEN  drc          rule/V7.M7.EN.1: 22 markers near (260, 375 to 378) on 351 of 1755 windows

Passed: lock, design, bench (15 runs), coverage, mutants (29 of 30, 20 of 20
in control logic), gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power (227.7 mW), parasitics, corners, sdc,
constrained, exceptions, lvs, and levels (the shard's run signoff-shard-2
holds); levels and record failed only on their pending rows, which nothing
failed under any more and which were removed; the record wrote the engine's
figures to runs/signoff.csv;
antenna, frozen and rebuilt are not applicable. Output setup, which failed on
route-engine-3 (resp_data[12]), now passes, and so does VDD's drop (1.54%).
The VSS drop sits in the band's top row, whose VSS rail lies on the edge of
the shards' halo where the M5 straps end, and where the shards' clock buffers
now stand; the grid experiment above had removed those buffers with the row
above, so it did not show this. The DRC markers are at the north ends of the
one-track M7 straps, under an M8 strap of the 10 um mesh.
