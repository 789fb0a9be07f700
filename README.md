# Tinkerbird-KVC

Tinkerbird-KVC is the key-value cache engine of a cache-server offload chip, one
engine for each 400 GbE port. It takes GET and SET requests on a 512-bit
valid/ready bus, hashes each 16-byte key (CRC-32C) to one of four hardened shard
partitions, keeps the records in a log-structured value store of sixteen SRAMs
with SEC-DED, cleans that log with a compactor that runs alongside the traffic,
and answers on a 384-bit response bus. A register ring on its own 100 MHz clock
sets thresholds and reads counters. The target is ASAP7 at 1.06 GHz (0.943 ns at
SS, 0.63 V, 100 C). As built, the engine synthesizes to 173,102 cells (four
shards of 20,811 and the top's 89,858, route-shard-2 and route-engine-7) with
24 SRAMs, and the level check counted 221,424 cells in the final databases of
route-engine-11 and route-shard-4. The requirements estimated about 98,000 cells, of which
18,000 in the top's own logic.

![The routed engine, run route-engine-11: the four shards along the north edge, the band under them and the value store with its corridor, drawn with the signal routing](runs/kvc_engine_route11.png)

The design is not signed off, and no release has been named. The shard is signed
off on route-shard-4 (417 rows) with its post-route repair, SIGNOFF PASS
kvc_shard (signoff-shard-10 at 6f1cc08, RTL of bac613b, constraints of 8e197bf,
+34.2 ps of setup, +1.7 ps of hold), under a minimum output delay of -15 ps that
holds each output until 13 ps after the edge, as the band's registers need
(runs/shard_budget.rst). The engine is not signed off. Its flow on those views
(route-engine-11, the repository's RTL, no post-route repair) reaches its final
database with no routing violation, and its sign-off (signoff-engine-7 at
067a568) reads -118.3 ps of setup at SS and -30.2 ps of hold at SS (-16.1 ps at
FF, where the shards' outputs meet the channel receive entries), with clock pin
slew, port skew and signal slew also open, and DRC, LVS, IR drop, equivalence,
the bench, coverage and the mutants passing. Its earlier database route-engine-10,
laid out on route-shard-2's views under the earlier output budget, read -107.2
ps and -13.6 ps at FF (signoff-engine-6). The flow
routes the engine's clock nets alone ahead of the others, balances the tree with
the store macros and the shards' feeds in place, and times the global-route
repair on routes (runs/engine_route7.rst, runs/engine_route8.rst). The
post-route repair as it stood made route-engine-10 worse (-386.6 ps,
eco-engine-7), because its repair timed the repeaters it added on no wire. The
round now times new nets on a placement estimate and clusters its clock-pin
buffers (runs/engine_route9.rst), which still reads -335.6 ps after routing
(eco-engine-8). The late kit update is built by script and checked. Its ECO
signs off on the shard from route-shard-4 (SIGNOFF PASS kvc_shard_eco,
signoff-shard-eco-3 at 054a70f, +22.5 ps of setup, +5.3 ps of hold). On the
engine it ran only from route-engine-6 (eco-kit-engine-1, runs/engine_eco.rst),
whose detailed route left 114 violations where dispatch nets run through two
shards, so the engine's ECO database, its sign-off (signoff-engine-eco-1) and
the hand-off files built from it are not usable. No clean `make signoff` has run in one go.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GET hit latency | at most 14 cycles | 14 | signoff-shard-10 (6f1cc08), RTL of bac613b |
| One-word rate, compactor running | 1.0 request a cycle | 1.0 in the bench's window; a burst to one shard can hold req_ready low for one to three cycles, in 10 of 1,024 consecutive windows of 8,192 cycles (0.99999 a cycle) | signoff-shard-10 (6f1cc08), RTL of bac613b, run workload; rate-probe-2 (RTL of 4120c49) |
| Two-word rate, compactor running | 0.5 request a cycle | 0.5 | signoff-shard-10 (6f1cc08), RTL of bac613b, run two_word |
| SET-only rate (characteristic) | stated, no bound | 0.6406 | signoff-shard-10 (6f1cc08), RTL of bac613b, run set_only |
| Hot key, one request a cycle | 1.0 | 1.0 | signoff-shard-10 (6f1cc08), RTL of bac613b, run buckets |
| Mutants caught, engine | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | bench-9, RTL of bac613b; signoff-engine-7 (067a568) |
| Mutants caught, shard | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff-shard-10 (6f1cc08), RTL of bac613b |
| Coverage, engine | 90% of lines and branches | 100% of lines and branches | bench-9, RTL of bac613b; signoff-engine-7 (067a568) passes coverage |
| Shard cells | about 20,000 | 20,811 synthesized, 28,183 placed at sign-off | route-shard-4 (8e197bf), signoff-shard-10 (6f1cc08) |
| Top's own cells | 88,000 planned (limit 176,000) | 89,858 synthesized | route-engine-7, RTL of bac613b |
| Shard setup WNS at SS, sign-off | 0 | +34.2 ps | signoff-shard-10 (6f1cc08) on route-shard-4 with its post-route repair (constraints of 8e197bf) |
| Shard hold WNS, sign-off | 0 | +1.7 ps (FF, a scan hop inside the shard), under the corrected output budget of -15 ps; +8.9 ps before the post-route repair | signoff-shard-10 (6f1cc08) on route-shard-4; slack-shard-budget-3 (8e197bf) |
| Shard IR drop | 1% a rail | 0.50% | signoff-shard-10 (6f1cc08) |
| Shard power (TT, workload) | none stated | 17.8 mW | signoff-shard-10 (6f1cc08) |
| Shard utilization | 52% within a row pair (0.38 points) | 52.50% at placement on 417 rows (open) | route-shard-4 (8e197bf), scripts/check_floorplan.tcl of 65c8120 |
| Engine setup WNS at SS, routed and extracted | 0 at sign-off | -118.3 ps (501 endpoints, 13.75 ns in all), hold -30.2 ps at SS (scan inputs of the store write registers), -17.5 ps at TT and -16.1 ps at FF (u_shard0's outputs into the channel 0 receive entries, 193 endpoints) (open; no post-route repair); route-engine-10 with route-shard-2's views read -107.2 ps, -13.2 ps at SS and -13.6 ps at FF | signoff-engine-7 (067a568) on route-engine-11 (RTL bac613b, route-shard-4's views); signoff-engine-6 on route-engine-10 |
| Engine after the clock tree and global route | 0 at sign-off | +0.8 ps and +3.1 ps, hold +9.6 ps and +7.3 ps | route-engine-6 (RTL 127f69b, flow f7c8d50) |
| Engine after the clock tree and global route, repository's RTL | 0 at sign-off | tree -9.3 ps, hold +9.7 ps; global route with the clock nets first and the repair timed on routes -72.4 ps, TNS -1,401.6 ps, hold -10.9 ps (open) | tree-engine-1 and grt-engine-10c (RTL bac613b, route-engine-9's placement, flow of 69146ac) |
| Engine on route-shard-4's views, flow's own timing | 0 at sign-off | tree -27.5 ps with 5,373 hold buffers; global-route stage -97.2 ps, TNS -3,038.8 ps, hold -21.2 ps; final stage after a detailed route with 0 violations -118.3 ps, TNS -11,351.0 ps, hold -30.2 ps at SS (open; sign-off in the rows below) | route-engine-11 (RTL bac613b, flow of 6f1cc08, later stages by make of 054a70f) |
| Engine after the post-route repair of 3a78fdd | 0 at sign-off | -386.6 ps, TNS -66,345.1 ps, hold -166.9 ps in the flow's own extraction (the repair's repeaters timed on no wire) | eco-engine-7 on route-engine-10 |
| Engine routing | no violation | 0 routing and 0 antenna violations after detailed route | route-engine-10 (RTL bac613b, flow of 69146ac); route-engine-11 (RTL bac613b, detailed route by make of 054a70f) |
| Kit update cost on a routed level | 20 ps of setup kept for it | 29.9 ps of setup and 7.8 ps of hold (route-engine-5); 31.9 ps of setup, hold 0.5 ps better (route-engine-6); shard 11.7 ps of setup at sign-off, hold 3.6 ps better after the ECO's hold repair (route-shard-4) | kit-cost-1, rules of 11acc93 on route-engine-5 (e96a565 RTL); eco-kit-engine-1's first extraction on route-engine-6 (127f69b RTL), flow and rules of e4321c4; signoff-shard-eco-3 (054a70f) against signoff-shard-10 (6f1cc08) |
| Shard after the kit update by ECO, sign-off | 0 | setup +22.5 ps, hold +5.3 ps (FF), IR 0.51%, clock pin slew 53.6 ps, port skew 23.2 ps, SIGNOFF PASS kvc_shard_eco | signoff-shard-eco-3 (054a70f) on eco-kit-shard-2, from route-shard-4 |
| Engine after the kit update by ECO | every target met | not usable: 114 routing violations inside shards 1 and 2, LVS short, setup -3,229.5 ps on those nets, hold -88.7 ps (open) | signoff-engine-eco-1 on eco-kit-engine-1 (route-engine-6, RTL 127f69b), ECO stages and sign-off from e4321c4 |
| Banned instances | none at either level | 0 among 214,628 instances over the flat engine after both ECOs (shard counted four times), 0 among 28,243 in the shard after its ECO on route-shard-4 | scripts/count_banned.py of e4321c4 on eco-kit-engine-1 with eco-kit-shard-1; the same script on eco-kit-shard-2 (054a70f) |
| SLVT share | at most 25% a level | engine 2.0% (2,189 cells), shard 1.6% | make check-levels-kvc_engine of 19177b0 on route-engine-11 with route-shard-4; check-levels of b46801e on route-shard-4 |
| Engine IR drop | 2% a rail | 1.42% and 1.52% | signoff-engine-7 (067a568) on route-engine-11 |
| Engine power (TT, workload) | none stated | 229.1 mW | signoff-engine-7 (067a568) on route-engine-11 |
| Engine DRC and LVS | no marker, every pin on its net | pass | signoff-engine-7 (067a568) on route-engine-11 |
| Engine slew and capacitance | 0.32 ns at SS on every pin, each pin's capacitance limit | 287 pins over the slew limit, worst 0.931 ns on the dispatch nets into u_shard1; one pin over its capacitance limit (24.86 fF against 23.04) (open) | signoff-engine-7 (067a568) on route-engine-11 |
| Engine clock pin slew and port skew | 60 ps at TT, 47.15 ps at the port registers | 121.7 ps, 523 of 27,167 pins over; port skew 81.2 ps at SS (279 of 1,308 registers over), 60.5 ps at TT, 47.7 ps at FF (open) | signoff-engine-7 (067a568) on route-engine-11 |
| Flat timing | 0 | func setup -118.3 ps at SS, hold -30.2 ps at SS (scan inputs of store write registers) and -14.6 ps at FF; u_shard0's outputs into the channel 0 receive entries -11.8 ps at FF, where route-engine-10 with the earlier shard read -23.0 ps; shift hold -3.0 ps at FF; one net of the engine's SPEF unannotated (load_slew28568/Y, a buffer left without a load when the scan chains were stitched); the clock sessions pass (open) | flat-timing-11: scripts/flat_timing.tcl of 067a568 on route-engine-11 and route-shard-4 |
| Scan shift, four-state check, level check | pass | pass (221,424 cells against 336,000, 24 SRAMs) | the engine's scan shift (37 chains, 27,167 own flops) and level check of 19177b0 on route-engine-11 with route-shard-4; the shard's scan shift (6 chains, 6,598 flops) and level check, and the four-state check, on route-shard-4 (scripts of b46801e) |
| Shard outline, frozen | 100.224 x 112.59 um | 100.224 x 112.59 um, 11,284.2 um2 | route-shard-4 (8e197bf), signoff-shard-10 (6f1cc08) |
| Engine outline, frozen | 440.208 x 380.16 um, aspect at most 1.5 | 440.208 x 380.16 um (1.16), 167,349.5 um2 | route-engine-6 (RTL 127f69b, flow f7c8d50) |

Sign-off figures of the engine (signoff-engine-7), the shard (signoff-shard-10)
and the shard's ECO (signoff-shard-eco-3) are in runs/shard_budget.rst, the
earlier engine's (signoff-engine-6) in runs/engine_route9.rst, and the last
recorded run of each level in runs/signoff.csv. The
engine's mutant and coverage figures (bench-9) come from `signoff run
signoff/kvc_engine.toml --only design,bench` and `--only coverage,mutants` on
the working tree of bac613b; the other bench figures from the shard's sign-off
run, which runs the same testbench. No run has yet built both levels from a
clean checkout in one go.

## Using the repository

The test command is

    make ci

which runs, through the project's sign-off command `signoff`, the lock, design
and bench checks at both levels, the mutant check at both levels, the shard's
flow through placement with its constraint checks, `signoff run --early` at both
levels, and the project's own floorplan and scan check. `.ci/run` calls it on a
clean checkout.

Other targets:

| Target | What it does |
|---|---|
| `make shard`, `make engine` | synthesis, floorplan, scan flop substitution, placement, clock tree with scan stitching, global and detailed route, final database, netlist, SPEF and GDS, a database saved after each stage under build/NAME/ |
| `make shard-views` | the shard's LEF abstract and one Liberty view a corner, each corner in a session of its own, from the routed shard |
| `make signoff` | every level from its sources to GDS, the whole `signoff run` at the shard and then at the engine, and every check below, in one make with -k (so `make -j3 signoff` runs the checks beside the sign-off runs); fails where any of them fails, and on any verdict but SIGNOFF PASS. `KEEP="FILES"` names stage files that make takes as up to date |
| `make check-floorplan`, `make early` | the floorplan and scan check, and `signoff run --early`, on placed databases |
| `make scan-shift-kvc_shard`, `make scan-shift-kvc_engine` | scan shift simulation through every chain of a final netlist (Verilator, cells from the kit's Liberty) |
| `make check-levels-kvc_shard`, `make check-levels-kvc_engine` | SLVT share of each level, and the all-level cell and SRAM counts |
| `make xcheck` | four-state simulation (Icarus) of the RTL as Yosys reads it, in which no control output may be unknown after both resets |
| `make flat-timing` | both levels' final netlists and SPEFs in OpenSTA, at SS and FF, in func and shift mode, and the clock latency at every register of both levels by level and the skew over them, one corner (SS, TT, FF) a session |
| `make clock-report-kvc_shard`, `make clock-report-kvc_engine` | clock latency and skew by group at each corner, one level |
| `make eco-route-kvc_shard`, `make eco-route-kvc_engine` | the post-route repair on a level's routed database (flow/route_eco.tcl): clock groups balanced on the extracted wires, slew, capacitance, setup and hold repaired, changed cells legalized, an incremental global route and a detailed route; the final stage starts from it where the level's setup sets route_eco |
| `make kit-update`, `make check-kit-update` | the late kit update's banned cells, extraction rules and layer RC under build/kit_update/, and the check that reads their ratios back |
| `make eco-kvc_shard`, `make eco-kvc_engine` | the late kit update by ECO on each level's frozen database, in build/NAME_eco/ (flow/NAME/eco.tcl), the shard first |
| `make signoff-kvc_shard_eco`, `make signoff-kvc_engine_eco`, `make count-banned`, `make check-frozen-macros` | sign-off of the ECO levels (signoff/NAME_eco.toml), banned instances over the flat design, and macros and shards in their frozen places |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF of each corner and the SDC of each mode of both ECO levels, under build/handoff/ (doc/integration.rst) |
| `make build/kvc_engine/layout.png` | the layout picture of a level's routed DEF (scripts/layout_picture.py) |
| `make bumps` | regenerates the engine's bump feed points (signoff/kvc_engine_bumps.toml) from its grid |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

`tests/faults/run.sh` shows each of the project's own checks failing on a bad
input. CI runs the cases whose inputs it builds (`tests/faults/run.sh placed`);
`make signoff` runs them all.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog 13, KLayout, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| tb/, model/ | self-checking testbench and reference model; model/murphi/ holds the protocol models |
| doc/ | specification, interface description, design review table and integration notes |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | Tcl flow: shared stages and a setup, floorplan, clock and ECO file per block |
| signoff/ | sign-off configurations, locked limits and the list of open items |
| scripts/ | the project's own checks and the layout picture |
| runs/ | table of runs and a record of each run that decided something |

## Open items

- The engine is not signed off (signoff/pending lists every miss with its
  figure). Its routed database on the shard's current views, route-engine-11,
  reads -118.3 ps of setup and -30.2 ps of hold at sign-off (signoff-engine-7),
  before any post-route repair; route-engine-10, on the earlier views, read
  -107.2 ps and -13.6 ps (signoff-engine-6). The worst paths run from the
  scheduler's grants and the receive entries' selects through up to fifteen
  stages into the scheduler's words.
- The post-route repair of 3a78fdd took route-engine-10 to -386.6 ps
  (eco-engine-7): its repair_design added 411 repeaters that it timed on no
  wire (EST-0027), BUFx2 cells that then drove up to 89 fF, and one clock-pin
  buffer for the far pins of a long leaf net gave a pin 471.9 ps of slew. The
  round now reads a placement estimate with the extraction over it, so that
  only the nets it changes are estimated, and gives each cluster of far clock
  pins its own buffer (runs/engine_route9.rst). That round (eco-engine-8)
  still reads -335.6 ps of setup and -88.4 ps of hold after routing, since its
  new nets come out much longer than its estimate, so the engine's final
  stage now starts from its detailed route without that round (route_eco 0
  in flow/kvc_engine/setup.tcl), as route-engine-10 did.
- The kit update's ECO on route-engine-6 (eco-kit-engine-1) ends its detailed
  route with 114 violations, all inside shards 1 and 2 on 19 dispatch nets and
  the repair's buffers on them. Its incremental global route ended with
  congestion and had already put guides through the shards' obstructions
  (262 on M2 inside shard 1), which the detailed route followed. The 504
  dispatch nets, each of which reaches all four shards, hold 57% of the M4 and
  71% of the M6 guides in the 20 um of band under the shards (route-engine-6),
  where east-west wires have only M2, M4 and M6. Its hold miss of -88.7 ps is
  one clock net that the same route took through the value store. Its
  sign-off, its hand-off files and its layout therefore do not describe a
  usable engine (runs/engine_eco.rst, runs/engine_route7.rst). The engine's
  post-route repair and kit-update ECO now keep the routed database's guides
  for every net that the repair leaves alone (eco_keep_guides); this has run
  on the shard's routed database to the end of its global route only
  (teco-shard-1, runs/engine_route8.rst), not on the engine.
- Routed clock latency does not follow the tree's estimate when the clock nets
  are routed together with the others: on the repository's RTL the groups came
  out +3.4 to +110.1 ps against it (clock-probe-7), because the clock nets, kept
  to M4 to M7, detour round the band's full M4 and M6 under the shards
  (runs/engine_route6.rst, runs/engine_route7.rst). The flow routes them alone
  first and the other nets round them in a second session
  (route_clock_first): +11.7 to +41.4 ps on tree-engine-1's tree. The long
  receive-entry groups come out about 40 ps later than estimated and the
  store's groups 12 to 21 ps, so the routed groups' means spread 57.5 ps
  against 39.6 ps on the estimate. Routed in detail and extracted
  (route-engine-10, no post-route repair), every group comes out 40.4 to 81.3
  ps earlier than that estimate, unevenly, so the groups' means spread 91.9 ps
  (535.7 to 627.6 ps), and setup reads -107.2 ps (TNS -7,174.1 ps) and hold
  -13.6 ps; the detailed route ended with no violation. The clock nets'
  extracted wire capacitance is 0.88 of the clock route's estimate (0.82 on
  the trunk nets, 0.71 on the delay buffers' short nets, clock-cap-1), which
  carries the capacitance scale fitted on signal nets; the estimate has not
  been changed.
- The global-route stage's repair reaches -23.3 ps on the stage's own route of
  every net together, and the clock and other routes after it read -72.4 ps
  (grt-engine-10c); the loss between the two has not been traced net by net.
  The worst paths run from the receive entries' selects into the scheduler's
  words. The stage takes 126 minutes, about 45 of them in a hold repair that
  updates the route at each buffer and stops at 38 buffers (RSZ-0064).
- Hold buffers: with the shards clocked at their target, the shards' outputs
  no longer reach the receive entries 53 to 128 ps late, and the tree stage's
  hold repair took 3,907 buffers (614 at the receive entries' D pins) where
  route-engine-9's took 225, and 6,054 endpoints stood within the 10 ps
  margin at global route. Hold at FF from the shards' outputs into the receive
  entries read -23.0 ps in flat timing on route-engine-10 with the signed-off
  shard.
- The tree stage's root delay overshoots: its six buffers moved the tree by
  22.6 ps each against the 18 ps step that it assumes, so the tree stands
  29.6 ps later than the shards need and every shard took delay buffers.
  Within the groups the tree leaves a median spread of 10.8 ps, up to 115.5 ps
  in one store group, and the store's groups end the stage at 601.0 to 614.0 ps
  against a flop median of 629.3 ps; why was not read.
- The shard's outputs now have a minimum delay of -15 ps, and route-shard-4
  signs off under it. The engine's flow on route-shard-4's views
  (route-engine-11) ended its clock tree stage at -27.5 ps with 5,373 hold
  buffers, its global-route stage at -97.2 ps of setup and -21.2 ps of hold,
  and its final stage at -118.3 ps and -30.2 ps at SS. At FF the shards'
  outputs still miss hold into the channel receive entries, by 16.1 ps at
  sign-off on the shard's views and 11.8 ps in flat timing, because the top's
  tree clocks those entries 94.6 ps after the launching shard register, where
  the shard's budget allows 30 ps of skew. The global-route stage's hold
  repair ended at +5.6 ps on its own estimate, under its 10 ps margin
  (RSZ-0064), and no post-route repair ran (runs/shard_budget.rst).
- The scan stitch leaves a buffer without a load where the placement's repair
  had buffered the scan enable net, on which the scan inputs wait until the
  chains are stitched. On route-engine-11 one such buffer (load_slew28568)
  drives nothing, so its net has no parasitics and flat timing fails its
  annotation item. The stitch does not yet remove such buffers; the change
  would alter the tree stage of both levels and has not been made.
- The shard holds by +1.7 ps at sign-off, on a scan hop inside it. Its
  post-route repair asks for 10 ps of hold, and routes every net again
  afterwards (the detailed route of changed nets alone crashed), which takes
  7 ps and more of it. Flat timing has read hold inside a shard several ps
  worse than the shard alone, so the shard may miss hold there.
- route-shard-3 and route-shard-4 come from the same synthesis, and differ
  only in the chain inputs' minimum delay in the func SDC. Their global routes
  read -29.3 ps and +11.3 ps, and their detailed routes -51.8 ps and +38.5 ps
  before the post-route repair. Which change of the tree stage moved setup by
  that much was not traced.
- The late kit update signs off on the shard from route-shard-4 (SIGNOFF PASS
  kvc_shard_eco, signoff-shard-eco-3), with 0 banned instances and both bucket
  macros in their frozen places. On the engine its only database
  (eco-kit-engine-1, from route-engine-6) has routing violations (above).
  count-banned (0 banned among 214,628 instances, the shard counted four
  times) and check-frozen-macros passed at both levels on that database with
  the earlier shard ECO (eco-kit-shard-1).
- The shard's utilization reads 52.50% at placement on the locked 417 rows,
  against 52% within 0.38 points: the floorplan check counts the bucket macros'
  halos up to the core's top edge, which the outline's derivation did not.
- The detailed router's memory (37 GB at the engine, about 13 GB at the shard)
  is for a third the V1 arrays between the M1 and M2 rails, 5.0 million cuts
  at the via rule's pitch. A cut pitch on that connection would lower it; it
  changes the grid and has not been tried. The thread count does not change
  the memory.
- make signoff from a clean checkout has not run in one go. On this machine
  route-shard-4's first detailed route took 1:54 h at six threads and its
  post-route detailed route 2:26 h, against about 35 minutes for each of
  route-shard-2's post-route detailed routes (runs/engine_route5.rst).
- The bench's RESPONSE_PLACES must follow the response stage by hand; a
  mismatch left a test without effect once (fc2b71e).
- Mutant survivors: at the engine, a same-record term stuck at 1 in the bank
  grant, argued to change no output, with a small formal proof of part of the
  argument under one assumption about its inputs; at the shard, the fix-up
  port's clock-gate enable stuck at 1, which changes no port.
