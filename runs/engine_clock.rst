Engine clock tree
=================

The engine's clock tree stage ran three times on the placement of run
place-engine-6 (RTL of 0097731, shards as the routed shard's views of
route-shard-1, eight threads). Placed timing at SS read -6.9 ps setup and
-18.2 ps hold (ideal clocks), with 93,351 cells.

Runs
----

cts-engine-1 stopped in legalization: the input buffer of the ring scan chain
was put a band above its pin, which is on the north edge, so outside the die. The
stitcher now puts it a band inside the core. The same run hung the shards' clock
pins on tree nets picked by arrival and distance, and they came out 17 to 103 ps
off their targets, because the wire from a far tree net cost far more than the
estimate allowed.

cts-engine-2 fed each shard's clock pin from the clock port through one
buffer. The single wire of up to 450 um gave 237 to 377 ps, far later than the
target of 220 ps, and the stage was stopped during repair.

cts-engine-3 feeds each shard pin from the port through repeaters about every
80 um, then a buffer at the pin. It completed, and its database is the one
routed.

Latencies
---------

From the stage log of cts-engine-3, at SS with placement parasitics (ps). The
top's flops have a mean latency of 515.9 ps. The tree builder's 91 delay
buffers were removed, and 459 delay buffers in two passes padded 84 clock
groups to 526.7 ps.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Target
     - Reached
   * - Value macros, bank 0
     - 465.9
     - 450.3 to 498.4
   * - Value macros, bank 1
     - 465.9
     - 479.3 to 519.1
   * - u_shard1, u_shard2 clock pins
     - 219.9
     - 243.0, 237.4
   * - u_shard0, u_shard3 clock pins
     - 219.9
     - 297.4, 291.5

The shards' targets are the top's mean less the shard's own mean flop latency
(298 ps at SS in route-shard-1). The outer shards are clocked about 75 ps late,
which moves that much slack from the shards' outputs to their inputs. Ten of the
sixteen value macros are clocked less than 25 ps ahead of the flops instead of
50, and hold repair pads their inputs.

Timing after the tree
---------------------

From ``build/kvc_engine/reports/4_cts.txt``::

    worst slack max -112.4
    worst slack min 7.8
    tns max -465.9
    Design area 116998 um^2 80% utilization.
    standard cells 109608, SLVT 1494 (1.4%)

Setup repair left 16 failing endpoints, the worst
``u_ingress.u_spare_gate.u_icg/ENA``. Hold repair added 7,914 buffers. The scan
chains are twelve of 2,154 to 2,162 flops on clk and one of 211 on clk_ring.

Trial with gates padded above
-----------------------------

The balance pads each gated group below its gate, so every gate is clocked
early. Trial cts-engine-4 (``clock_gate_padding input`` in the engine's setup,
database in a folder of its own, not routed) puts each gated group's delay
buffers ahead of its gate instead. It read -110.1 ps setup, TNS -279.9 ps, hold
+7.1 ps and 110,284 cells, against -112.4, -465.9, +7.8 and 109,608 in
cts-engine-3. The worst path is the same, and a path report on the trial's
database shows why padding does not reach it::

    400.0  925.1 ^ input external delay
      4.0  929.2 ^ req_valid (in)
     88.6 1101.4 ^ _121814_/Y (AND2x4_ASAP7_75t_SL)
     65.3 1166.7 ^ _138363_/Y (AND4x2_ASAP7_75t_SL)
     22.6 1189.2 ^ u_ingress.u_spare_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     14.1 1213.9 ^ u_ingress.u_spare_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    -90.4 1093.5   library setup time
    -95.7   slack (VIOLATED)

The request port's budget counts from the mean arrival at the top's registers
(525 ps), and ``req_valid`` reaches the enables of two ingress clock gates
through logic alone. Those gates are clocked at 271 ps, the latest group that
they feed needs no padding, and the gate's own setup is 90 ps. The next failing
endpoints are ``u_ingress.u_head_gate`` (-72.3 ps) and the scan outputs in
func mode (-46.9 ps at ``scan_out[0]``), whose chains end at flops of 525 ps
latency. The fix for the gates is in the RTL (a registered enable, or the
request taken into a port register ahead of the gate); for the scan outputs a
lockup or retiming flop at the chain end, or the chain end chosen near the
pins. Neither has been made yet.

Ingress enables fixed
---------------------

The ingress entries now load whenever a request could be taken, valid or not,
so ``req_valid`` reaches no clock-gate enable (RTL of 1fa2354; the
bench figures and the mutant count, 27 of 30 and 20 of 20, are unchanged). Run
place-engine-7 placed the new netlist at -0.6 ps, and cts-engine-5 built the
tree as cts-engine-3 did (84 groups padded to 536.2 ps, shard pins at 233.5 to
293.5 ps against 228.4). From its log and ``reports/4_cts.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Before setup repair
     - -215.7
     - -55,697.7
     - 1,114
   * - After setup repair
     - -8.8
     - -17.3
     - 8
   * - After hold repair and legalization
     - -41.1
     - -151.0
     -

Setup repair left ``u_shard3/scan_in[0]`` worst at -8.8 ps. Hold repair then
added 12,712 buffers and still ended at -38.7 ps on scan inputs
(``store_read_raw[229]$_DFF_P_/SI``). It also took setup to -41.1 ps at the
request port registers (``req_data[104]`` to ``u_ingress.head[104]``, clocked
at 447 ps against the 557 ps mean that the budget counts from). The next steps
are to clock the port registers nearer the mean, to give the shift-mode hold
its own repair with the shift constraints, and to keep the hold buffers off
setup-critical pins. This run was not routed.
