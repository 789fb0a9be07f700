interface kvc_tb_port;

  import kvc_pkg::*;

  // CLOCKS AND RESETS
  logic    clk = 1'b0;
  logic    clk_ring = 1'b0;
  logic    rst_n = 1'b0;
  logic    rst_ring_n = 1'b0;

  // REQUESTS AND RESPONSES
  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic [REQUEST_W-1:0]   req_data = '0;
  logic                   resp_valid;
  logic                   resp_ready = 1'b0;
  logic [RESPONSE_W-1:0]  resp_data;

  // RING
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_ready;
  logic [47:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [47:0]            ring_out_data;

  // SCAN
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // EDGE COUNTS
  longint  cycle = 0;
  longint  ring_cycle = 0;
  realtime core_edge_time = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

endinterface
