// Register ring on clk_ring: thresholds, counter snapshot, live bytes and ECC error injection.
module kvc_ring
  import kvc_pkg::*;
(
  // RING DOMAIN
  input  logic                              clk_ring,
  input  logic                              ring_rst_n,        // rst_ring_n synchronized into clk_ring
  input  logic                              ring_in_valid,
  output logic                              ring_in_ready,
  input  logic [47:0]                       ring_in_data,
  output logic                              ring_out_valid,
  output logic [47:0]                       ring_out_data,

  // CORE DOMAIN
  input  logic                              clk,
  input  logic                              core_rst_n,        // rst_n synchronized into clk
  input  logic                              ring_rst_core_n,   // rst_ring_n synchronized into clk: snapshot handshake and hold register
  input  logic                              core_ready,        // out of reset and buckets cleared
  output logic [4:0]                        low_water,
  output logic [4:0]                        drop_mark,
  input  logic [COUNTERS*32-1:0]            counters,
  input  logic [SEGMENTS*LIVE_BYTES_W-1:0]  live_bytes,
  output logic                              inject_valid,      // armed; applies to the next record write
  output logic [31:0]                       inject_data,
  output logic [6:0]                        inject_check,
  output logic [2:0]                        inject_lane,
  input  logic                              inject_taken,

  input  logic                              scan_en
);

  localparam logic [4:0] LOW_WATER_DEFAULT = 5'd4;
  localparam logic [4:0] LOW_WATER_MIN = 5'd2;
  localparam logic [4:0] LOW_WATER_MAX = 5'd16;
  localparam logic [4:0] DROP_MARK_DEFAULT = 5'd2;
  localparam logic [4:0] DROP_MARK_MIN = 5'd1;
  localparam logic [4:0] DROP_MARK_MAX = 5'd16;

  localparam int INJECT_ARM_BIT = 16;
  localparam int COUNTER_INDEX_W = $clog2(COUNTERS);
  localparam int SEGMENT_INDEX_W = $clog2(SEGMENTS);

  function automatic logic [4:0] clamp(input logic [31:0] value, input logic [4:0] low, input logic [4:0] high);
    if (value < 32'(low))
      return low;
    if (value > 32'(high))
      return high;
    return value[4:0];
  endfunction

  // CROSSINGS INTO THE RING DOMAIN
  logic core_ready_core;
  logic core_ready_ring;
  logic snapshot_ack;
  logic snapshot_ack_ring;
  logic inject_used;
  logic inject_used_ring;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      core_ready_core <= 1'b0;
    else
      core_ready_core <= core_ready;
  end

  kvc_sync2 u_core_ready_sync (
    .clk      (clk_ring),
    .rst_n    (ring_rst_n),
    .async_in (core_ready_core),
    .sync_out (core_ready_ring)
  );

  kvc_sync2 u_snapshot_ack_sync (
    .clk      (clk_ring),
    .rst_n    (ring_rst_n),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_ring)
  );

  kvc_sync2 u_inject_used_sync (
    .clk      (clk_ring),
    .rst_n    (ring_rst_n),
    .async_in (inject_used),
    .sync_out (inject_used_ring)
  );

  // RING READY
  // Ready waits one cycle longer than needed, so that u_core_ready_sync has
  // refilled before the first frame after a ring reset is decoded.
  logic ring_settled;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_settled <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      ring_settled <= 1'b1;
      ring_in_ready <= ring_settled;
    end
  end

  // CONTROL NODE DECODE
  frame_t      control_in;
  logic        control_in_valid;
  logic        control_addressed;
  logic        control_accept;
  logic        control_ack;
  logic        control_write;
  logic [31:0] control_read;
  frame_t      control_next;

  logic [4:0]  low_water_code;   // XOR default
  logic [4:0]  drop_mark_code;   // XOR default
  logic        snapshot_request;
  logic        snapshot_busy;
  logic        inject_arm;
  logic        inject_busy;

  assign control_in = frame_t'(ring_in_data);
  assign control_in_valid = ring_in_valid & ring_in_ready;
  assign control_addressed = control_in_valid & (control_in.node == NODE_CONTROL);

  assign snapshot_busy = snapshot_request | snapshot_ack_ring;
  assign inject_busy = inject_arm | inject_used_ring;

  always_comb begin
    control_accept = 1'b0;
    control_read = '0;
    case (control_in.address)
      REG_LOW_WATER: begin
        control_accept = 1'b1;
        control_read = 32'(low_water_code ^ LOW_WATER_DEFAULT);
      end
      REG_DROP_MARK: begin
        control_accept = 1'b1;
        control_read = 32'(drop_mark_code ^ DROP_MARK_DEFAULT);
      end
      REG_SNAPSHOT: begin
        control_accept = !control_in.write || !control_in.data[0] || (core_ready_ring && !snapshot_busy);
        control_read = 32'(snapshot_busy);
      end
      REG_STATUS: begin
        control_accept = !control_in.write;
        control_read = {30'd0, snapshot_busy, core_ready_ring};
      end
      REG_INJECT_DATA: begin
        control_accept = !control_in.write || !inject_busy;
        control_read = inject_data;
      end
      REG_INJECT_CTRL: begin
        control_accept = !control_in.write || (!inject_busy && (!control_in.data[INJECT_ARM_BIT] || core_ready_ring));
        control_read = {15'd0, inject_busy, 5'd0, inject_lane, 1'b0, inject_check};
      end
      default: ;
    endcase
  end

  assign control_ack = control_addressed & control_accept;
  assign control_write = control_ack & control_in.write;

  // The ack bit of an entering frame is dropped here, so only the node
  // that takes the access can set it.
  always_comb begin
    control_next = control_in;
    control_next.ack = control_ack;
    if (control_ack && !control_in.write)
      control_next.data = control_read;
  end

  // CONTROL REGISTERS
  logic write_low_water;
  logic write_drop_mark;
  logic write_inject_data;
  logic write_inject_ctrl;
  logic snapshot_start;
  logic inject_arm_start;

  assign write_low_water = control_write & (control_in.address == REG_LOW_WATER);
  assign write_drop_mark = control_write & (control_in.address == REG_DROP_MARK);
  assign write_inject_data = control_write & (control_in.address == REG_INJECT_DATA);
  assign write_inject_ctrl = control_write & (control_in.address == REG_INJECT_CTRL);
  assign snapshot_start = control_write & (control_in.address == REG_SNAPSHOT) & control_in.data[0];
  assign inject_arm_start = write_inject_ctrl & control_in.data[INJECT_ARM_BIT];

  // Thresholds are kept XORed with their defaults so that the all-zero
  // reset of the synchronizers and sample registers in the core stands for
  // the defaults. A zero threshold never reaches the core after a reset.
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      low_water_code <= '0;
      drop_mark_code <= '0;
    end else begin
      if (write_low_water)
        low_water_code <= clamp(control_in.data, LOW_WATER_MIN, LOW_WATER_MAX) ^ LOW_WATER_DEFAULT;
      if (write_drop_mark)
        drop_mark_code <= clamp(control_in.data, DROP_MARK_MIN, DROP_MARK_MAX) ^ DROP_MARK_DEFAULT;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n)
      snapshot_request <= 1'b0;
    else if (snapshot_start)
      snapshot_request <= 1'b1;
    else if (snapshot_ack_ring)
      snapshot_request <= 1'b0;
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      inject_arm <= 1'b0;
      inject_check <= '0;
      inject_lane <= '0;
    end else begin
      if (inject_arm_start)
        inject_arm <= 1'b1;
      else if (inject_used_ring)
        inject_arm <= 1'b0;
      if (write_inject_ctrl) begin
        inject_check <= control_in.data[6:0];
        inject_lane <= control_in.data[10:8];
      end
    end
  end

  logic inject_data_clk;

  kvc_clock_gate u_inject_data_gate (
    .clk         (clk_ring),
    .enable      (write_inject_data | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (inject_data_clk)
  );

  always_ff @(posedge inject_data_clk) begin
    if (!ring_rst_n)
      inject_data <= '0;
    else
      inject_data <= control_in.data;
  end

  // NODE REGISTERS
  frame_t control_node;
  frame_t counter_node;
  frame_t live_node;
  logic   control_valid;
  logic   counter_valid;
  logic   live_valid;
  frame_t counter_next;
  frame_t live_next;
  logic   control_clk;
  logic   counter_clk;
  logic   live_clk;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      control_valid <= 1'b0;
      counter_valid <= 1'b0;
      live_valid <= 1'b0;
    end else begin
      control_valid <= control_in_valid;
      counter_valid <= control_valid;
      live_valid <= counter_valid;
    end
  end

  kvc_clock_gate u_control_gate (
    .clk         (clk_ring),
    .enable      (control_in_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  kvc_clock_gate u_counter_gate (
    .clk         (clk_ring),
    .enable      (control_valid),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  kvc_clock_gate u_live_gate (
    .clk         (clk_ring),
    .enable      (counter_valid),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge control_clk)
    control_node <= control_next;

  always_ff @(posedge counter_clk)
    counter_node <= counter_next;

  always_ff @(posedge live_clk)
    live_node <= live_next;

  assign ring_out_valid = live_valid;
  assign ring_out_data = live_node;

  // COUNTER AND LIVE BYTE NODES
  // These read the hold register of the core domain. It changes only while
  // a snapshot is busy, and both nodes leave a read unacknowledged then.
  logic [COUNTERS-1:0][31:0]               hold_counters;
  logic [SEGMENTS-1:0][LIVE_BYTES_W-1:0]   hold_live;
  logic                                    counter_ack;
  logic                                    live_ack;

  assign counter_ack = control_valid
                     & (control_node.node == NODE_COUNTERS)
                     & !control_node.write
                     & (control_node.address < 10'(COUNTERS))
                     & !snapshot_busy;

  always_comb begin
    counter_next = control_node;
    if (counter_ack) begin
      counter_next.ack = 1'b1;
      counter_next.data = hold_counters[control_node.address[COUNTER_INDEX_W-1:0]];
    end
  end

  assign live_ack = counter_valid
                  & (counter_node.node == NODE_LIVE_BYTES)
                  & !counter_node.write
                  & (counter_node.address < 10'(SEGMENTS))
                  & !snapshot_busy;

  always_comb begin
    live_next = counter_node;
    if (live_ack) begin
      live_next.ack = 1'b1;
      live_next.data = 32'(hold_live[counter_node.address[SEGMENT_INDEX_W-1:0]]);
    end
  end

  // THRESHOLDS IN THE CORE DOMAIN
  logic [9:0] threshold_code;
  logic [9:0] threshold_sample;
  logic [9:0] threshold_previous;

  assign threshold_code = {drop_mark_code, low_water_code};

  for (genvar i = 0; i < 10; i++) begin : g_threshold_sync
    kvc_sync2 u_sync (
      .clk      (clk),
      .rst_n    (ring_rst_core_n),
      .async_in (threshold_code[i]),
      .sync_out (threshold_sample[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      threshold_previous <= '0;
      low_water <= LOW_WATER_DEFAULT;
      drop_mark <= DROP_MARK_DEFAULT;
    end else begin
      threshold_previous <= threshold_sample;
      if (threshold_sample == threshold_previous) begin
        low_water <= threshold_sample[4:0] ^ LOW_WATER_DEFAULT;
        drop_mark <= threshold_sample[9:5] ^ DROP_MARK_DEFAULT;
      end
    end
  end

  // SNAPSHOT, CORE SIDE
  // Reset by ring_rst_core_n and not by core_rst_n, so a core reset cannot
  // break a handshake in progress or change what the ring reads.
  logic snapshot_request_core;
  logic hold_load;
  logic hold_clk;

  kvc_sync2 u_snapshot_request_sync (
    .clk      (clk),
    .rst_n    (ring_rst_core_n),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_core)
  );

  assign hold_load = snapshot_request_core & !snapshot_ack;

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n)
      snapshot_ack <= 1'b0;
    else if (hold_load)
      snapshot_ack <= 1'b1;
    else if (!snapshot_request_core)
      snapshot_ack <= 1'b0;
  end

  kvc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load | !ring_rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!ring_rst_core_n) begin
      hold_counters <= '0;
      hold_live <= '0;
    end else begin
      hold_counters <= counters;
      hold_live <= live_bytes;
    end
  end

  // INJECTION, CORE SIDE
  // inject_data, inject_check and inject_lane come straight from ring
  // registers. They cannot change while the arm is pending, so the core may
  // use them whenever inject_valid is high.
  logic inject_arm_core;

  kvc_sync2 u_inject_arm_sync (
    .clk      (clk),
    .rst_n    (ring_rst_core_n),
    .async_in (inject_arm),
    .sync_out (inject_arm_core)
  );

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n)
      inject_used <= 1'b0;
    else if (inject_valid && inject_taken)
      inject_used <= 1'b1;
    else if (!inject_arm_core)
      inject_used <= 1'b0;
  end

  assign inject_valid = inject_arm_core & !inject_used;

endmodule
