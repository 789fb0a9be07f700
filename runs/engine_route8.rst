Sixth closure pass: the tree's own skew and a repair timed on routes
======================================================================

The runs of this record start from route-engine-9's placement and tree stage
(RTL of bac613b, the signed-off shard's views, ``build/kvc_engine_r9``). They
take up the two causes that grt-engine-9a and 9b left: the spread of flop
latency that the tree stage itself leaves, and a global-route repair that
timed the nets it changed on placement estimates. Trial flows ran from
scratch copies of the flow in build folders of their own. The probes' scripts
are not in the repository.

Where the tree's spread comes from (tree-probe-1)
-------------------------------------------------

The tree stage of route-engine-9 was run again with the flop latency at SS
read on the stage's own estimate after each step (26,956 flops on ``clk``):

.. list-table::
   :header-rows: 1

   * - After
     - 1st percentile (ps)
     - median (ps)
     - 99th percentile (ps)
   * - balance of the groups
     - 478.3
     - 499.0
     - 535.1
   * - scan stitching
     - 478.3
     - 499.0
     - 535.1
   * - store macros hung on the tree
     - 478.3
     - 499.8
     - 576.0
   * - shard feeds on the root net
     - 497.5
     - 519.1
     - 595.3
   * - port registers aligned
     - 483.3
     - 517.6
     - 592.4

The sixteen store macros' clock buffers were hung on the register tree after
its balance, on trunk nets picked by arrival (``clknet_1_0_1_clk_regs``,
``clknet_1_1_0_clk_regs`` and others) and in one case on a leaf net. Their
load put up to 41 ps on the groups below those trunks, where no balance pass
saw it. The shards' feeds load the clock port's net and move every flop by
about 20 ps, which changes nothing between the groups.

The shards' pins cannot reach their target either. Their feeds are chains of
``BUFx12f`` every 80 um from the clock pin, and the first repeater's input
already sees 46 ps, because the port's net carries the tree's root and the
four feeds. u_shard0, about 430 um from the pin, arrives at 334.2 ps, 128 ps
after its target of 206.0 ps (the flops' mean less the shard's own insertion
delay of 298 ps), and u_shard2 at 259.2 ps.

The tree stage in a new order (tree-engine-1)
---------------------------------------------

The tree stage now hangs the store macros before the balance, on trunk nets
only (nets that drive no flop, so that every group keeps its flops), builds
the shards' feeds at the same point, and balances after both. The macros'
advance is then made with delay buffers ahead of their pin buffers, which
leaves the trunks' load as the balance saw it. Where the latest shard's feed
is later than its target, every other load of the clock port's net is
delayed by a chain of buffers next to the port (``delay_tree_root``), so that
the top's flops come later instead, and the earlier shards get delay buffers
at their pins. The reference mean counts the flops on ``clk`` only
(``clock_target`` on the root net's port since 8256124; the
run itself named the port in a global, with the same flops).

Built from route-engine-9's placement (``build/kvc_engine_r10``, 8 threads):

::

    [INFO FLW-0020] clock balance pass 0: 89 groups, target 531.4 ps, 377 delay buffers added, 0 removed
    [INFO FLW-0025] tree root pass 0: latest fed pin 106.3 ps behind its target, 6 delay buffers to add
    [INFO FLW-0025] tree root pass 1: latest fed pin -29.6 ps behind its target, -2 delay buffers to add
    [INFO FLW-0023] u_shard0 clock pass 1 at 337.4 ps, target 330.8 ps, 0 delay buffers to add
    [INFO FLW-0023] u_shard2 clock pass 1 at 333.2 ps, target 330.8 ps, 0 delay buffers to add

(The root pass's message has since been given an id of its own, FLW-0089,
since FLW-0025 is the scan hold's.)

.. list-table::
   :header-rows: 1

   * - Tree stage
     - route-engine-9
     - tree-engine-1
   * - flop latency, 1st to 99th percentile (ps)
     - 472.9 to 592.4
     - 593.6 to 648.7
   * - group means (ps)
     - 
     - 601.0 to 640.6 (89 groups)
   * - shard pins against their target (ps)
     - +53.2 to +128.2 (259.2 to 334.2 against 206.0)
     - -0.2 to +6.6 after the feed passes (330.6 to 337.4 against 330.8), 331.5 to 338.7 at the stage's end
   * - setup, hold at the stage's end (ps)
     - -14.1, +2.6
     - -9.3, +9.7
   * - hold buffers of the stage
     - 103, and 122 at SI pins
     - 3,907
   * - cells, area (um2)
     - 102,233, 117,496
     - 103,253, 117,572

The six root buffers moved the tree by 22.6 ps each, not by the 18 ps of a
delay buffer at a group, so the tree stands 29.6 ps later than the shards
need and all four shards took delay buffers. That costs insertion delay and
nothing between the levels. The latency spread between the 1st and 99th
percentile is less than half of route-engine-9's. The groups' means still
span 39.6 ps at the end of the stage: the store's 312-flop groups in the
macro pin channels come out earliest (601.0 to 614.0 ps), and the widest
group there spreads 115.5 ps inside itself, as in route-engine-9. Why was not
read.

The hold repair took 3,907 buffers, against 103 that ended in RSZ-0064 and
122 at scan inputs in route-engine-9. 614 of them feed D pins of the four
channels' receive entries, which the shards' outputs reach (none in
route-engine-9), and 131 the ring node's D pins. The shards' outputs were
launched 53 to 128 ps late before, which was hold margin at the receive
entries and setup lost there. The README recorded that a root delay had been
left out for this hold. It is taken now, since the balance needs the shards
at their target, and the cost is counted here and at global route below.

A repair timed on routes (grt-engine-9c)
----------------------------------------

grt-engine-9a repaired on the two routes' parasitics, but timed the nets that
the repair changed on placement estimates, because the stage's own session
routed nothing. grt-engine-9c (route-engine-9's tree stage, ``build/kvc_engine_r9c``)
also routes every net together in the stage's session, reads the merged
parasitics of the clock and other routes over it, and repairs with the
router's incremental mode, so that a changed net is timed on its new route.
The two routes then run again as before. The stage took 80 minutes:

::

    [INFO FLW-0087] after the global route: worst setup slack -250.9 ps, hold -14.2 ps
    [INFO FLW-0087] after repair 1, the changed nets routed with every net: worst setup slack -4.8 ps, hold 10.0 ps
    [INFO FLW-0081] 1987 clock nets routed alone, groups +2.1 to +38.1 ps against the tree's estimate (ps at SS)
    [INFO FLW-0087] after repair 1, routed apart: worst setup slack -89.4 ps, hold -7.7 ps

Against grt-engine-9a (-155.9 ps, TNS -8,875 ps) the stage ends at -89.4 ps
and -1,899.4 ps. The 97 endpoints below zero, read with their launch and
capture clock arrivals:

.. list-table::
   :header-rows: 1

   * - Launch, capture
     - Endpoints
   * - channel 0 receive entries, scheduler
     - 44
   * - scheduler, value store write registers
     - 23
   * - channel 3 receive entries, scheduler
     - 17
   * - scheduler, scheduler
     - 9
   * - other
     - 4

Every one of the 40 worst launches 60 to 90 ps later than it captures (for
example ``g_channel[0].u_receive.value_select[19]`` into
``u_scheduler.second_word[59]``, -89.4 ps with 82.5 ps of skew, and
``u_scheduler.value_granted[4]`` into ``u_scheduler.first_word[199]``, 80.9
ps). The loss from -4.8 to -89.4 ps between the stage's own route and the
second pair of routes was not traced net by net.

Two ways to keep the routes that the repair sees (grt-engine-9d, 10a, 10b)
--------------------------------------------------------------------------

The stage's session would see the final routes if it routed the other nets
round the clock routes itself and kept them through the repair. Three trials
failed:

- grt-engine-9d: the session routes the other nets only, and the cells on
  clock nets are set dont-touch, so that the repair changes no clock net. The
  repair stopped at its first buffer: ``[ERROR RSZ-3006] Failed to insert
  buffer before loads for net _032001_``, after ``Load pin
  'u_scheduler.set_first_bank$_DFF_P_/D' is dont_touch``.
- grt-engine-10a (tree-engine-1's tree, the same flow without dont-touch):
  signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from
  ``odb::dbITerm::setAccessPoint`` in the pin-access update of
  ``updateDirtyRoutes`` during repair_design. Pin access is computed again for
  cells next to a new buffer, flops among them, and that dirties their clock
  nets, which the router does not hold.
- grt-engine-9e and 10b: the session reserves the clock tracks and routes
  every net, the clock nets too, so that their tracks count twice. Before
  repair the route read -279.5 and -207.5 ps. repair_design then showed no
  progress line in 12 minutes: each buffer's incremental update ran
  ``FastRouteCore::getOverflow2D`` and ``check2DEdgesUsage`` (read from the
  process). Both were stopped.

The flow keeps grt-engine-9c's stage.

The reordered tree at global route (grt-engine-10c)
---------------------------------------------------

grt-engine-9c's stage on tree-engine-1's tree (``build/kvc_engine_r10``), the
flow as committed:

::

    [INFO FLW-0081] 2115 clock nets routed alone, groups +11.7 to +41.4 ps against the tree's estimate (ps at SS)
    [INFO FLW-0087] after the global route: worst setup slack -251.6 ps, hold -19.3 ps
    [INFO RSZ-0046] Found 6054 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    [INFO FLW-0087] after repair 1, the changed nets routed with every net: worst setup slack -23.3 ps, hold 6.5 ps
    [INFO FLW-0087] after repair 1, routed apart: worst setup slack -72.4 ps, hold -10.9 ps

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - grt-engine-9c (route-engine-9's tree)
     - grt-engine-10c (tree-engine-1)
   * - setup WNS, TNS at the end (ps)
     - -89.4, -1,899.4
     - -72.4, -1,401.6
   * - endpoints below zero
     - 97
     - 57
   * - clock skew on the worst paths (ps)
     - 60 to 90 against
     - -3 to +24
   * - setup on the stage's own route after repair (ps)
     - -4.8
     - -23.3 (at a clock gate's enable in the compactor's copy buffer)
   * - hold at the end (ps)
     - -7.7
     - -10.9
   * - hold endpoints within the 10 ps margin before repair
     - 1,124 (1,134 buffers)
     - 6,054 (38 buffers, RSZ-0064)
   * - routed groups' means (ps at SS)
     - 
     - 617.0 to 674.5
   * - cells, area (um2)
     - 104,916, 117,993
     - 108,084, 118,234
   * - run time, peak memory
     - 80 minutes
     - 126 minutes, 7.9 GB

The worst paths now carry little skew: channel 0's ``value_select[18]`` into
``u_scheduler.second_word[39]`` (-72.4 ps, 16.1 ps of skew) and channel 1's
``taken_key_select[0]`` into ``u_scheduler.continuation_header`` (-49.0 ps,
2.2 ps). Of the 57 endpoints, 27 run from channel 0's receive entries and 16
from channel 1's into the scheduler. The worst path, from the stage's report
on the merged parasitics:

::

    675.6  675.6   clock network delay (propagated)
    3   19.6  217.2  138.9  814.6 ^ g_channel[0].u_receive.value_select[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    27   37.8  113.0   89.8  904.4 ^ place27036/Y (BUFx5_ASAP7_75t_L)
    1    0.8   47.7   85.3  989.6 v _094540_/Y (OAI22x1_ASAP7_75t_R)
    1   16.8  164.7  110.9 1100.6 v _094544_/Y (OR4x1_ASAP7_75t_L)
    1   10.9   59.4   93.7 1194.3 v place22027/Y (BUFx2_ASAP7_75t_L)
    1    2.7   26.4   67.2 1261.5 v _094549_/Y (AO21x2_ASAP7_75t_R)
    1   36.4  118.1   44.3 1305.7 v place21490/Y (BUFx3_ASAP7_75t_L)
    1   10.4  127.6  244.2 1549.9 v _094561_/Y (OR3x1_ASAP7_75t_R)
    566.9 1509.9   clock network delay (propagated)
     28.1 1508.0   clock reconvergence pessimism
    -72.4   slack (VIOLATED)

The late arrivals at the two clock pins differ by 16.1 ps, and the 5% derates
on the part of the tree that the two flops do not share take 64.5 ps more
(675.6 ps late at the launch against 566.9 plus 28.1 ps early at the capture).
The data path runs through weak OR cells (an OR3x1 of 244.2 ps into the
capture flop). The stage's own route had read -23.3 ps at worst; which nets
the second pair of routes lengthened was not read.

The routed groups spread 57.5 ps in their means, against 39.6 ps on the
tree's estimate: the long receive-entry groups (505 flops, 187 um wide) came
out about 40 ps later than estimated, and the store's groups 12 to 21 ps. The
hold repair at global route spent about 45 of the stage's 126 minutes, and a
sample of its stack found it in the router's incremental update
(``check2DEdgesUsage`` under ``RepairHold::makeHoldDelay``). It stopped at
+6.5 ps on the stage's own route with 38 buffers. Its worst endpoint before
repair was a channel 0 receive entry behind shard 0's outputs
(``g_channel[0].u_receive.entry[626]``, -19.3 ps); the others were not read.

The post-route repair keeps the routed guides (teco-shard-1)
------------------------------------------------------------

flow/route_eco.tcl starts the router's incremental mode, which routes every
net together first, and the detailed route then follows the new guides of
every net. On eco-kit-engine-1 that put unchanged dispatch nets through shard
1 and an unchanged clock net through the value store. A block that sets
``eco_keep_guides`` (the engine) now writes the routed database's guides
before the edits, and after the incremental route gives only the changed nets
the new guides. On route-shard-2's routed database with the setting in a
scratch copy, the stage ran to its end (detailed route not run):

::

    [INFO FLW-0060] 486 nets to route again
    [INFO FLW-0085] guides of 486 nets from the incremental route, 27677 kept
    [INFO FLW-0061] wires of 27073 more nets removed, the guides kept

The engine has not run it. The shard's own setting is left unset, since its
signed-off databases were built without it.

The detailed route and the extraction (route-engine-10)
-------------------------------------------------------

grt-engine-10c's database was routed in detail from a scratch copy of the
committed flow, as a probe of whether the detailed router keeps the clock nets
on their own guides, although the stage's timing is not near met. It ran at 14
threads (the flow's default is 8), so make's own run would not repeat it
exactly. The final stage then extracted it (``FINISH_FROM=5_route``, no
post-route repair).

::

    violations by iteration: 78801 18627 14102 725 27 9 9 0
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:30:52
    Maximum resident set size (kbytes): 40415092

.. list-table::
   :header-rows: 1

   * - Engine, repository's RTL
     - global route (grt-engine-10c)
     - extracted after detailed route (route-engine-10)
   * - setup WNS, TNS (ps)
     - -72.4, -1,401.6
     - -107.2, -7,174.1
   * - hold WNS (ps)
     - -10.9
     - -13.6 (u_shard0 into ``g_channel[0].u_receive.entry[2109]``)
   * - group means (ps at SS)
     - 617.0 to 674.5
     - 535.7 to 627.6
   * - shard pins (ps at SS), target
     - 
     - 290.9 to 319.2, target 297.9

.. figure:: kvc_engine_route5.png

   route-engine-10's routed DEF, drawn by scripts/layout_picture.py (the
   Makefile's layout picture rule, pointed at build/kvc_engine_r10).

The route ended with no violation. Against the clock route's estimate, every
group comes out 40.4 to 81.3 ps earlier after extraction (median 59.2 ps),
and the difference is not uniform, so the groups' means spread 91.9 ps where
the clock route had 57.5 ps. The estimate takes the layer RC with the
capacitance scale measured on route-engine-6's signal nets; whether that scale
accounts for the difference was not checked. The store's groups and the long
receive-entry groups moved most (``net28703`` -81.3 ps,
``g_channel[3].u_receive.g_entry[0].entry_clk`` -74.6 ps). Whether the clock
wires follow their guides was not compared wire by wire. The worst setup
path, channel 1's ``taken_key_select[0]`` into
``u_scheduler.continuation_header[5]`` (-107.2 ps), launches at 616.9 ps late
and captures at 506.3 ps early with 26.5 ps of reconvergence credit, and its
data path has fifteen stages through the continuation header's logic. No
post-route repair ran; its routed clock balance is the step that reads the
extracted groups.

The review's change (tree-review-1)
-----------------------------------

The review of this pass's diff (8256124) made ``clock_target`` read the root
net's clock port instead of a global, dropped two unused return values and the
global-route stage's unused repair-pass loop, and moved the guide-file
procedures beside their only user. The engine's tree stage was run again from
route-engine-9's placement at 8 threads (``build/kvc_engine_v``) and stopped
after the macro advance: its first 79 log lines of the balance, the root delay
and the shard and macro passes equal tree-engine-1's. The global-route and
post-route stages were not run again after the change.

What follows
------------

The clock wire model of the tree and global-route stages against extraction,
the tree stage's hold cost at global route (6,054 endpoints within the
margin, a 45-minute hold repair that updates the route at every buffer), and
the 49 ps between the stage's own route and the final pair of routes are the
next causes to take up, together with the weak OR cells and the fanout of the
receive entries' selects on the worst paths.
