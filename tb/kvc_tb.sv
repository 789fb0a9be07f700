module kvc_tb;

  import kvc_pkg::*;
  import kvc_bench_pkg::*;

  kvc_tb_port port ();
  kvc_bench   bench;

  kvc_engine dut (
    .clk            (port.clk),
    .rst_n          (port.rst_n),
    .clk_ring       (port.clk_ring),
    .rst_ring_n     (port.rst_ring_n),
    .req_valid      (port.req_valid),
    .req_ready      (port.req_ready),
    .req_data       (port.req_data),
    .resp_valid     (port.resp_valid),
    .resp_ready     (port.resp_ready),
    .resp_data      (port.resp_data),
    .ring_in_valid  (port.ring_in_valid),
    .ring_in_ready  (port.ring_in_ready),
    .ring_in_data   (port.ring_in_data),
    .ring_out_valid (port.ring_out_valid),
    .ring_out_data  (port.ring_out_data),
    .scan_en        (port.scan_en),
    .scan_in        (port.scan_in),
    .scan_out       (port.scan_out)
  );

  // CLOCKS
  // The core period is rounded to whole picoseconds and split into two
  // phases, so that 0.943 ns keeps its exact period.

  initial begin
    int period_ps;
    int high_ps;
    bench = new(port);
    period_ps = int'(bench.period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    fork
      forever begin
        #(real'(period_ps - high_ps) / 1000.0) port.clk = 1'b1;
        #(real'(high_ps) / 1000.0) port.clk = 1'b0;
      end
      begin
        #(bench.RING_PHASE_NS) port.clk_ring = 1'b1;
        forever begin
          #(bench.RING_PERIOD_NS / 2.0) port.clk_ring = 1'b0;
          #(bench.RING_PERIOD_NS / 2.0) port.clk_ring = 1'b1;
        end
      end
    join_none
    bench.run();
  end

  // DRIVE AND CHECK ON FALLING EDGES

  always @(negedge port.clk)
    if (bench != null)
      bench.core_step();

  always @(negedge port.clk_ring)
    if (bench != null)
      bench.ring_step();

endmodule
