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

The design is in its first full pass. The RTL is complete at full size and
passes its testbench, with the mutant check met at both levels. The shard is
routed to GDS and signed off (SIGNOFF PASS, run signoff-shard-1). The engine has
its clock tree and scan chains (run cts-engine-5, 41 ps short at SS after the
tree) and is not routed yet. The engine is not signed off, and the top's size and
the one-word rate still miss their targets.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GET hit latency | at most 14 cycles | 14 | bench-3, 1fa2354 |
| One-word rate, compactor running | 1.0 request a cycle | 0.9923 (open) | bench-3, 1fa2354, run workload |
| Two-word rate, compactor running | 0.5 request a cycle | 0.5 | bench-3, 1fa2354, run two_word |
| SET-only rate (characteristic) | stated, no bound | 0.647 | bench-3, 1fa2354, run set_only |
| Hot key, one request a cycle | 1.0 | 1.0 | bench-3, 1fa2354, run buckets |
| Mutants caught, engine | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | bench-3, 1fa2354 |
| Mutants caught, shard | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | signoff-shard-1, e5c0edd |
| Coverage, engine | 90% of lines and branches | 100% and 100% | bench-3, 1fa2354 |
| Shard cells | about 20,000 | 20,811 synthesized, 26,965 routed (fill, decap and tap cells apart) | route-shard-1, e5c0edd |
| Top's own cells | about 18,000 (limit 36,000, size check 54,000) | 81,656 logic cells synthesized (open) | place-engine-7, 1fa2354 |
| Shard setup WNS at SS, sign-off | 0 | +27.5 ps | signoff-shard-1, e5c0edd |
| Shard hold WNS, sign-off | 0 | +1.0 ps (shift mode, FF) | signoff-shard-1, e5c0edd |
| Shard IR drop | 1% a rail | 0.50% VDD, 0.59% VSS | signoff-shard-1, e5c0edd |
| Shard power (TT, workload) | none stated | 17.5 mW | signoff-shard-1, e5c0edd |
| Engine placed setup WNS at SS | no worse than -47 ps | -0.6 ps (ideal clocks, shards as routed views) | place-engine-7, 1fa2354 |
| Engine setup WNS at SS after the clock tree | 0 at sign-off | -41.1 ps, hold -38.7 ps (open) | cts-engine-5, 1fa2354 |
| Shard utilization | 52% | 54.1% at placement (check tolerance 3 points) | place-shard-2, b035f89; CI at 1fa2354 |
| SLVT share | at most 25% a level | shard 1.5%, engine 1.2% | route-shard-1, e5c0edd; cts-engine-5, 1fa2354 |
| Scan chains | at most 2,500 flops | shard 1,090 to 1,107, top 2,152 to 2,164, ring 211 | route-shard-1, e5c0edd; cts-engine-5, 1fa2354 |
| Shard outline | about 100 x 120 um | 100.224 x 110.16 um, 11,041 um2 | signoff-shard-1, e5c0edd |
| Engine outline | about 440 x 340 um, aspect at most 1.5 | 440.208 x 340.2 um (1.29) | place-engine-7, 1fa2354 |

The runs and their records are in runs/. Figures of bench-3 come from
`signoff run signoff/kvc_engine.toml --only lock,design,bench,coverage` and
`--only mutants` on 1fa2354. The shard's runs are on the flow of e5c0edd with
the shard RTL unchanged since 0097731.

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
| `make flat-timing` | both levels' final netlists and SPEFs in OpenSTA, at SS and FF, in func and shift mode |
| `make clock-report-kvc_shard` | clock latency and skew by group at each corner |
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

- The engine is not routed and not signed off. Its latest clock tree
  (cts-engine-5, after the ingress enables were taken off `req_valid`) reads
  -41.1 ps setup at the request port registers and -38.7 ps hold on scan inputs
  after hold repair (runs/engine_clock.rst). A global route of the earlier
  cts-engine-3 ran 80 minutes without a result and was stopped. GDS, views of
  the top and a whole sign-off run at the engine have not been made.
- The top's own logic is 81,656 cells against a size limit of 54,000
  (signoff/pending), and the all-level cell count exceeds the sum of the limits.
- The one-word rate is 0.9923 against 1.0 (signoff/pending).
- Mutant survivors with no better test yet: at the engine, `pad_done` inverted
  and a shard's `hit[0]` stuck at 1 in `live`; at the shard, `stage_may_write`
  stuck at 1 in `stage_allocates`. The third engine survivor, a same-record term
  stuck at 1 in the bank grant, is argued as changing no output (a forwarded GET
  reads the banks that its SET is writing), and so is the shard's fix-up port
  clock gate enable stuck at 1. These arguments are reasoning, not proofs.
- The shard's hold slack is 1.0 ps. Flat timing of the whole engine, which reads
  a few picoseconds worse inside a block, has not been run on a routed engine.
- The scan shift simulation and flat timing of the engine have run only on a
  netlist written from its clock-tree database, not on a routed one.
- RTL freeze is not declared, since the engine's full pass has not completed.
