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

![The routed engine, run route-engine-5: the four shards (north), the band and the value store with its corridor](runs/kvc_engine_route3.png)

The design is in its first full pass, and the RTL is frozen (see the
specification, RTL freeze). The shard is routed to GDS and signed off (SIGNOFF
PASS, runs signoff-shard-1 at e5c0edd, signoff-shard-2 at f98afdb and
signoff-shard-3, part of `make signoff` at 64062d9). The engine is routed to
GDS from the frozen RTL (e96a565) on its frozen outline (run route-engine-5,
flow of 7421ca2, 0 routing violations), and its sign-off runs (signoff-engine-3
in `make signoff`, signoff-engine-4 with the stale pending rows removed) are
open: -95.8 ps setup at SS and -29.1 ps hold at FF, 114 slew misses at SS (the
worst on a constant net that one tie cell drives to 36 loads), 47 clock pins over
their slew limit at TT, and the size and one-word goals, so it is not signed
off (signoff-engine-4: SIGNOFF OPEN). IR drop (1.55%), DRC (0 markers), LVS and
port-register skew now pass. A
post-route repair stage exists as a trial (`make eco-route-kvc_engine`) and has
not run to its end (eco-engine-2 stopped in its incremental global route). The
floorplan now splits the one tie cell behind the worst slew, tried through the
clock tree only (tie-engine-1). The top's size and the one-word rate still miss their
targets.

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
| Top's own cells | about 18,000 (limit 36,000, size check 54,000) | 82,917 logic cells synthesized (open) | signoff-engine-3, e96a565 RTL |
| Shard setup WNS at SS, sign-off | 0 | +27.5 ps | signoff-shard-1, e5c0edd |
| Shard hold WNS, sign-off | 0 | +1.0 ps (shift mode, FF) | signoff-shard-1, e5c0edd |
| Shard IR drop | 1% a rail | 0.50% VDD, 0.59% VSS | signoff-shard-1, e5c0edd |
| Shard power (TT, workload) | none stated | 17.5 mW | signoff-shard-1, e5c0edd |
| Engine power (TT, workload) | none stated | 227.1 mW | signoff-engine-3 at 64062d9 on route-engine-5 (e96a565 RTL, 7421ca2 flow) |
| Engine placed setup WNS at SS | no worse than -47 ps | +2.4 ps (ideal clocks, shards as routed views) | place-engine-11, e96a565 RTL, 7421ca2 flow |
| Engine setup WNS at SS, routed and extracted | 0 at sign-off | -95.8 ps, TNS -13,345.5 ps, hold -29.1 ps at FF (open; no post-route repair) | route-engine-5, e96a565 RTL, 7421ca2 flow; the same in signoff-engine-3 |
| Engine after the clock tree | 0 at sign-off | +10.0 ps, hold +9.4 ps | cts-engine-10, e96a565 RTL, 7421ca2 flow |
| Engine routing | no violation | 0 routing and 0 antenna violations after detailed route | route-engine-5, e96a565 RTL, 7421ca2 flow |
| Engine IR drop | 2% a rail | 1.48% VDD, 1.55% VSS (3.24% VSS on route-engine-4, 3.79% VDD on route-engine-3) | signoff-engine-3 at 64062d9 on route-engine-5 (grid of fb01f37) |
| Engine clocks | port registers within 47.15 ps of the mean, clock pins at most 60 ps of slew at TT | port skew 41.9 ps at SS (passes), 122.6 ps slew on 47 of 26,111 pins (open) | signoff-engine-3 at 64062d9 on route-engine-5 |
| Engine slew | 0.32 ns at SS, now on every pin (SDC) | 114 pins over, worst 3.27 ns on the constant net of disp_data[503], then 0.485 ns (open) | signoff-engine-3 at 64062d9 on route-engine-5 |
| Engine DRC and LVS | no marker, every pin on its net | 0 markers (22 of V7.M7.EN.1 on route-engine-4); LVS passes | signoff-engine-3 at 64062d9 on route-engine-5 |
| Flat timing, func mode | 0 | setup -95.8 ps at SS, hold -39.5 ps at FF (open; -273.1 ps on route-engine-4); shift mode passes | scripts/flat_timing.tcl in `make signoff` at 64062d9, on route-engine-5 and route-shard-1 |
| Shard utilization | 52% | 54.1% at placement (check tolerance 3 points) | place-shard-2, b035f89; CI at 1fa2354 |
| SLVT share | at most 25% a level | shard 1.5%, engine 1.4% | route-shard-1, e5c0edd; route-engine-5, e96a565 RTL, 7421ca2 flow |
| Scan chains | at most 2,500 flops | shard 1,090 to 1,107, top 2,149 to 2,165, ring 211 | route-shard-1, e5c0edd; route-engine-5, e96a565 RTL, 7421ca2 flow |
| Shard outline, frozen | 52% utilization | 100.224 x 110.16 um, 11,040.7 um2 (53.7% on the placed cells; 112.59 um would give 52.0%) | route-shard-1, e5c0edd |
| Engine outline, frozen | aspect at most 1.5 | 440.208 x 380.16 um (1.16), 167,349.5 um2 | route-engine-3 (1fa2354 RTL, 852969d flow), route-engine-4 (e96a565 RTL, 73f452f flow) and route-engine-5 (e96a565 RTL, 7421ca2 flow) |
| All levels, cells and SRAMs | at most 196,000 standard cells (the sum of the levels' limits), 24 SRAMs | 217,147 cells (open), 24 SRAMs | checks-engine-5 (scripts/check_levels.tcl in `make signoff` at 64062d9) on route-engine-5 and route-shard-1 |

The runs and their records are in runs/. Figures of bench-5 come from
`signoff run signoff/kvc_engine.toml --only lock,design,bench,coverage` and
`--only mutants` on e96a565, and the shard's mutant count from `signoff run
signoff/kvc_shard.toml --only mutants` on bc6613b (bench-4). The shard's runs
are on the flow of e5c0edd with the shard RTL unchanged since 0097731. The
engine's route-engine-5 is on the RTL of e96a565 and the flow of 7421ca2, built
with make stage by stage (`make -o` on every shard stage, whose inputs changed
since route-shard-1 in date and in the refactor of 40cad46 only, which gave the
same shard; the shard's synthesis, run again by mistake, gave the same netlist
byte for byte). `make -j3 signoff KEEP=...` (64062d9; KEEP names the same shard
files) then ran the whole `signoff run` at the shard (signoff-shard-3, PASS)
and at the engine (signoff-engine-3), and every own check; it failed, as it
should, on the engine's verdict, on the all-level cell count and on flat
timing. signoff-engine-4 is the engine's whole run again with `--record`, after
the pending rows of ir and drc, under which nothing failed any more, were
removed. No run has yet built both levels from a clean checkout in one go.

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

- The engine is not signed off. Its routed database (route-engine-5) reads
  -95.8 ps setup at SS after extraction (TNS -13,345.5 ps) and -29.1 ps hold at
  FF, against -5.2 ps and -6.1 ps at global route. The worst setup path runs
  from the scheduler's write bank select (149 loads) into the ECC encoder of
  the store's write data, with 67 ps of clock skew against it; the worst hold
  paths run from the shards' result outputs into the channel 0 receive
  entries. The clock groups' mean arrivals at SS spread from 524.0 to 583.7 ps
  on the routed database, where the tree had balanced them on estimated wires
  (runs/engine_route3.rst). Every failing item stands in signoff/pending.
- The slew check now covers every pin (the engine's SDC sets 320 ps), which
  showed that the nets into the shards were held by nothing before (up to
  3.28 ns on route-engine-4). On route-engine-5, 114 pins remain over at SS: the
  worst is a constant net that one tie cell drives to 36 loads across the die,
  then ring outputs and logic pins up to 0.485 ns. The engine's floorplan now
  gives each load a tie cell of its own (repair_tie_fanout), tried through the
  clock tree only (runs/engine_route3.rst), not routed. The shard keeps its one
  tie cell of each kind, which passes its slew check.
- The post-route repair stage (`make eco-route-kvc_engine`, flow/route_eco.tcl)
  is a trial, now with a clock balance on the extracted wires
  (balance_routed_clocks). It has not run to its end on any database: on
  route-engine-3 its detailed route was stopped for memory, and on
  route-engine-5 see runs/engine_route3.rst.
- Flat timing (route-engine-5 with route-shard-1) fails in func mode: setup
  -95.8 ps at SS, the engine's own worst path; hold -2.1 ps at SS and -39.5 ps
  at FF. Shift mode passes (hold +0.5 ps at FF). The 914 ps stage of
  route-engine-4 was the unlimited slew at the shards' pins. The flat clock
  report's skew over all register clock pins mixes clk and clk_ring registers,
  so that figure (455.4 ps at SS) says little.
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
