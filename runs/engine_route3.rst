Engine: slew at the shards' pins, the grid's north edge and the clock groups
==========================================================================

The runs of this record take the frozen RTL of e96a565 and the shard views of
route-shard-1 through the committed flow in build/, with make
(``make -o FILE`` for every shard stage, whose inputs changed in content only
by the refactor of 40cad46, checked on the shard to give the same result; so
make does not rebuild the shard). Twelve threads up to global route, fourteen
in detailed routing.

Causes found on route-engine-4
------------------------------

Four causes were read off route-engine-4 and signoff-engine-2 before this run.

Slew at the shards' input pins. The flat timing's 914 ps stage (disp_data[404]
into ``u_shard3/hold4203``) is the wire: the net runs from one INVx8 to the
same pin of all four shards, 330 um along the band, and reaches u_shard3 with
1,885 ps of slew at SS. The engine alone shows the same slew at the shard's pin
(OpenSTA on the engine's netlist, the shard's SS view and the engine's SPEF),
but the shard's view has no slew limit on its pins and its setup and hold
arcs there are scalars, independent of the input slew, so neither the resizer nor signoff's electrical check
(Liberty's and the SDC's limits) held that pin; the engine's SDC set no limit
of its own. With ``set_max_transition 320`` in the engine's SDC, the same
database has 2,128 pins over the limit at SS, 1,841 of them shard pins, the
worst 3,281 ps (``u_shard0/disp_data[503]``). The engine's SDCs now set that
limit on every pin (7421ca2).

VSS drop. The core grid's M5 straps stop at the shards' halo, and pdngen trims
them to their last via stack: on route-engine-4 the straps ended at 265.163 um,
at the rail of 265.14 um, and the band's top row (265.41 to 265.68 um), whose
VSS rail lay on the halo's edge, had no via to M5 anywhere along the die. The
rows now end two rows under the halo, at 265.14 um (fb01f37); the floorplan
database shows the top rail with its via stacks.

DRC V7.M7.EN.1. At the north edge the M7 straps end at an M8 strap (VSS at
374.96 um, VDD at 378.009 um), and the M7-M8 via arrays filled the whole
crossing (21 cuts at 78 nm), so the last cut lay flush with the strap's end.
With at most 16 cuts the arrays are centred in the crossing and leave 0.12 to
0.2 um of M7 beyond the last cut (fb01f37).

Clock groups. A comparison of the clock report at 4_cts (estimated wires) with
the one at 6_final (extracted) showed two things. The ingress spare registers'
group was 65 ps behind the others already at the end of the tree stage: the
legalizer had placed its three delay buffers 25 um apart each (a delay of 30 ps
a buffer where the balance counts 18 ps), after the balance had measured them.
The balance now legalizes after each of three passes (fb01f37). And from the
tree to the routed database the groups' means grew by -2 to +72 ps at SS, most
for the channel receive entries of channels 0 and 1 (505 registers a group,
spread over up to 200 um of the band): at 4_cts they stood within 37 ps of each
other (that one chain aside), at 6_final from 530.6 to 613.3 ps. Scaling the
estimate's clock wire resistance by 1.3 reduced the spread of the differences
only from 16.9 to 14.4 ps (standard deviation over the 53 groups of more than
100 registers), and the means estimated from a global route of cts-engine-9's
database still differed by 13.6 ps (clock-estimate-1); neither follows the routed groups closely
enough to balance on. The post-route repair stage now balances
the groups again on the extracted wires (``balance_routed_clocks`` in
flow/lib/route_eco.tcl), which ran in the trial eco-engine-2 below without
reaching a routed database.

Placement, clock tree and global route
--------------------------------------

A first start of this run on fb01f37 (place-engine-11a) was stopped by hand in
detailed placement, once the missing slew limit at the shards' pins was found,
and started again from the floorplan with the limit (7421ca2).

Synthesis gave the same netlist as route-engine-4 (byte for byte). From the
stages' reports:

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS (ps)
     - Standard cells
   * - place-engine-11, 3_place
     - +2.4
     - -19.1
     - 0
     - 93,419
   * - cts-engine-10, 4_cts
     - +10.0
     - +9.4
     - 0
     - 107,444 (SLVT 0.7%)
   * - route-engine-5, 5_1_grt
     - -5.2
     - -6.1
     - -10.4
     - 109,287 (SLVT 1.4%)

The tree stage balanced 84 groups to 497.3 ps (the latest group, a receive
entry of channel 0) with 389 delay buffers in its first two passes and none in
the third; 4 port registers stayed late of 1,308 (35 on route-engine-4), and
hold repair inserted 6,484 buffers (8,175). The shards' clock pins arrived at
329.4, 274.4, 258.2 and 322.7 ps against a target of 191.9 ps, as before. The
global route ended without overflow, 06:52 to 07:33 by the files' times
(81 minutes on route-engine-4); its repair mended 425 slew and 2 capacitance
misses (612 buffers) and 584 setup endpoints from -142.7 ps, and inserted
1,110 hold buffers.

Detailed route and final stage
-------------------------------

.. image:: kvc_engine_route3.png
   :alt: The routed engine of route-engine-5: the four shards along the north edge, the band and the value store with its corridor

Run route-engine-5 went on to detailed routing on fourteen threads (07:41 to
08:47 by the files' times, against 126 minutes on twelve threads for
route-engine-4), then the final stage and the GDS, through make. Violations
after each pass of the router::

    60795  13445  10658  639  45  14  14  0

The antenna check found 0 net and 0 pin violations; the router's peak was
39.2 GB. The final stage reads the extracted parasitics
(``reports/6_final.txt``)::

    worst slack max -95.8
    worst slack min -29.1
    tns max -13345.5
    standard cells 109287, SLVT 1549 (1.4%)

The worst setup path runs from ``u_scheduler.write_first_bank`` through a
BUFx24 that drives 149 loads (100.4 fF) and an AO21 at the far end of that net
(168.5 ps) into the ECC encoder of ``u_store.g_bank[0].g_lane[2]``'s write
data; the launching flop is clocked at 542.9 ps and the capturing one at
476.0 ps at SS. The worst hold paths run from ``u_shard0``'s result outputs
(``chan_data``) into the channel 0 receive entries at FF. The engine's clock
report (``make clock-report-kvc_engine``) puts the groups' mean arrivals at SS
between 524.0 and 583.7 ps (530.6 to 613.3 ps on route-engine-4), the ingress
spare registers at 555.9 ps (653.2 ps), and the top's latest register clock
pin at 623.2 ps (706.4 ps).

make signoff
------------

``make -j3 signoff KEEP="<the shard's stage files>"`` at 64062d9 ran, in one
make with -k, the whole ``signoff run`` at the shard and then at the engine, and
every own check, on route-shard-1 and route-engine-5. Its first attempt was
stopped by hand at once: make does not pass ``-o`` to the inner make, which
then started the shard's synthesis again (that synthesis ended and gave the
same netlist byte for byte, md5 34fe5a3d262f, as every earlier one); KEEP was
added for this. The run ended with make's error, as it should:

- signoff-shard-3: SIGNOFF PASS kvc_shard, 28 passed.
- signoff-engine-3: SIGNOFF FAIL kvc_engine, 22 passed; open: size, slack,
  clocks, electrical, goals; failed: ir and drc, only on their pending rows
  (nothing failed under them any more), and record (setup slack -95.8 ps
  against the recorded -121.3 ps).
- check-floorplan, clock reports at both levels, scan shift at both levels
  (SCAN SHIFT PASS), check-levels at the shard, xcheck (XCHECK PASS) and the
  fault cases: passed.
- check-levels at the engine: SLVT 1.4% at the top, 24 SRAMs, four shard
  instances pass; all levels 217,147 standard cells (top 109,287, four shards of
  26,965) against 196,000 fails.
- flat-timing: func mode fails (setup -95.8 ps at SS and +119.3 ps at FF, hold
  -2.1 ps at SS and -39.5 ps at FF), shift mode passes (hold +0.5 ps at FF),
  the flat clock reports pass (skew over all 52,527 register clock pins 455.4,
  355.8 and 299.8 ps at SS, TT and FF, a figure that mixes the clk and clk_ring
  registers). The worst setup path is now the engine's own, with the same
  slack as the engine alone.

Items that fail in signoff-engine-3, from its report::

    OPEN  size         82917 cells (at most 54000)
    OPEN  goals        bench_one_word_rate 0.9923 (at least 1)
    OPEN  slack        setup/func/SS -0.095763 ns, 609 of 55364 endpoints, 14.57 ns in all
                       hold SS -0.000731 ns (1), TT -0.008923 ns (30), FF -0.02911 ns (382); both modes
    OPEN  electrical   slew/SS: 114 pins over, worst u_shard0/disp_data[503] 3.272 ns (at most 0.32); TT 61, FF 102; both modes
    OPEN  clocks       slew/TT 122.55 ps (at most 60) on 47 of 26111 pins; port skew passes (clk 41.9 ps at SS, at most 47.15)

IR drop reads 1.48% on VDD and 1.55% on VSS (the solver's logs), DRC 0
markers, power 227.1 mW at TT. The net of ``disp_data[503]`` is a constant:
one TIELOx1 drives 32 buffers and the four shards' pins (230.5 fF, 149.1 fF of
wire). The next slews are the ring outputs ``ring_out_data[38]`` (0.485 ns) and
``ring_in_ready`` (0.388 ns), and logic pins up to 0.372 ns (OpenSTA on the
final netlist and SPEF with the engine's SDC).

Run signoff-engine-4 is ``signoff run signoff/kvc_engine.toml -j 8 --record``
on the same database at bf47568, after the pending rows of ir and drc were
removed. SIGNOFF OPEN kvc_engine: 24 passed; open: size, slack, clocks,
electrical, goals, with the same figures as signoff-engine-3. IR drop reads
1.4843% on VDD (10.4 mV at u_shard3) and 1.5499% on VSS (10.8 mV at u_shard2),
DRC 0 markers on 351 of the die's 1,755 windows (the draw of the default
seed), and the record wrote the engine's figures to runs/signoff.csv (setup
-0.095763 ns, hold -0.02911 ns, 227.11 mW).

Post-route repair, trial eco-engine-2
-------------------------------------

``make eco-route-kvc_engine``'s first stage (``flow/route_eco.tcl`` of 7aa7319,
four threads) ran on route-engine-5 beside signoff-shard-3 and
signoff-engine-3. From its output:

- After extraction it read -95.8 ps setup and -29.1 ps hold, as the final
  stage did.
- The clock balance (balance_routed_clocks) found the 93 groups below clk
  between 524.0 and 583.7 ps at SS and put 117 delay buffers into 84 groups,
  and delay buffers ahead of 1 to 2 store macros' pin buffers each where they
  stood more than a step before their advance; the shards' pins were within a
  step of theirs.
- 6 clock nets had pins over 55 ps of slew at TT and got a buffer each.
- repair_design mended 665 slew and 1 capacitance misses (579 buffers, 16
  resized). Setup repair began at -74.4 ps on 502 endpoints by the resizer's
  estimate (the new nets have no extracted parasitics) and ended at +10.1 ps
  (432 resized, 6 cloned); hold repair took 4,240 endpoints from -29.1 ps to
  +10.0 ps with 3,932 buffers.
- 108,882 unchanged cells were locked for the legalization, which moved a cell
  up to 99.0 um, and 9,505 nets lost their wires.
- The incremental global route of those nets (``global_route
  -end_incremental``) had not ended after at least 84 minutes (it had begun by
09:18, when the output already showed the nets to route); the stack showed
  FastRoute's maze routing under ``updateDirtyRoutes`` throughout, and the
  output gave no figure of its progress. It was stopped by hand at 10:42, and
  the stage saved no database. The figures above are the resizer's estimates,
  not a routed result. Whether the route was converging was not found out; the
  hold buffers in the channel receive entries' rows, legalized up to 99 um from
  where the repair put them, are a likely source of new congestion, but that
  was not measured.

Tie cells, trial tie-engine-1
-----------------------------

Synthesis maps every constant to one tie cell of each kind (``hilomap
-singleton``), and the engine's floorplan had no ``repair_tie_fanout``, so one
TIELOx1 drove the 49 constant loads (36 after scan stitching) across the die.
The floorplan now gives each load a tie cell of its own. Run on the synthesis
of route-engine-5 in a folder of its own (FLOW_OUT, five threads), through the
clock tree: the floorplan inserted 49 TIELOx1 cells, each with one load; after
the tree's scan stitching 36 tie cells remain, each with one load; the 37
chains are stitched (2,154 to 2,166 flops on clk, 211 on clk_ring); the tree
stage reads +10.1 ps setup and +7.3 ps hold, 107,305 cells. It has not been
routed.
