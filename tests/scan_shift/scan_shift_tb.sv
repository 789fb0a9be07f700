`timescale 1ps/1ps
module scan_shift_tb;
  `include "chains.svh"

  localparam int SHOWN_MISMATCHES = 5;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are held at 0. In shift mode every flop loads SI, so they
  // reach no chain.
`ifdef ENGINE
  kvc_engine dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .clk_ring       (clk),
    .rst_ring_n     (1'b0),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_data       ('0),
    .resp_valid     (),
    .resp_ready     (1'b0),
    .resp_data      (),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  kvc_shard dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .init_done   (),
    .disp_valid  (1'b0),
    .disp_data   ('0),
    .disp_credit (),
    .fix_valid   (1'b0),
    .fix_data    ('0),
    .fix_credit  (),
    .chan_valid  (),
    .chan_data   (),
    .chan_credit (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // SHIFT CLOCK
  // 100 MHz. The ring clock of the engine takes the same edges.
  always #5000 clk = ~clk;

  // SHIFT AND COMPARE
  // The inputs change and the outputs are sampled at the falling edge. A bit
  // driven at falling edge n leaves the chain at falling edge n + LENGTH.
  bit history [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN_MISMATCHES)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       history[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
          end
        end
        history[chain][cycle] = 1'($urandom);
        scan_in[chain] = history[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits checked, %0d mismatches",
               chain, LENGTH[chain], INVERT[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < 64)
        failed_chains++;
    end
    if (failed_chains == 0)
      $display("shift: every chain matches");
    else
      $display("shift: %0d of %0d chains fail", failed_chains, CHAINS);
    $finish;
  end

endmodule
