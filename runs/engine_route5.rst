Third closure pass: shard repair, one-word rate, routed clock and router memory
=============================================================================

The runs of this record start from the RTL of bac613b (the SET pick's selects
held per 32 bits, the response queue of 8 entries and the allocator's checks
from the first reset) and the flow of the commits up to 7d782b4. The shard is
route-shard-2 (417 rows) with its post-route repair. Probes on route-engine-6's
databases came first and decided the engine's flow changes.

RTL
---

- The shard's netlist simulation runs the engine's testbench with the shard's
  netlist and the rest of the engine as RTL, from random start states. The
  allocator's assertions fired at time 0, because the synchronized reset can
  read high before any reset has acted. They now start at the first reset, by
  a flag that only simulation has (``ifndef SYNTHESIS``; read_slang defines
  SYNTHESIS, and synthesis ignored the assertions before), so the synthesized
  netlist does not change. The shard's gatesim went from 0 of 22 to 22 of 22 on
  route-shard-2's netlists.
- The response queue has 8 entries, 10 places with the skid and response
  registers (6 and 8 before). The workload run reads a one-word rate of 1.0
  (0.9999 before). Bench 15 of 15, coverage 3 of 3, mutants 29 of 30 and 20 of
  20 (survivor 28 as before). The engine synthesizes to 89,858 cells (87,068 at
  127f69b, without 7db3fdd and the two entries).

Routed clock against the tree's estimate (route-engine-6)
----------------------------------------------------------

route-engine-6's databases after the tree, after global route and after
extraction were read at SS and TT with the flow's own stage setup. Mean clock
latency by group:

.. list-table::
   :header-rows: 1

   * - Groups
     - Tree estimate (ps)
     - Global route (ps)
     - Extracted (ps)
   * - channel 0 receive entries (6)
     - 480.7
     - 548.7
     - 568.1
   * - the other 78 groups on clk
     - 485.0
     - 510.2
     - 507.7
   * - clk_ring gates
     - 313.6
     - 324.4
     - 294.7

- Channel 0's 3,024 entry flops span 195 um in x (channels 1 to 3, 75 to 96
  um), but their subtrees have the shape of the others, so the branch nets of
  channel 0's entries are routed 256 to 287 um long against a Steiner length of
  about 175 um. Per sink, those branches add 39.9 ps of wire and 22.3 ps of cell
  delay (the leaf buffers' inputs see 157 to 224 ps of slew at TT). Global route
  already shows 68 of the 87 ps.
- Every group also gains about 23 ps on the port net and upper branches.
- The tree stage itself ended at 440.4 to 516.4 ps on its own estimate, not at
  472.3: the macro and shard clock pins are hung on the tree after the balance.
- Leaf nets are routed on M2 and M3 (91%), at 1.6 times the M5 resistance that
  the tree's estimate takes; the installed router applies the clock layer range
  to non-leaf clock nets only. Branch nets stay on M4 to M7 (97%).
- Clock pin slew: 264 flop pins over 60 ps at TT, and 181 buffer and 8 gate
  inputs as well. The tree's own estimate already had 103 flop pins over. The
  causes are leaf length on M2 and M3 (the ring counters' flops hang on level-2
  nets of 68 to 153 um) and the long entry branches of channel 0.

The setup loss from global route to extraction is mostly data nets. On 439
failing endpoints the data path is 65.2 ps later on average, and the clocks
move less than 6 ps. Extracted capacitance per routed um over the 33,709 signal
nets longer than 5 um, against the platform's layer RC (scale of the least
squares fit):

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - all
   * - fitted fF/um
     - 0.206
     - 0.164
     - 0.227
     - 0.191
     - 0.200
     - 0.166
     -
   * - against the layer RC
     - 1.12
     - 1.06
     - 1.20
     - 1.11
     - 1.13
     - 1.13
     - 1.12

Two flow changes follow: the engine's estimates take that scale
(``wire_cap_scale``), and its global-route stage balances the clock groups
again on the routes' wires ahead of the repair (``route_clock_balance``).
Splitting channel 0's long entry branches and hanging the macro clocks before
the tree's balance were not tried.

Router memory (item 11)
-----------------------

The detailed route of route-engine-6's 5_1_grt was run again in short trials
(``detailed_route -droute_end_iter 1``, memory sampled every 3 s, each stopped
at 11.5 GB). The memory grows inside the first iteration, by about 10.6 GB with
each batch of routing clips, from 5.3 GB at its start (database, Liberty, pin
access, guides, track assignment) to the peak of 37.1 GB.

.. list-table::
   :header-rows: 1

   * - Variant (threads)
     - At the start of routing (GB)
     - Growth over the first batch (GB)
   * - flow log (12)
     - 5.3
     - +10.6
   * - ECO reroute log (8)
     - 5.4
     - +10.5
   * - power grid removed (2)
     - 2.6
     - +5.3
   * - V1 arrays of the rails removed (2)
     - 3.6
     - +6.1
   * - V1 arrays of the rails removed (4)
     - 3.9
     - +6.3

- The V1 arrays between the M1 and M2 rails hold 5,042,328 cuts at the via
  rule's 36 nm pitch, 80% of the grid's cuts, and take about 4.4 GB of each
  batch, so about 13 GB of the peak. The signal routing itself takes about 16
  GB.
- The thread count does not change the memory (8 and 12 threads peaked at 37.9
  and 37.1 GB), so fewer threads only make the run slower.
- The shard abstract is small (1,103 pins, 12 obstruction rectangles) and was
  not varied.
- A cut pitch on the rails' connection (``add_pdn_connect -layers {M1 M2}
  -cut_pitch 0.54``) would take about 15 times fewer cuts, for an estimated
  peak of about 25 GB. On the shard's floorplan (a trial build of the stage
  into a folder of its own) pdngen applied it: 49,595 V1 cuts in the same
  1,060 arrays, against 735,940. It changes the grid, so it waits for a routed
  run with IR drop, DRC and LVS checked, and it cannot enter the ECO.

Shard: post-route repair of route-shard-2
-----------------------------------------

The repair (``make eco-route-kvc_shard``, six threads) ran twice on route-shard-2's
routed database. Both times the extracted database read -9.1 ps of setup and
+8.9 ps of hold at the start, the balance put 31 delay buffers into 22 of the 23
clock groups (284.7 to 329.0 ps at SS), and every signal net was routed again
along the guides after the incremental global route. Both detailed routes ended
with 0 violations (about 35 minutes each, 12.9 GB peak).

.. list-table::
   :header-rows: 1

   * - Run
     - Margins (setup, hold, slew)
     - Edits
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew
   * - eco-shard-3
     - 10, 5, none
     - 3 cells resized, 58 hold buffers, 171 nets
     - +26.8
     - -2.2 (shift), -0.3 (func)
     - 5 pins up to 0.3246 ns
   * - eco-shard-4
     - 10, 10, 10%
     - 1 buffer, 3 cells resized, 217 hold buffers, 486 nets
     - +15.0
     - +0.3
     - none over

The figures are signoff's (signoff-shard-5 and signoff-shard-6). After
eco-shard-4's detailed route, the make call for its final stage started the
repair and its detailed route a second time, although no input had changed
(``make -o`` on a stage file does not stop make from rebuilding that file's
own prerequisites). That run was stopped, and the final stage ran by hand on
the first detailed route's database. Routing every
net again moved hold by 7 ps and more against the repair's estimate, so the
10 ps of hold margin left only +0.3 ps, and no margin for flat timing. The
shard's hold margin that flat timing asks for (item 5) is therefore not kept.

Signed-off shard
----------------

signoff-shard-7 (``signoff run signoff/kvc_shard.toml -j 4``, working tree of
5543b8e) on route-shard-2 with eco-shard-4::

    SIGNOFF PASS kvc_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +15.0 ps at SS, hold +0.3 ps at FF in both modes, 17.8 mW at TT in the
workload, IR drop 0.51%, clock pin slew 51.2 ps at TT, mutants 28 of 30 and 20
of 20. The record was written by signoff-shard-6 on the same database. The own
checks on it pass: scan shift through the six chains, the level check (28,222
cells, SLVT 1.8%, two bucket macros) and the four-state check.

The shard's mutant 18 (``stage_may_write`` stuck at 1 in ``stage_allocates``)
survived because the bench's ``RESPONSE_PLACES`` still held the response stage's
8 places of before bac613b, so the buckets run's check beside a full write
buffer never set up its case. With 10 (fc2b71e) the run fails on the planted
mutant and passes on the RTL, and a mutant run on a copy of that tree caught 49
of 50. signoff-shard-7 ran before that commit. The constant is still not checked
against the RTL.

Late kit update on the shard (eco-kit-shard-1)
----------------------------------------------

``make eco-kvc_shard`` on the signed-off database (six threads): the kit
update's extraction read -5.9 ps of setup and +0.9 ps of hold, no instance was
banned, the balance put 13 delay buffers into 13 groups, repair resized 7 cells
and added 54 hold buffers, and 151 nets changed. Every signal net was routed
again (violations per pass 9655, 1784, 1493, 335, ... 0, 56 minutes beside
the engine's global route, 13.0 GB peak).

signoff-shard-eco-1 (``signoff run signoff/kvc_shard_eco.toml -j 4``): 29
passed, failed only on the record, which had no row yet. Setup +17.0 ps and
hold +4.0 ps under the updated wires, 18.0 mW, IR drop 0.53%, clock pin slew
54.2 ps, frozen outline, pins, ports and logic, mutants 29 of 30 and 20 of 20.
The macros stay in their frozen places (scripts/check_frozen_macros.tcl) and
no banned cell is left (scripts/count_banned.py, 28,293 instances).
signoff-shard-eco-2, the same with ``--record``::

    SIGNOFF PASS kvc_shard_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. figure:: kvc_shard_route2.png

   The signed-off shard (route-shard-2 with eco-shard-4), drawn with its signal
   routing: the two bucket macros against the north edge and the logic around
   and below them.

Engine: route-engine-7
----------------------

Synthesis of bac613b gave 89,858 cells (27,167 flops). Floorplan, placement
(+9.3 ps, 95,704 cells) and the tree ran through make with eight threads, with
route-shard-2's views from before its repair. The tree stage balanced 86 groups
at 537.0 ps (472.3 on route-engine-6) with 568 and 52 delay buffers, and its
hold repair took 3,579 endpoints with 4,211 buffers (1,243 before); it ended at
-13.1 ps of setup and +8.3 ps of hold. The project's clock report on that
database (SS, placement estimate) puts the means of the clk groups between
481.8 ps (the bank 1 forward gate) and 557.2 ps (the ungated flops), most of
them from 522 to 550 ps, so the whole tree came out later rather than one
group; why was not looked into.

The global route ran three times:

- The first stopped in the clock balance: insert_buffer with the routes'
  parasitics divided by zero in the placer's grid, which the session had not
  set up. A trial on the shard's tree stage then showed that a detailed
  placement ahead of the incremental route sets it up (7d782b4).
- The second (grt-engine-7a) balanced the groups on the routes' wires, with the
  scaled capacitance. They stood at 524.5 to 686.0 ps at SS, and 394 delay
  buffers padded 86 groups up to the latest. Setup repair went from -182.5 to
  -67.7 ps (two clock-gate enables of the compactor's copy buffer left), and
  hold repair then found 7,290 endpoints, worst -153.6 ps at FF into the
  channel 0 receive entries. The channel 0 groups are late mostly by wire,
  which scales less with the corner than the delay buffers that padded the
  others, so a balance at SS opens the skew at FF. The stage was stopped and
  the balance was taken out of the flow again (it stands in 7d782b4).
- The third ran with the scaled capacitance alone. Setup repair went from
  -231.2 to -49.0 ps (210 endpoints, the same clock-gate enables worst), and
  hold repair started on 6,816 endpoints, worst -106.4 ps at FF into the
  channel 0 receive entries. It had not ended after 100 minutes on one thread
  and was stopped, so route-engine-7 has no routed database.

The hold endpoints come from the same cause as the routed drift: with the
scaled capacitance, the channel 0 receive entries' wire-dominated subtrees are
later still against the shards' outputs at FF. The next engine run needs those
subtrees changed at the tree or in placement before its global route.

Flat timing with the signed-off shard
-------------------------------------

``make flat-timing`` on route-engine-6's final netlist and SPEF with the
signed-off shard's::

    FAIL  kvc_engine func SS setup worst slack   -108.3 ps
    ok    kvc_engine func SS hold  worst slack      6.5 ps
    FAIL  kvc_engine func FF hold  worst slack    -22.7 ps
    ok    kvc_engine shift FF hold  worst slack      0.0 ps

The ten worst hold paths at FF end at the engine's channel 0 receive entries,
behind the shards' outputs (-28.2 ps with the shard before its repair). The
shard's own paths are not among them, so the +0.3 ps of the shard alone was
not seen to drop in flat timing, although only the ten worst paths were listed.

Engine level check
------------------

``signoff run signoff/kvc_engine.toml --only levels`` (working tree of f76fdd4)
with the signed-off shard's run in build/signoff/kvc_shard now passes the
level item, so its pending row is gone. The engine's other checks were not run
again in this pass; its open items are still those of signoff-engine-5.
