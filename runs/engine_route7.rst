Fifth closure pass: clock routes ahead of the other nets
========================================================

The runs of this record start from the RTL of bac613b (the repository's RTL),
the signed-off shard's views (route-shard-2 with eco-shard-4) and the flow of
dcb9a70, built into a folder of their own (``FLOW_OUT=build/kvc_engine_r9``).
They look once more at the clock groups that come out late at global route,
this time at the band's congestion itself, and at the two faults of the
engine's kit-update ECO that signoff-engine-eco-1 left undiagnosed. The
probes' scripts are not in the repository. The clock-first route that
followed from them is in the flow (``route_clock_first``, flow/route_apart.tcl).

Where the band is full (probe-band-1)
-------------------------------------

The guides of route-engine-6's global route were read back per gcell (0.57
um) and layer, and set against the layer's nominal tracks in a gcell. Across
the width of the shard row, averaged in x:

.. list-table::
   :header-rows: 1

   * - Rows (y, um)
     - M2
     - M4
     - M6
     - M5
     - M7
   * - 244 to 262, under the shards
     - 0.47 to 0.60
     - 0.53 to 0.65
     - 0.49 to 0.59
     - 0.25 to 0.38
     - 0.03 to 0.11
   * - 200 to 243
     - 0.34 to 0.53
     - 0.27 to 0.55
     - 0.31 to 0.59
     - 0.08 to 0.36
     - 0.02 to 0.10
   * - 170 to 200
     - 0.26 to 0.43
     - 0.13 to 0.31
     - 0.01 to 0.30
     - 0.05 to 0.10
     - 0.01 to 0.02

The M6 figures leave out the gcell rows under the supply straps, which read
0.03 to 0.27 in the upper two bands. The top rows of the band come within
about 0.15 of the capacity that the router is given (0.8 of the tracks, less
the straps on M6) on M2, M4 and M6, and the dispatch nets alone take 0.19 to
0.45 of the tracks of M4 and M6 there. The vertical layers are at most half
used, and M7 is almost empty. The clock nets are restricted to M4 to M7, so
every horizontal run of a clock net in the band competes on M4 and M6, the two
fullest layers there.

The engine ECO's two open faults
--------------------------------

The 114 violations of eco-kit-engine-1's detailed route sit inside shards 1
and 2. Its global route had already put them there. Guides that lie more than
1 um inside a shard's outline, by shard and layer:

.. list-table::
   :header-rows: 1

   * - Global route
     - Shard 1 (M2, M3, M4, M5, M6)
     - Shard 2 (M2, M3, M4, M5, M6)
   * - route-engine-6, full route
     - 20, 21, 4, 2, 0
     - 8, 9, 5, 3, 2
   * - eco-kit-engine-1, after the repair
     - 262, 151, 73, 42, 15
     - 222, 144, 44, 21, 5

route-engine-6's are gcells on the outline's edge (the ring nets in the
channel between shards 1 and 2). The ECO's incremental route ended with
congestion (GRT-0115), and the nets that it could not fit under the shards
took the blocked gcells over them: ``net29675`` and ``net29676``, the two nets
with most violations, have M2 to M5 guides through shard 1 at y = 268 to 277
um. The detailed router follows its guides, and so ends with shorts there.
The shard's abstract leaves its outline's outer 1 um open on the west, east
and north sides (the obstruction on M1 to M6 covers 1.08 to 99.209 um by 0 to
111.533 um of the 100.224 by 112.59 um outline), which the routes may use, but
the violations are well inside the obstruction.

The ECO's hold miss of -88.7 ps at every corner is one clock net. The
capture clock of ``u_store.read_issued[1]`` reaches it through
``clknet_2_3_0_clk_regs``, which the ECO's balance gave two more delay
buffers and the incremental route then took down to y = 113.9 um, into the
value store, and back (about 200 um of wire for pins 76 um apart in half
perimeter)::

    1   1.2159    0.0107    0.0985    0.3194 ^ clkbuf_2_3_1_clk_regs/Y (BUFx12f_ASAP7_75t_L)

98.5 ps for a stage that drives 1.2 fF at FF, and every scan input below that
buffer misses by about as much. Both faults therefore come from the same
place, a repair whose nets no longer fit the band.

A tool fault met on the way (region-adjust-1)
---------------------------------------------

``set_global_routing_region_adjustment`` over a region that holds gcells with
no capacity (a macro's) wraps their capacity round to 65,535. On the shard,
an adjustment of 0.5 on M4 over 10 to 90 um raised M4's resource from 222,407
to 4,026,242::

    [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65535

A capacity reduction in this flow must therefore stay off macros and
obstructions. The one below is made only where a clock net has its guides.

Clock routes on the current tree (clock-probe-7, clock-probe-8)
---------------------------------------------------------------

The repository's flow built a new tree stage (cts-engine-17, in the folder
named above): placement ended at +4.9 ps, and the tree at -14.1 ps of setup
and +2.6 ps of hold with 103 hold buffers, 86 groups balanced at 507.9 ps and
102,233 cells. The shards' clock pins arrive at 259.3 to 333.5 ps against
their target of 206.0 ps, as before.

A global route of every net on it, without repair (clock-probe-7), moved the
groups +3.4 to +110.1 ps against the tree's estimate (median +27.0). The
entries of channel 0 (spread 187 um in x) moved +94 to +110 ps and those of
channel 1 +58 to +81, and setup and hold before repair read -291.0 ps and
-98.2 ps. Routed alone (clock-probe-8), the 1,949 clock nets moved +2.1 to
+37.6 ps (median +23.0), as clock-probe-5 found on cts-engine-16.

The clock nets can be routed first by hand only in part. Within one session
the router keeps every net that it was given to route, so a second route
after the clock nets routes them again with the others (clock-probe-8's
second route, with the clock tracks taken out of the capacity, moved the
groups +7.6 to +134.5 ps). A router that holds only some nets stops on the
first change to a cell on a net that it does not hold (signal 11 in
``GlobalRouter::addDirtyNet``, seen in clock-probe-6 and again when the
repair swapped a flop's Vt in a trial on the shard). ``read_guides`` loads
guides but no routes that the parasitics can be estimated from::

    [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

The second route therefore runs in a session of its own (clock-probe-9). It
read the clock route's guides, took their tracks out of the capacity in the
32,134 gcells that they cross on M4 to M7 (the layer's adjustment plus one
track a wire, at most 0.8), and routed the 103,267 other nets in 449 s with
no overflow on any layer.

The flow's global-route stage (route_clock_first)
-------------------------------------------------

The stage now does the same for a block that sets ``route_clock_first`` (the
engine). Two sessions of flow/route_apart.tcl route the clock nets alone and
then the other nets round them, each writing its guides and parasitics. The
stage's own session routes nothing: it reads both routes' parasitics, with the
clock nets' taken from the clock route, repairs, places the fill, routes apart
once more on the repaired database, and joins both routes' guides for the
detailed route. A trial on the shard's tree stage ran the stage through (the
shard does not use it).

The engine's global-route stage with the clock routed first (grt-engine-9a)
---------------------------------------------------------------------------

The stage ran on cts-engine-17 with one repair (the flow of 2a196d2 without
``route_repair_passes``, 8 threads, 42 minutes)::

    [INFO FLW-0081] 1987 clock nets routed alone, groups +2.1 to +38.0 ps against the tree's estimate (ps at SS)
    [INFO FLW-0082] 33159 gcells reserved for 1987 clock nets, 103229 other nets to route
    [INFO FLW-0087] after the global route: worst setup slack -250.9 ps, hold -14.2 ps
    [INFO RSZ-0038] Inserted 922 buffers in 953 nets.
    [INFO RSZ-0051] Resized 702 instances: 130 up, 0 up match, 0 down, 572 VT
    [INFO RSZ-0032] Inserted 1161 hold buffers.
    5_1_grt: worst setup slack -155.9 ps

.. list-table:: Before repair, at SS (setup) and FF (hold)
   :header-rows: 1

   * - Global route of cts-engine-17
     - Clock groups against the tree's estimate (ps)
     - Setup (ps)
     - Hold (ps)
   * - every net together (clock-probe-7)
     - +3.4 to +110.1
     - -291.0
     - -98.2
   * - clock nets first (grt-engine-9a)
     - +2.1 to +38.0
     - -250.9
     - -14.2

The hold repair took 1,114 endpoints to +10.0 ps with 1,161 buffers, where
route-engine-7's global-route stage had 6,816 endpoints and was stopped
after 100 minutes of hold repair, and the whole repair took about five
minutes. The setup repair reached +8.0 ps on its own estimate, but the route
after it read -155.9 ps (hold -3.5 ps, 104,355 cells, SLVT 1.7%). The nets
that the repair changed were timed on placement estimates until that route,
so the repair did not see their routed wires. The worst path is the same one
before and after the repair, from a channel 0 value select into the
scheduler's second word, with 159 ps of clock skew against it::

                      619.1  619.1   clock network delay (propagated)
                73.8    0.0  619.1 ^ g_channel[0].u_receive.value_select[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                            1524.2   data arrival time
                      943.0  943.0   clock clk (rise edge)
                      460.4 1403.4   clock network delay (propagated)
                            1387.3 ^ u_scheduler.second_word[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -155.9   slack (VIOLATED)

Half of that skew is in the tree itself. On the tree stage's own estimate
the two flops are clocked at 593.5 and 514.7 ps (78.8 ps apart), and the
27,132 clock pins of the top with more than 300 ps of latency spread from
472.9 to 592.4 ps between their 1st and 99th percentiles. The balance brings
the early groups' means up to 507.9 ps, but each group keeps the spread
inside it, and some groups stand above the target (below).

Read by group on the same estimate (92 groups), the spread between a group's
earliest and latest flop has a median of 11.6 ps, and the widest are:

.. list-table::
   :header-rows: 1

   * - Group net
     - Flops
     - Extent (um)
     - Latency (ps)
   * - ``net28706``
     - 312
     - 138 by 132
     - 433.0 to 548.5
   * - ``clknet_3_6_0_clk_regs``
     - 329
     - 67 by 61
     - 517.2 to 567.8
   * - ``clknet_2_2_0_clk_regs``
     - 662
     - 90 by 225
     - 542.8 to 589.0
   * - ``net28910``
     - 472
     - 119 by 187
     - 481.4 to 523.4
   * - channel 0 entry 3
     - 505
     - 187 by 35
     - 506.7 to 546.9
   * - ``clknet_3_7_0_clk_regs``
     - 239
     - 144 by 48
     - 573.7 to 612.1

Several groups of the registers' tree stand wholly above the balance's target
(507.9 ps). Why they do, and which groups the worst path's two flops belong
to, was not read.

Two repairs (grt-engine-9b)
---------------------------

The stage ran again from cts-engine-17 with two repairs, each followed by its
routes (flow of 2a196d2, ``route_repair_passes 2``, 8 threads, 60 minutes).
The first pass repeats grt-engine-9a exactly::

    [INFO FLW-0087] after repair 1 and its route: worst setup slack -155.9 ps, hold -3.5 ps
    [INFO RSZ-0038] Inserted 437 buffers in 506 nets.
    [INFO RSZ-0051] Resized 406 instances: 69 up, 0 up match, 0 down, 337 VT
    [INFO RSZ-0032] Inserted 54 hold buffers.
    [INFO FLW-0081] 1987 clock nets routed alone, groups +2.1 to +38.3 ps against the tree's estimate (ps at SS)
    [INFO FLW-0087] after repair 2 and its route: worst setup slack -204.5 ps, hold 1.2 ps

.. list-table::
   :header-rows: 1

   * - After
     - Setup on the repair's estimate (ps)
     - Setup after the routes (ps)
     - Hold after the routes (ps)
   * - repair 1
     - +8.0
     - -155.9
     - -3.5
   * - repair 2
     - -6.0
     - -204.5
     - +1.2

The second repair took the 241 failing endpoints to -6.0 ps on its estimate
(the compactor's copy-buffer gate enable), and the routes after it read
-204.5 ps (TNS -6,913.6 ps, 104,879 cells, SLVT 1.9%). The worst path is again
a channel 0 value select into the scheduler's second word, now through
stages that the repair made::

     22   41.2   87.7   78.0  825.9 ^ place27034/Y (BUFx6f_ASAP7_75t_L)
      1    0.6   22.6  173.6  999.6 ^ _094182_/Y (OR2x2_ASAP7_75t_R)
      1   12.2   75.4  274.5 1563.5 v _094206_/Y (OR4x2_ASAP7_75t_SL)

The wires from the repair's buffers to their far loads add over 100 ps where
the placement estimate saw a few. Repair and route apart therefore do not
converge: the repair never sees the routed length of a net that it changes.
The clock groups themselves stay where the clock route put them in each pass.

What follows from this record
-----------------------------

- Routing the clock nets first removes the groups' drift and most of the
  hold repair, on the repository's RTL.
- The stage's repair must time the nets that it changes on routes. The next
  step is to route every net once in the stage's own session as well, so that
  the router holds them all and the repair can route its changes
  incrementally, while the timing reads the two routes' parasitics. A trial
  of that (grt-engine-9c, scratch copy of the flow, one repair) was stopped
  after its clock route: the database that the stage saved for the two routes
  now held the stage's own guides for every net, ``write_guides`` writes
  every guide in the database, and the clock route's guide file therefore
  named all nets (480,792 gcells reserved, against 33,159). The two routes
  now clear the guides that they inherit: on route-shard-2's global-route
  database the clock route's guide file names the 1,348 clock nets, and
  27,914 nets without the clearing. The trial itself has not run again.
- The worst setup paths cross the band from channel 0's receive entries to
  the scheduler with up to 159 ps of clock skew, half of it left by the tree
  inside its groups. Neither has been addressed.
- No run of this record reached the detailed route. The kit update's ECO
  stage still routes incrementally with every net together.
