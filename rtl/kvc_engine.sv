// Key-value cache engine: hash, dispatch, value log, compactor, responses and register ring around four shards.
module kvc_engine
  import kvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_ring,
  input  logic                      rst_ring_n,

  // REQUESTS
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [REQUEST_W-1:0]      req_data,

  // RESPONSES
  output logic                      resp_valid,
  input  logic                      resp_ready,
  output logic [RESPONSE_W-1:0]     resp_data,

  // REGISTER RING
  input  logic                      ring_in_valid,
  output logic                      ring_in_ready,
  input  logic [47:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [47:0]               ring_out_data,

  // SCAN
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);
endmodule
