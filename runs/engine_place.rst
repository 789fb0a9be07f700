Engine placement
================

The engine was placed with the four shards as abstracts (LEF and Liberty written
from the placed shard, one corner a session) in the floorplan of the
specification: shards along the north edge, the band of top logic under them,
the two value banks in the south with the corridor between them.

First run (place-engine-1). Global placement read -369.8 ps. The ten worst
paths all ran from the channel receive head flags through the bank arbiter to
the address pins of the value macros::

    Startpoint: g_channel[3].u_receive.head_flags[7]
    Endpoint: u_store.g_bank[1].g_lane[7].u_ram.u_ram
    ...  place22238/Y (BUFx24_ASAP7_75t_L)  98.9  1152.7
    -369.8   slack (VIOLATED)

About fifteen logic levels of arbitration were followed by four large buffers
that carry the address up the 166 um macro column. The fix is in the RTL
(9f778e5): every value macro's address, enable and data now start at an access
register loaded in the cycle after the bank decision. The GET hit latency rose
from 13 to 14 cycles, the specification's limit.

Second run (place-engine-2). Its synthesis started while that change was being
made, and its worst paths still end at the macro pins, so it does not show the
fix. It reads -206.0 ps after detailed placement with 101,384 cells at 79%
utilization of the free core. The worst paths are:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - -206.0
     - ``u_log.u_compactor.u_copy_buffer`` read pointer
     - value macro write data and ``forward_word``
   * - -201.5
     - ``u_scheduler.write_pointer``
     - ``u_response.issue_key``

Both are logic-depth problems in the top's RTL (a 24-entry select of 523-bit
results feeding the SET write register and the response stage, and the copy
buffer read).

Third run (place-engine-3), on the RTL of ee1a674, reads -350.2 ps after
detailed placement with 2,887 failing endpoints. Global placement was not
timing-driven, because with the unbuffered scan_en net of 52,000 pins the
timing-driven mode had not finished after 50 minutes. The worst paths:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Stages
     - From
     - To
   * - -350
     - 18
     - ``checked_error``
     - ``u_log.u_allocator.track_open``
   * - -324
     - 15
     - compactor copy buffer read pointer
     - value macro write data (five buffer levels, ECC encode, wire to the far bank)
   * - -319
     - 14
     - ``core_rst_n``
     - ``counters``
   * - -310
     - 27
     - ``g_channel[2].u_receive.head_get_none``
     - ``u_scheduler.first_word``

All four are RTL depth or fanout problems for the next round. The flow's synthesis of HEAD gives
85,120 logic cells and 26,131 flops for the top's own logic.

Fourth run (place-engine-4), the same RTL with the flow of b035f89. The scan
enable tree is now built on the initial placement, so each timing update of the
Nesterov stage sees nets of at most 48 pins and the placement can be
timing-driven. Global placement improved from -2027 ps to -641 ps and its TNS
from -2,985 ns to -554 ns. After repair and legalization the run read -424.7 ps
with TNS -373 ns (place-engine-3: -350.2 ps, -494 ns). The reset fan-out and
``checked_error`` paths left the worst thirty groups, and what remained came from
the channel heads and the compactor::

    -424.73  289 endpoints  g_channel -> u_log.u_compactor
    -402.36  224 endpoints  g_channel -> u_scheduler.first_word
    -375.50   27 endpoints  g_channel -> u_store.g_bank
    -286.48   58 endpoints  u_log.u_compactor -> u_log.u_compactor

The flow change was kept, and the rest was left to the RTL.

Fifth run (place-engine-5), on the RTL of fb3a162 with the flow of b035f89. In
the RTL each channel now presents the entry that it popped in the cycle before,
and the scheduler selects among four heads by a registered grant instead of
reading all 24 buffer entries. The compactor prepares each copy as it enters the
copy buffer, dispatch and the log manager see credit and room as flops, and the
response stage counts its room in registers behind a skid entry. The flow's
synthesis gives 81,919 logic cells and 26,111 flops for the top's own logic
(85,120 and 26,131 before).

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement WNS (ps)
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Failing endpoints
   * - place-engine-3
     - -2027.2
     - -350.2
     - -494,000
     - 2,887
   * - place-engine-4
     - -640.8
     - -424.7
     - -372,725
     - 2,153
   * - place-engine-5
     - -224.8
     - +1.1
     - 0
     - 0

A run of the same RTL a few minutes earlier, without the allocator's removal of
its zero-threshold guard, read -5.5 ps with five failing endpoints. Its worst
path, and the worst of place-engine-5 at +1.1 ps, run from a channel receiver's
entry select to the SET record registers of the scheduler (the key select
feeding CRC-32C, and the 6 to 1 entry select)::

    g_channel[1].u_receive.taken_key_select[1]/QN  94.0
    place27537/Y (BUFx10)                          146.7
    ...
    u_scheduler.continuation_header[12]/D          888.2
    -5.5   slack (VIOLATED)

The two runs differ only by synthesis noise, so the SET record path is the one
to watch after the clock tree. The engine's utilization is 49.5% by the
floorplan check, and SLVT is 0.3% of 93,330 cells. The clock is ideal and no
wire is routed, so these figures are estimates from placement parasitics with
the shards as abstracts of the placed shard.
