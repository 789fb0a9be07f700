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
