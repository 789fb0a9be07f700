module kvc_tb;

  import kvc_pkg::*;
  import kvc_bench_pkg::*;

  kvc_tb_port port ();
  kvc_bench   bench;

  // DUT INPUTS
  // Each input reaches the DUT through a nonblocking copy of the interface,
  // because Verilator 5.046 evaluates a net of the flat netlist that depends
  // only on inputs written through the virtual interface, and feeds a clock
  // gate, in its time-0 settle pass alone. A blocking copy counts as
  // combinational logic and fails the same way.
  logic                   rst_n = 1'b0;
  logic                   rst_ring_n = 1'b0;
  logic                   req_valid = 1'b0;
  logic [REQUEST_W-1:0]   req_data = '0;
  logic                   resp_ready = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic [47:0]            ring_in_data = '0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  always @(port.rst_n)
    rst_n <= port.rst_n;

  always @(port.rst_ring_n)
    rst_ring_n <= port.rst_ring_n;

  always @(port.req_valid)
    req_valid <= port.req_valid;

  always @(port.req_data)
    req_data <= port.req_data;

  always @(port.resp_ready)
    resp_ready <= port.resp_ready;

  always @(port.ring_in_valid)
    ring_in_valid <= port.ring_in_valid;

  always @(port.ring_in_data)
    ring_in_data <= port.ring_in_data;

  always @(port.scan_en)
    scan_en <= port.scan_en;

  always @(port.scan_in)
    scan_in <= port.scan_in;

  kvc_engine dut (
    .clk            (port.clk),
    .rst_n          (rst_n),
    .clk_ring       (port.clk_ring),
    .rst_ring_n     (rst_ring_n),
    .req_valid      (req_valid),
    .req_ready      (port.req_ready),
    .req_data       (req_data),
    .resp_valid     (port.resp_valid),
    .resp_ready     (resp_ready),
    .resp_data      (port.resp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (port.ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (port.ring_out_valid),
    .ring_out_data  (port.ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
