Engine to GDS and first sign-off
================================

The engine's runs of this record start from the RTL of 1fa2354 (unchanged up to
the commit that adds the RTL freeze) and the shard views of route-shard-1, with
eight threads up to the clock tree and twelve in detailed routing.

Scan ports in functional mode
-----------------------------

A timing probe on the database of cts-engine-5 showed ``scan_in[18]`` timed
against ``u_shard3/scan_in[0]`` at -67.0 ps in func mode. A shard's clock pin is
clocked a shard's insertion delay (298 ps) ahead of the top's flops, so a chain
that enters a shard straight from a top port gets the port's 400 ps budget less
that advance. Functional mode holds ``scan_en`` low, so these ports carry
nothing. The functional constraints now make them setup false paths, and keep
their hold checks. ``scripts/flat_timing.tcl`` traces every scan input on the
final netlists and fails on any pin reached that is not an SI pin (fault case
``flat_timing_scan_to_d``).

Clock tree on the 340.2 um outline
----------------------------------

Run place-engine-8 placed the netlist at -38.5 ps (an ECC path, placement alone)
and cts-engine-6 built the tree. Both read constraints that also made the scan
ports false for hold, which was changed before the next runs. Two additions of this run:

- The request and response port registers are brought within 20 ps of the
  flops' mean at SS by delay buffers at their clock pins (FLW-0024: 1,308
  registers, 44 early and 140 late before, 11 early and 142 late after, 21
  buffers). Late registers sit behind their own clock gates and cannot be moved
  up by this step.
- Hold misses that the resizer leaves on SI pins get delay buffers at the pin
  (FLW-0025: 265 buffers at 151 pins).

From ``reports/4_cts.txt`` and the stage log::

    [INFO RSZ-0094] Found 1170 endpoints with setup violations.
        final | ... |  -40.873 | ... | u_response.u_skid_gate.u_icg/ENA
    [INFO RSZ-0046] Found 8993 endpoints with hold violations.
        final |       0 |   13182 | ... | -38.338 | -1669.204 | u_store.captured[361]$_DFF_P_/SI
    worst slack max -61.2
    worst slack min -13.9
    standard cells 114871, SLVT 1565 (1.4%)

The scan shift simulation passed on a netlist written from this database (all
37 chains, 0 mismatches).

Global route on the 340.2 um outline
------------------------------------

Run route-engine-2 took the global route stage to this database. Two causes of
the earlier 80-minute run were found with gdb on the running router:

- The tree builder gives its nets a double-spacing rule. Under congestion the
  router takes that rule off one net at a time (GRT-0273) and repeats its extra
  iterations after each, several hundred times.
- The router's timing-driven mode asked the timer for every net's slack in
  each maze iteration (``FastRouteCore::CalculatePartialSlack``).

The engine's setup now routes clock nets at default width and spacing and turns
the timing-driven mode off. Even so, the router was still in maze rerouting
(``FastRouteCore::mazeRouteMSMD``) after 77 minutes, and the run was stopped
without a result. The band between the shards and the store was 58 um tall, and
four result channels of 523 bits, the store's read data and the dispatch buses
all cross it east to west.

Taller outline
--------------

The engine's height went from 340.2 um to 380.16 um, so the band is 99 um. The
width stays, since it is set by the shard row and the value store. Run
place-engine-9 placed at -0.1 ps with 90,802 cells (utilization 31.7% of the
free core by the floorplan check), and cts-engine-7 built the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-engine-6 (340.2 um)
     - cts-engine-7 (380.16 um)
   * - Setup WNS after the tree at SS (ps)
     - -61.2
     - -81.0
   * - Setup TNS (ps)
     - -232.6
     - -157.7
   * - Hold WNS (ps)
     - -13.9
     - +5.0
   * - Hold buffers
     - 13,182 and 265 on SI pins
     - 6,291
   * - Standard cells
     - 114,871
     - 104,549
   * - Port registers beyond 20 ps of the mean
     - 153
     - 13

Run route-engine-3 took the global route stage to cts-engine-7. Pin access took
4.6 minutes and the route ended without overflow (no congestion report was
written). Repair left ``reports/5_1_grt.txt``::

    worst slack max -41.8
    worst slack min 0.7
    tns max -170.1
    standard cells 105733, SLVT 1461 (1.4%)

The hold repair of this stage inserted only 9 buffers, but took about 25
minutes, since each buffer updates the detailed router's pin access.

Response stage
--------------

The worst paths of cts-engine-7 and route-engine-3 run from ``resp_ready`` to
the enables of the response stage's output and skid clock gates (-81.0 and
-70.7 ps after the tree). The gates are clocked about 280 ps ahead of the flops
below them, and the port budget counts from the flops' mean. This is the same
fault as the ingress enables of 1fa2354. The RTL now clocks the output register
whenever a response is offered and holds it through its data, and loads the
skid register whenever it is free, so ``resp_ready`` reaches no clock gate. The
change passed the bench (figures unchanged), coverage (100% of lines and
branches) and the mutant check (29 of 30, 20 of 20 in control logic). The
routed engine below is from the RTL before this change.

Trial cts-engine-8 took the new RTL through synthesis, placement and the clock
tree on the 380.16 um outline, with three threads (so its figures do not repeat
those of an eight-thread run). Synthesis gives 82,917 logic cells (1,261 more,
for the output register's hold path). From ``reports/4_cts.txt``::

    worst slack max 1.8
    worst slack min 9.6
    tns max 0.0
    standard cells 106308, SLVT 684 (0.6%)

Its global route, on the same three threads, ended without overflow and read
-5.6 ps setup (TNS -6.5 ps), +8.3 ps hold and 108,038 cells. It was not taken
further.

Detailed route and final stage
------------------------------

.. image:: kvc_engine_route.png
   :alt: The routed engine of route-engine-3, shards along the north edge, the band under them, the value store and the corridor

Run route-engine-3 went on to detailed routing on twelve threads (20:40 to
21:50 by the log's clock), the final stage and the GDS, which merges the routed
shard's layout. Violations after each pass of the router::

    46454  7798  5859  175  7  3  0

Antenna check: 0 net and 0 pin violations (the kit's technology LEF has no
antenna rules). The final stage reads the extracted parasitics, and its report
is much worse than the global route's estimate::

    worst slack max -88.6
    worst slack min -19.7
    tns max -10794.5
    standard cells 105733, SLVT 1461 (1.4%)

The worst setup path runs from ``g_channel[1].u_receive.taken_select[0]``
through four buffers (fanout 31 to 55) into ``u_scheduler.first_word[187]``.
The launching flop is clocked at 574.2 ps and the capturing one at 424.5 ps
(early-derated).

Sign-off run
------------

Run signoff-engine-1 is ``signoff run signoff/kvc_engine.toml`` on the result
of route-engine-3, in a copy of the repository at its commit (RTL of 1fa2354,
so that the RTL checks compare the netlist with the RTL it was built from),
split in two runs started together: every check but ``drc`` and ``lvs`` with
``-j 7``, and ``--only drc,lvs`` with ``-j 2``. The lock check was not
applicable in that copy, and CI compares the lock at every landing. The first
run read::

    OPEN  size         1 of 2 items passed
    PASS  placement    4 of 4 items passed
    FAIL  structure    4 of 6 items passed
    PASS  design, bench, coverage, grid, equiv, macros, parasitics, corners, power, rtl, gatesim
    FAIL  crossings    1 of 2 items passed
    FAIL  electrical   1 of 13 items passed
        fail slew/func/SS: 511 pins over; worst place18063/Y 0.5224 ns (at most 0.32)
        fail capacitance/func/SS: 11 pins over; worst place18063/Y 118.2 fF (at most 92.16)
    FAIL  slack        28 of 36 items passed
        fail setup/func/SS: -0.088639 ns ... 390 of 55364 endpoints miss, by 10.78 ns in all
        fail output_setup/func/SS: -0.019434 ns, resp_data[12]$_DFF_P_/QN to resp_data[12]
        fail hold/func/FF: -0.01972 ns, u_shard0/chan_data[102] to g_channel[0].u_receive.entry[2717]$_DFF_P_/D; 376 of 55398 endpoints miss
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.7893 % (at most 2), 26.5 mV at _119487_ (210.357, 264.33)
        fail drop/VSS: 3.1193 % (at most 2), 21.8 mV at u_shard2_clock (269.73, 265.68)

The rest of that run, from its log::

    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions, constrained, sdc
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 103.77 ps (at most 60), g_channel[0].u_receive.entry[1299]$_DFF_P_/CLK; 29 of 26111 pins over
    FAIL  levels       0 of 1 items passed
        fail kvc_shard: build/signoff/kvc_shard/report.json says PASS, but changed since: rtl/kvc_ingress.sv
    OPEN  goals        2 of 3 items passed
    ERROR record       runs/signoff.csv has no row for kvc_engine
    SIGNOFF FAIL kvc_engine (not signed off): 17 passed; failed: structure, crossings, ir, slack, clocks, electrical, levels, record; open: size, goals

The second run read ``PASS lvs 7 of 7`` (the kit has no LVS deck, so the GDS's
metal was traced to the cells' pins and the shards were traced to their pins
only). Its DRC deck had not ended when this record was written. Power at TT on
the workload reads 224.2 mW.

Structure and crossings failed only for want of configuration: the reserved
port bits and the ring's crossings had no entries. With the entries of the
commit after this run, ``--only structure,crossings`` passes both (7 of 7 and
8 of 8). The other failures stand in signoff/pending. Their causes, as far as
the reports show:

- Setup: skew between the channel receive registers and the bank scheduler on
  the routed tree, and a select of 160 loads. The clock tree stage and the
  global route estimated -41.8 ps.
- Hold at FF: mostly the shards' result outputs into the receive registers.
  The cause has not been traced.
- Slew and capacitance: high-fanout nets that placement buffered, long once
  routed. No repair ran on the extracted database.
- IR drop: the worst points lie in the band just under the shard row, where
  the shards' own current also comes down through the top's M7 straps. The
  drop is about twice the top's share of 2%.

Own checks on route-engine-3
----------------------------

- Scan shift simulation (``scripts/scan_shift.sh kvc_engine``): all 37 chains
  traced, 26,111 own flops, and every chain shifts with 0 mismatches.
- Level check (``scripts/check_levels.tcl``): SLVT 1.4% at the top and 1.5% in
  the shard, 24 SRAMs, and 213,593 standard cells at all levels against
  196,000 (fail, in signoff/pending).
- Flat timing (``scripts/flat_timing.tcl``, both netlists and SPEFs): every
  scan input reaches only SI pins (37). In func mode setup reads -173.3 ps at
  SS and hold -3.0 ps at SS and -28.2 ps at FF; in shift mode hold reads
  -1.0 ps at FF. The worst flat setup path is ``disp_data[399]`` into
  ``u_shard3``, whose driver sees 121 fF and a 475 ps slew across the shard
  row. Why this path reads so much worse flat than at the top alone has not
  been traced. These misses stand in signoff/pending.
