Tinkerbird-KVC integration notes
================================

The engine (``kvc_engine``) is a hard block of 440.208 x 380.16 um, placed
once for each 400 GbE port. It holds four hardened shards (``kvc_shard``) and
sixteen value store SRAMs, and the shards hold two bucket SRAMs each. Its
requests and responses enter and leave on the south edge, and the register
ring on the north edge. It routes signals on M1 to M7 and carries its own
supply mesh on M8 and M9, which the chip feeds from its bumps. Every third M7
track over the block is left to the chip's packet-buffer bus.

The ports and their behaviour are given in the Tinkerbird-KVC interface
description, and the floorplan and clocking in the specification.

Outline
-------

The outlines were fixed at RTL freeze, and the sign-off limits of both levels
hold them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Outline (um)
     - Grid
   * - ``kvc_engine``
     - 440.208 x 380.16, aspect 1.16
     - 8,152 sites by 1,408 rows
   * - ``kvc_shard``
     - 100.224 x 112.59
     - 1,856 sites by 417 rows

The engine is laid out for placement in R0. Its shards stand in a row along the
north edge and the value store fills the south part. The shards and SRAMs are
placed inside the engine, so the chip places the engine alone.

Pins
----

Signal pins sit on the south and north edges only, on the vertical layers M3
and M5. Pin shapes are 0.018 x 0.037 um on M3 and 0.024 x 0.084 um on M5. The
positions below are the regions that the floorplan gives each group, measured
from the engine's origin. The exact shapes are in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 36 12 22 30

   * - Ports
     - Edge
     - x (um)
     - Notes
   * - ``req_valid``, ``req_ready``, ``req_data[511:0]``
     - south
     - 192.104 to 218.104
     - west of the corridor's middle
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - south
     - 218.104 to 222.104
     - middle of the corridor
   * - ``resp_valid``, ``resp_ready``, ``resp_data[383:0]``
     - south
     - 222.104 to 248.104
     - east of the corridor's middle
   * - ``clk_ring``, ``rst_ring_n``, ``ring_*``, ``scan_in[36]``,
       ``scan_out[36]``
     - north
     - 215.136 to 225.072
     - over the channel between shards S1 and S2

These regions were compared with the 1,078 signal pins of the routed engine
database of the closure flow, and every pin centre lies inside its region. The
ECO keeps the pins, and its sign-off holds their shapes and order to the frozen
database.

Scan chains 0 to 35 run on ``clk`` and enter and leave on the south edge
(chains 0 to 23 pass through the shards). Chain 36 runs on ``clk_ring`` and
uses the north edge. No chain holds more than 2,500 flops. ``scan_en`` must be
held at 0 in functional mode.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - Period or minimum length
     - Notes
   * - ``clk``
     - 0.943 ns (1.06 GHz) in ``func``, 10 ns in ``shift``
     - south edge
   * - ``clk_ring``
     - 10 ns in both modes
     - north edge, asynchronous to ``clk``
   * - ``rst_n``
     - 16 ``clk`` cycles
     - active low, asynchronous at the pin
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - active low, asynchronous at the pin

The uncertainty is 30 ps for setup and 8 ps for hold in both modes. Each reset
passes a two-flop synchronizer in its own domain, so the chip may assert and
release the two resets in any order. The minimum lengths are derived in the
specification, section Reset. Note that the clocks must run while a reset is
held, because every flop takes its reset synchronously. ``clk_ring`` may stop
outside a ring reset. The core keeps serving, and the ring resumes with its
clock.

Port budgets
------------

Every input goes straight to a register and every output comes from one, and
no path runs from an input to an output within a cycle. The budgets give the
part of the cycle that the chip may use outside the engine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``req_valid``, ``req_data``, ``resp_ready``
     - 400 ps
     -
     - ``clk``
   * - ``req_ready``, ``resp_valid``, ``resp_data``
     -
     - 450 ps
     - ``clk``
   * - ``ring_*``
     - 4.0 ns
     - 4.0 ns
     - ``clk_ring``
   * - ``scan_*`` in ``shift`` mode
     - 4.0 ns
     - 4.0 ns
     - ``clk`` (chain 36 on ``clk_ring``)

The delays count from the mean clock arrival at the engine's port registers.
The budgets assume that ``BUFx4_ASAP7_75t_R`` drives every input and that
every output sees 10 fF.
The clock and reset pins are under no budget. In ``shift`` mode the data ports
keep their functional budgets, and in ``func`` mode the scan ports get those of
the request and response ports.

Routing
-------

The engine uses M1 to M7 for signals, and the shards use M1 to M6. The chip
owns every third M7 track over the engine. The engine's M7 tracks lie at
x = 0.016 + 0.064 *k* um from its origin, and those with *k* a multiple of 3
(x = 0.016 + 0.192 *n* um) are blocked for the engine's signal and supply
shapes alike. The chip must therefore place the engine with these tracks on its
own bus grid.

The LEF abstract blocks M1 to M9 over the whole outline, except that the M7
obstruction is cut into strips that leave each reserved track free, with the
layer's spacing (0.032 um) on both sides. The cut was tried on the engine's
floorplan database, where it gave 2,292 strips.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the engine's mesh, 1.6 um wide and
running north to south over the core, 22 for each rail at a pitch of 20 um. The
mesh assumes the chip's bump pattern below, and the IR-drop sign-off feeds it
there (``signoff/kvc_engine_bumps.toml``, written by ``make bumps`` from the
engine's grid).

- Each rail has a bump every 50 um in both directions, and the two rails are
  staggered by half a pitch. VDD bumps are centred at (25 + 50 *i*, 25 + 50
  *j*) um and VSS bumps at (50 + 50 *i*, 50 + 50 *j*) um from the engine's
  origin.
- Each bump is a 16 um pad. Every M9 strap of its rail under the pad is fed at
  points 4 um apart along the pad.

The static IR-drop limit of 3% per rail is divided between the levels, because
their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Limit
     - Macro power counted
   * - ``kvc_shard``
     - 1%
     - 3 mW for each bucket macro
   * - ``kvc_engine``
     - 2%
     - 4 mW for each value macro

The drop is measured from the bump feed points inward. Any drop ahead of the
bumps belongs to the chip.

Timing views
------------

The Liberty views are written one corner a session from each level's final
database and extracted parasitics, with the functional SDC less its driving
cell. The engine's view reads the shards through their own views.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Corner
     - Supply
     - Temperature
     - Role
   * - SS
     - 0.63 V
     - 100 C
     - slow
   * - TT
     - 0.70 V
     - 25 C
     - typical
   * - FF
     - 0.77 V
     - 0 C
     - fast

The standard cells take the kit's Liberty at each corner. The SRAMs
(``fakeram_256x128`` and ``fakeram7_2048x39``) have a typical view only, which
serves every corner with a derate of 10% each way, so every figure of a path
through an SRAM is an estimate. The parasitics carry the late kit update's
wire capacitance. ASAP7's extraction rules hold one model for all corners, so
the SPEF of each corner is the same extraction.

Hand-off
--------

``make handoff`` writes the views of both levels into build/handoff/ from the
ECO databases (build/kvc_shard_eco and build/kvc_engine_eco). It builds the
ECOs first where they are out of date. Nothing in build/handoff/ is committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``kvc_engine.gds``, ``kvc_shard.gds``
     - layout, the engine's with the shard's merged in
   * - ``kvc_engine.lef``, ``kvc_shard.lef``
     - abstracts
   * - ``kvc_engine_CORNER.lib``, ``kvc_shard_CORNER.lib``
     - timing views for SS, TT and FF
   * - ``kvc_engine.v``, ``kvc_shard.v``
     - final netlists, without filler and tap cells
   * - ``kvc_engine_CORNER.spef``, ``kvc_shard_CORNER.spef``
     - parasitics for SS, TT and FF
   * - ``kvc_engine_func.sdc``, ``kvc_engine_shift.sdc``, and the shard's
     - constraints of each mode

Note the following when these files are read at the chip.

- The SRAMs have no layout in the kit, so they are empty cells in the GDS.
- The engine's netlist instantiates ``kvc_shard`` four times (``u_shard0`` to
  ``u_shard3``), and its SPEF covers the engine's own nets. A flat analysis
  reads the shard's netlist too, and the shard's SPEF once for each instance.
- The SDCs source the sign-off installation's ``sdc.tcl`` for
  ``at_mean_arrival``, which sets the port delays against the mean clock
  arrival at the port registers.

Open items
----------

The design is not signed off yet. The README's targets table gives the
measured figures, and signoff/pending lists every open item with its figure.

``make handoff`` has built every file of the table above once (eco-kit-engine-1),
but the engine's files do not describe a usable block yet:

- They come from the late kit update's ECO on route-engine-6, the best routed
  engine, whose RTL (127f69b) is older than the repository's. make rebuilds the
  engine from the RTL of the repository instead.
- The ECO's detailed route left 114 violations, shorts on M6 where 19 of the
  dispatch nets pass through shards 1 and 2 just north of their south edges.
  The layout therefore fails the sign-off's routing and LVS checks (its GDS
  passes DRC), and the timing views carry the broken nets' parasitics (setup
  -3.2 ns at SS on those nets).

The shard's files of that build came from its ECO database of route-shard-2,
which had an earlier minimum output delay of +15 ps, and must not be used. The
shard's ECO database now comes from route-shard-4 and signs off under -15 ps
(SIGNOFF PASS kvc_shard_eco, signoff-shard-eco-3). ``make handoff`` has not
run on it, because it builds the engine's ECO as well.
