# Tinkerbird-KVC

Tinkerbird-KVC is the key-value cache engine of a cache-server offload chip, one
engine for each 400 GbE port. It takes GET and SET requests on a 512-bit
valid/ready bus, hashes each 16-byte key (CRC-32C) to one of four hardened shard
partitions, keeps the records in a log-structured value store of sixteen SRAMs
with SEC-DED, cleans that log with a compactor that runs alongside the traffic,
and answers on a 384-bit response bus. A register ring on its own 100 MHz clock
sets thresholds and reads counters. The target is ASAP7 at 1.06 GHz (0.943 ns at
SS, 0.63 V, 100 C), about 98,000 cells and 24 SRAMs.

![The engine after detailed placement, run place-engine-5: four shards along the north edge, the band of top logic, the two value banks and the corridor](runs/kvc_engine_place.png)

The design is at the trial-netlist stage: the RTL is complete at full size and
passes its testbench, and both levels are synthesized and placed within their
timing bound. The top's size and the one-word rate still miss their targets.
The engine is not routed yet, and nothing is signed off.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GET hit latency | at most 14 cycles | 14 | bench, run workload, fb3a162 |
| One-word rate, compactor running | 1.0 request a cycle | 0.9923 (open) | bench, run workload, fb3a162 |
| Two-word rate, compactor running | 0.5 request a cycle | 0.5 | bench, run two_word, fb3a162 |
| SET-only rate (characteristic) | stated, no bound | 0.647 | bench, run set_only, fb3a162 |
| Hot key, one request a cycle | 1.0 | 1.0 | bench, run buckets, fb3a162 |
| Shard cells | about 20,000 | 20,811 synthesized, 21,856 placed | place-shard-2, flow of b035f89 |
| Top's own cells | about 18,000 (limit 36,000, size check 54,000) | 81,919 logic cells synthesized (open) | place-engine-5, fb3a162 |
| Shard placed setup WNS at SS | no worse than -47 ps | +4.3 ps | place-shard-2, flow of b035f89 |
| Engine placed setup WNS at SS | no worse than -47 ps | +1.1 ps (estimate, ideal clocks, shards as abstracts) | place-engine-5, fb3a162 |
| Shard utilization | 52% | 54.1% (check tolerance 3 points) | place-shard-2, flow of b035f89 |
| SLVT share | at most 25% a level | shard 0.0%, engine 0.3% | place-shard-2, place-engine-5 |
| Shard outline | about 100 x 120 um | 100.224 x 110.16 um | place-shard-1, 6aebba2 |
| Engine outline | about 440 x 340 um, aspect at most 1.5 | 440.208 x 340.2 um (1.29) | place-engine-5, fb3a162 |

The runs and their records are in runs/. Figures of the bench come from
`signoff run signoff/kvc_engine.toml --only design,bench` on the commit named.

## Using the repository

The test command is

    make ci

which runs, through the project's sign-off command `signoff`, the lock, design
and bench checks at both levels, the mutant check at both levels, the shard's
flow through placement with its constraint checks, `signoff run --early` at both
levels, and the project's own floorplan and scan check. `.ci/run` calls it on a
clean checkout.

Other targets: `make shard` and `make engine` (synthesis, floorplan, scan flop
substitution and placement, a database saved after each stage under
build/NAME/), `make build/kvc_shard/views/kvc_shard.lef` (the shard's abstract
and one Liberty view a corner), `make check-floorplan`, `make early`, and
`make model`, which runs the two Murphi protocol models (outside CI; needs the
Debian package rumur).

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The
Icarus four-state reset check (scripts/xcheck.sh) needs Icarus Verilog 13.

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

- The top's own logic is 81,919 cells against a size limit of 54,000 (signoff/pending).
- The one-word rate is 0.9923 against 1.0 (signoff/pending).
- The mutant check cannot run at the top: the bench passes on the RTL as
  Verilator reads it but fails in kvc_ring as Yosys reads it (tb/pending).
  At the shard the mutant check catches 29 of 30 and 20 of 20 in control
  logic; the survivor (a clock-gate enable stuck at 1 on the fix-up port
  register) changes no port in any cycle, as argued in the commit that added
  the last cases.
- The Icarus four-state check (scripts/xcheck.sh) cannot read the engine RTL in
  Icarus 13 (unpacked array parameters, assignment patterns); it is not in CI.
- Clock trees, routing, GDS, scan stitching, the power grid and a whole
  sign-off run are the next stage and have not been run.
