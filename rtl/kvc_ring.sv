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
endmodule
