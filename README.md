# Tinkerbird-KVC

Tinkerbird-KVC is the key-value cache engine of a cache-server offload chip, one
engine for each 400 GbE port. It takes GET and SET requests on a 512-bit
valid/ready bus, hashes each 16-byte key (CRC-32C) to one of four hardened shard
partitions, keeps the records in a log-structured value store of sixteen SRAMs
with SEC-DED, cleans that log with a compactor that runs alongside the traffic,
and answers on a 384-bit response bus. A register ring on its own 100 MHz clock
sets thresholds and reads counters. The target is ASAP7 at 1.06 GHz (0.943 ns at
SS, 0.63 V, 100 C), about 98,000 cells and 24 SRAMs.

![The routed shard, run route-shard-1: the two bucket macros and the standard-cell area around them](runs/kvc_shard_route.png)

The design is in its first full pass, and the RTL is frozen (see the
specification, RTL freeze). The shard is routed to GDS and signed off (SIGNOFF
PASS, runs signoff-shard-1 at e5c0edd and signoff-shard-2 at f98afdb). The
engine is routed to GDS on its frozen outline (run route-engine-3, RTL of
1fa2354, flow of 852969d, 0 routing violations), and its first sign-off run
(signoff-engine-1) is open: -88.6 ps setup at SS, -19.7 ps hold at FF, slew
misses and 3.8% IR drop against 2%, so it is not signed off. The last RTL
change (e96a565), which takes ``resp_ready`` out of two clock gate enables,
came after that route and has been taken only through global route (trial
cts-engine-8, +1.8 ps after the clock tree, -5.6 ps after global route). The
top's size and the one-word rate still miss their targets.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GET hit latency | at most 14 cycles | 14 | bench-5, e96a565 |
| One-word rate, compactor running | 1.0 request a cycle | 0.9923 (open) | bench-5, e96a565, run workload |
| Two-word rate, compactor running | 0.5 request a cycle | 0.5 | bench-5, e96a565, run two_word |
| SET-only rate (characteristic) | stated, no bound | 0.647 | bench-5, e96a565, run set_only |
| Hot key, one request a cycle | 1.0 | 1.0 | bench-5, e96a565, run buckets |
| Mutants caught, engine | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | bench-5, e96a565 |
| Mutants caught, shard | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff-shard-2, f98afdb |
| Coverage, engine | 90% of lines and branches | 100% and 100% | bench-5, e96a565 |
| Shard cells | about 20,000 | 20,811 synthesized, 26,965 routed (fill, decap and tap cells apart) | route-shard-1, e5c0edd |
| Top's own cells | about 18,000 (limit 36,000, size check 54,000) | 82,917 logic cells synthesized (open) | cts-engine-8, e96a565 RTL |
| Shard setup WNS at SS, sign-off | 0 | +27.5 ps | signoff-shard-1, e5c0edd |
| Shard hold WNS, sign-off | 0 | +1.0 ps (shift mode, FF) | signoff-shard-1, e5c0edd |
| Shard IR drop | 1% a rail | 0.50% VDD, 0.59% VSS | signoff-shard-1, e5c0edd |
| Shard power (TT, workload) | none stated | 17.5 mW | signoff-shard-1, e5c0edd |
| Engine placed setup WNS at SS | no worse than -47 ps | -0.1 ps (ideal clocks, shards as routed views) | place-engine-9, 1fa2354 RTL |
| Engine setup WNS at SS, routed and extracted | 0 at sign-off | -88.6 ps, TNS -10,794 ps, hold -19.7 ps (open) | route-engine-3, 1fa2354 RTL, 852969d flow |
| Engine after the clock tree, last RTL change | 0 at sign-off | +1.8 ps, hold +9.6 ps (trial, three threads, not routed) | cts-engine-8, e96a565 RTL, 154a31e flow |
| Engine routing | no violation | 0 routing and 0 antenna violations after detailed route | route-engine-3, 1fa2354 RTL, 852969d flow |
| Engine IR drop | 2% a rail | 3.79% VDD, 3.12% VSS (open) | signoff-engine-1 on route-engine-3, 1fa2354 RTL, 852969d flow, configuration of 1d3ef9d |
| Shard utilization | 52% | 54.1% at placement (check tolerance 3 points) | place-shard-2, b035f89; CI at 1fa2354 |
| SLVT share | at most 25% a level | shard 1.5%, engine 1.4% | route-shard-1, e5c0edd; route-engine-3, 1fa2354 RTL, 852969d flow |
| Scan chains | at most 2,500 flops | shard 1,090 to 1,107, top 2,155 to 2,164, ring 211 | route-shard-1, e5c0edd; route-engine-3, 1fa2354 RTL, 852969d flow |
| Shard outline, frozen | 52% utilization | 100.224 x 110.16 um, 11,040.7 um2 (53.7% on the placed cells; 112.59 um would give 52.0%) | route-shard-1, e5c0edd |
| Engine outline, frozen | aspect at most 1.5 | 440.208 x 380.16 um (1.16), 167,349.5 um2 | route-engine-3, 1fa2354 RTL, 852969d flow |

The runs and their records are in runs/. Figures of bench-5 come from
`signoff run signoff/kvc_engine.toml --only lock,design,bench,coverage` and
`--only mutants` on e96a565, and the shard's mutant count from `signoff run
signoff/kvc_shard.toml --only mutants` on bc6613b (bench-4). The shard's runs
are on the flow of e5c0edd with the shard RTL unchanged since 0097731. The
engine's route-engine-3 is on the RTL of 1fa2354 and the flow of 852969d.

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
| `make signoff` | every level from its sources to GDS, the whole `signoff run` at the shard and then at the engine, and every check below; fails where any of them fails, and on any verdict but SIGNOFF PASS |
| `make check-floorplan`, `make early` | the floorplan and scan check, and `signoff run --early`, on placed databases |
| `make scan-shift-kvc_shard`, `make scan-shift-kvc_engine` | scan shift simulation through every chain of a final netlist (Verilator, cells from the kit's Liberty) |
| `make check-levels-kvc_shard`, `make check-levels-kvc_engine` | SLVT share of each level, and the all-level cell and SRAM counts |
| `make xcheck` | four-state simulation (Icarus) of the RTL as Yosys reads it, in which no control output may be unknown after both resets |
| `make flat-timing` | both levels' final netlists and SPEFs in OpenSTA, at SS and FF, in func and shift mode, and the clock latency at every register of both levels by level and the skew over them, one corner (SS, TT, FF) a session |
| `make clock-report-kvc_shard`, `make clock-report-kvc_engine` | clock latency and skew by group at each corner, one level |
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
| doc/ | specification, interface description and design review table |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | Tcl flow: shared stages and a setup, floorplan, clock and ECO file per block |
| signoff/ | sign-off configurations, locked limits and the list of open items |
| scripts/ | the project's own checks and the layout picture |
| runs/ | table of runs and a record of each run that decided something |

## Open items

- The engine is not signed off. Its routed database (route-engine-3, RTL of
  1fa2354) reads -88.6 ps setup at SS after extraction, with a total of
  -10,794 ps, against -41.8 ps at global route. The worst paths run from the
  channel receive selects into the bank scheduler. On the worst of them the
  scheduler's flop is clocked at 424.5 ps (early-derated) and the launching
  flop at 574.2 ps, and the select fans out through four buffers to 160 loads.
  Its sign-off run is recorded in runs/engine_route.rst, and every failing item
  stands in signoff/pending. No timing ECO has been run on it yet.
- The last RTL change (e96a565) has been taken only through global route, as
  a trial on three threads (cts-engine-8, +1.8 ps setup and +9.6 ps hold after
  the clock tree, -5.6 ps and +8.3 ps after global route). The engine has to be
  routed again from it.
- Flat timing, the scan shift simulation and the level check ran on the routed
  engine of route-engine-3 (runs/engine_route.rst), not on the RTL of e96a565.
- The top's own logic is 82,917 cells against a size limit of 54,000
  (signoff/pending), and the all-level cell count exceeds the sum of the limits.
- The one-word rate is 0.9923 against 1.0 (signoff/pending). All 63 lost
  cycles of the measured window come from the allocator's rule that a copy
  which has waited takes the next cycle. Lifting it needs a change of the
  specification, and a probe of that change reached 0.9995, not 1.0.
- The shard's outline (110.16 um tall) gives 53.7% utilization on its placed
  cells instead of 52%. A height of 112.59 um would give 52.0%. The shard is
  kept at 110.16 um because it is routed and signed off at that height.
- Mutant survivors: at the engine, a same-record term stuck at 1 in the bank
  grant; at the shard, the fix-up port clock gate enable stuck at 1. Both are
  argued to change no output, with a small formal proof of part of each
  argument (the first under one assumption about its inputs, the second on the
  fix-up queue alone). They are arguments, not full proofs.
- The shard's hold slack is 1.0 ps at sign-off.
