// Reset synchronizer: asynchronous assertion is sampled, release follows two clock edges.
module kvc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,   // raw pin, asynchronous
  output logic rst_sync_n   // synchronous reset for the domain
);

  // Every flop here is a plain scan flop with no asynchronous clear, so
  // assertion also takes two edges. The reset's minimum length covers that.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_pin_n;
    rst_sync_n <= meta;
  end

endmodule
