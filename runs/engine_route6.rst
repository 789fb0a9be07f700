Fourth closure pass: the receive entries' clock at global route
===============================================================

The runs of this record start from the RTL of bac613b (the same synthesized
netlist as route-engine-7), the signed-off shard's views (route-shard-2 with
eco-shard-4) and the flow of 86bb43f. They look for the cause of the clock
groups that come out late at global route, which on route-engine-7 left the
global route's hold repair with 6,816 endpoints. The trial code (split gates,
fences) and the probes are not in the repository; the record gives what they
did and what they read.

Split clock gates (cts-engine-14, clock-probe-2)
------------------------------------------------

The first trial split every clock gate whose registers spread over more than
160 um into gates of their own over equal shares of them, cut along the long
axis (the six channel 0 entry gates, 184 to 188 um, and the ingress spare
gate, 188 um in y). It ran on route-engine-7's placement in a folder of its
own. The tree stage ended at -21.6 ps of setup and +9.8 ps of hold with 3,636
hold buffers (route-engine-7: -13.1, +8.3, 4,211).

A probe then routed that tree stage globally without repair and read every
clock group's mean latency at SS on the tree's own estimate (the clock wires
at M5) and on the routes:

.. list-table::
   :header-rows: 1

   * - Groups
     - Registers' spread in x (um)
     - Global route against the tree (ps)
   * - channel 0 entries, west halves
     - 53 to 55
     - +19 to +33
   * - channel 0 entries, east halves
     - 130 to 133
     - +64 to +107
   * - channel 1 entries
     - 118 to 119
     - +74 to +93
   * - channel 2 entries
     - 85 to 89
     - +25 to +46
   * - channel 3 entries
     - 101 to 103
     - +42 to +52
   * - store gates (forward, capture, word, correct)
     - 23 to 152
     - +14 to +31
   * - the other gates and ungated nets
     - 10 to 133
     - +20 to +56

Setup read -214.7 ps and hold -132.3 ps (FF) before any repair. The late
groups are not the widest. They are the halves of channel 0 and the entries
of channel 1 that share the band between shard 1 and the corridor (x from
about 137 to 256 um), where the placer had drawn both channels toward the
response stage, and their clock branches take detours there. The west halves of
channel 0, under their own shard, stay with the rest. The split was taken out
again, and the entries were fenced instead.

Before the probe had ended, the split also ran in the tree stage of a new
placement with the signed-off shard's views (cts-engine-15): 93 groups balanced
at 556.9 ps with 714 and 44 delay buffers, hold repair of 4,009 endpoints with
5,755 buffers, and -26.9 ps of setup at the end of the stage.

Receive fences (route-engine-8)
-------------------------------

Each channel's receive registers (3,150 cells, 1,147 um2) were placed in an
exclusive region of the shard's width under its shard, in the top rows of the
band, at half density (100.22 by 22.95 um). The global placer placed the four
regions apart from the rest, and the placement ended at -0.1 ps (98,751
cells, +4.9 ps unfenced in cts-engine-15's placement).

The tree stage (cts-engine-16, eight threads; a first start was stopped in its
setup repair and run again unchanged) balanced 87 groups at 500.8 ps,
56 ps earlier than on the unfenced placement (cts-engine-15, 556.9 ps), with
352 delay buffers against 758. Setup repair took 1,004 endpoints from -203.8
ps (the compactor copy buffer's clock gate enable) to +10.1 ps, and hold repair
2,050 endpoints with 3,338 buffers, for +9.5 ps and +9.7 ps at the end of the
stage (104,535 cells, SLVT 2.2%). The same probe on it:

.. list-table::
   :header-rows: 1

   * - Groups
     - Global route against the tree (ps)
   * - channel 0 entries (fence under shard 0)
     - +13.5 to +19.3
   * - channel 1 entries (fence under shard 1)
     - +12.7 to +91.0
   * - channel 2 entries (fence under shard 2)
     - +30.2 to +72.6
   * - channel 3 entries (fence under shard 3)
     - +44.3 to +66.7
   * - store gates
     - +7.8 to +37.4
   * - the other gates and ungated nets
     - +11.8 to +51.4

The groups spread from 508.5 to 678.5 ps at global route (535.3 to 675.9
without the fences), and setup and hold before repair read -317.9 ps and
-175.9 ps, worse than without them. Channel 0 came right once its entries sat
under their own shard, but the fences under shards 1 to 3 moved the late
groups there rather than removing them. The drift follows the place in the
band more than the spread of a group: the groups under shards 1 to 3 and near
the corridor are late, those at the west end are not. The congestion of those
places and the clock routes through them were not read. The global route with
repair was stopped after its pin access, and the fences were not kept in the
flow.

Clock routes at global route
----------------------------

The global routes of both probes were read back from their databases: the
guides of every clock net, by layer, against the half perimeter of its pins.

- In clock-probe-3 (fenced) the subtrees below the entry gates are alike in
  all four channels (21 to 25 nets a gate, guides 1.47 to 1.64 times the half
  perimeter, four fifths on M2 to M4). The difference lies above the gates.
  The nets of the upper tree that feed the gates of channels 1 to 3 detour
  (``clknet_leaf_3_clk`` 171 um of guides against 58 um, ``net29659`` 219
  against 148, ``clknet_leaf_6_clk`` 146 against 107), while those on the way
  to channel 0 stay near their half perimeter (1.06 to 1.26). These nets are
  routed on M4 to M7 as the clock layers ask.
- In clock-probe-2 (unfenced) the upper nets stay within 1.1 to 1.2 of their
  half perimeter, and the subtrees of the late groups carry the detour: 1.8 to
  2.05 times the half perimeter, and about 4.7 um of guide a register in the
  east halves of channel 0 against 2.9 to 3.1 in channels 2 and 3.

In both cases the late groups are those whose clock nets the router sends
round congestion in the band, which the tree's estimate cannot see.

A third probe (clock-probe-4) meant to route the 1,846 nets of cts-engine-16's
clock network alone, and read -68.9 to +28.2 ps against the estimate. Its
figures are wrong. ``set_nets_to_route`` looks the names up with
``get_nets``, which found none of the 977 nets whose names hold escaped
brackets (STA-0361), so most leaf nets had no route at all. The probe was run
again (clock-probe-5) with each net added as a database object
(``grt::add_net_to_route``), and every clock net then had guides::

    CLOCK NETS WITHOUT GUIDES 0 of 1846

.. list-table:: Receive entry groups at SS against the tree's estimate (ps)
   :header-rows: 1

   * - Channel
     - Clock nets alone (clock-probe-5)
     - Full global route (clock-probe-3)
     - Added by the signal routes
   * - 0
     - +11.3 to +14.6
     - +13.5 to +19.3
     - +1.2 to +8.0
   * - 1
     - +18.2 to +21.7
     - +12.7 to +91.0
     - -6.4 to +69.4
   * - 2
     - +23.9 to +25.9
     - +30.2 to +72.6
     - +5.5 to +47.8
   * - 3
     - +26.6 to +28.8
     - +44.3 to +66.7
     - +15.9 to +38.8

Over all 96 groups the clock nets alone came out +2.3 to +38.1 ps against the
estimate (median +20.9), so the estimate is low by about 20 ps nearly
everywhere, and the spread it adds is about 36 ps. The full route adds -6.4 to
+69.4 ps more (median +12.7), most of it in channels 1 to 3. The congestion of
the signal routes is therefore the larger part of the drift, as the guides
showed. Routing the clock nets first was tried in a probe (clock-probe-6): after the
clock-only route, the signal nets were to be marked for an incremental route
(``global_route -start_incremental``) by disconnecting and connecting one pin
each, but the router holds only the nets of the first route, and the first mark
crashed it (signal 11 in ``GlobalRouter::addDirtyNet``). A clock-first route
needs another way in, for example a capacity reduction along the clock
guides, and was not pursued. The next attempt should keep the band's
congestion down where the tree runs, rather than change the groups.

Shard clock feeds
-----------------

The shards' feed chains reached 259.4 to 333.6 ps against their target of
202.0 ps on the fenced tree (258.7 to 327.1 at route-engine-7's 537 ps). A
root delay of the registers' tree would meet that target at SS, but it was
tried before (cts-engine-13) and left out for the reason given there: the
feeds are buffers only and speed up more at FF than the wire-heavy tree, so a
later tree leaves the shards' outputs earlier still against the receive
entries at FF. It was not used here either.

Post-route repair of route-engine-6 routed (eco-engine-6)
---------------------------------------------------------

route-engine-6 (RTL of 127f69b) is the best routed engine. Its post-route
repair had reached +20.0 ps of setup and +2.0 ps of hold on its estimate and
an incremental global route of 8,349 nets in an earlier pass (eco-engine-5),
but was never routed in detail. Its detailed route ran here from that
database (``ROUTE_FROM=5_3_eco_grt ROUTE_TO=5_3_eco``, 14 threads)::

    [INFO DRT-0199]   Number of violations = 67541.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 14790.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 4.        (from iteration 39 to 63)
    [ERROR FLW-0041] 4 routing violations left, see build/kvc_engine/reports/5_3_eco_drc.rpt

It took 93 minutes with a peak of 39.4 GB. The four violations are two nets
of the repair, each a dispatch data net that also feeds a shard pin
(``net29306`` to ``u_shard1/disp_data[501]``), routed on M6 for 30 um inside
shard 1's outline at y = 270.4 um and shorted there to the shard's M6
obstruction and VSS. The stage stopped without saving its database, so it
now saves such a database apart (``5_3_eco_violations.odb``) and can route the
nets of its report again from it, and the route was run a second time to get
that database (the same four violations, 99 minutes).

Routing the two nets again from it stopped each time in the first iteration
with DRT-1231 (a pin without access point) on a net that had not been
touched: first at ``u_log.u_allocator.u_live.free_one[0]`` (SE), then at ``live_bytes[151]``
(SE). With the nets of every SE pin released as well (970 nets) it stopped at
``g_channel[1].u_receive.entry[1350]`` (D). Each attempt takes about 12
minutes to reach the routing. The nets of the pins named so far are released
by ``RELEASE_PINS``. A fourth round with those three stopped at
``u_store.captured[553]`` (SE), and the continuation was left there, since
each round found one more pin. route-engine-6 therefore still has no repaired
routed database, and signoff-engine-5 stays its best sign-off. A full detailed
route of the repair with those two nets kept off the shard (a routing
blockage on M6 over the shards' outlines, say) was not tried.
