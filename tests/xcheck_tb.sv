`timescale 1ps/1ps
module xcheck_tb;
  import kvc_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 1000;

  logic                   clk = 1'b0;
  logic                   clk_ring = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   rst_ring_n = 1'b0;
  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic [REQUEST_W-1:0]   req_data = '0;
  logic                   resp_valid;
  logic                   resp_ready = 1'b1;
  logic [RESPONSE_W-1:0]  resp_data;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_ready;
  logic [47:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [47:0]            ring_out_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  kvc_engine dut (.*);

  // CLOCKS
  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  always begin
    #5000 clk_ring = 1'b1;
    #5000 clk_ring = 1'b0;
  end

  // RESETS AT MINIMUM LENGTH
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #100 rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #100 rst_ring_n = 1'b1;
  end

  // CHECK
  logic checking = 1'b0;
  int   unknown = 0;

  task automatic sample(input string edge_name);
    if ($isunknown(req_ready) || $isunknown(resp_valid) || $isunknown(ring_in_ready) || $isunknown(ring_out_valid)) begin
      unknown++;
      if (unknown <= 10)
        $display("%0t ps, %s: req_ready %b resp_valid %b ring_in_ready %b ring_out_valid %b",
                 $time, edge_name, req_ready, resp_valid, ring_in_ready, ring_out_valid);
    end
  endtask

  always @(negedge clk)
    if (checking)
      sample("clk");

  always @(negedge clk_ring)
    if (checking)
      sample("clk_ring");

  initial begin
    wait (rst_n && rst_ring_n);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("unknown control outputs in %0d core cycles after reset: %0d samples", CHECK_CYCLES, unknown);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
