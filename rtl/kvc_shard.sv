// Shard partition: request queue, bucket pipeline with write buffer, fix-up port and result channel.
module kvc_shard
  import kvc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,        // synchronous, from the top's synchronizer
  output logic                          init_done,    // buckets cleared

  // DISPATCH
  input  logic                          disp_valid,
  input  logic [DISPATCH_W-1:0]         disp_data,
  output logic                          disp_credit,  // one pulse per freed queue entry

  // FIX-UPS
  input  logic                          fix_valid,
  input  logic [FIXUP_W-1:0]            fix_data,
  output logic                          fix_credit,

  // RESULT CHANNEL
  output logic                          chan_valid,
  output logic [RESULT_W-1:0]           chan_data,
  input  logic                          chan_credit,  // one pulse per freed top buffer entry

  // SCAN
  input  logic                          scan_en,
  input  logic [SHARD_SCAN_CHAINS-1:0]  scan_in,
  output logic [SHARD_SCAN_CHAINS-1:0]  scan_out
);
endmodule
