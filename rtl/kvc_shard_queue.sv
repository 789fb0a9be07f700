// Shard input queue of whole entries behind the port register, one clock gate per entry.
module kvc_shard_queue #(
  parameter int WIDTH = 8,
  parameter int HEAD_W = 8,   // low bits of an entry that the issue logic reads
  parameter int DEPTH = 4,
  localparam int INDEX_W = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               in_valid,    // port, registered here
  input  logic [WIDTH-1:0]   in_data,

  output logic               head_valid,
  output logic [HEAD_W-1:0]  head_data,
  output logic [INDEX_W-1:0] head_index,
  input  logic               issue,

  input  logic [INDEX_W-1:0] read_index,  // entry of an issued op, held until its result leaves
  output logic [WIDTH-1:0]   read_data
);

  // PORT REGISTER
  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             port_clk;

  kvc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  // POINTERS
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] after_head;  // head_index + 1
  logic [INDEX_W:0]   waiting;     // written but not issued
  logic               queued;      // waiting is not zero

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      head_index <= '0;
      after_head <= INDEX_W'(1 % DEPTH);
      waiting <= '0;
      queued <= 1'b0;
    end else begin
      if (port_valid) begin
        write_index <= next_index(write_index);
      end
      if (issue) begin
        head_index <= after_head;
        after_head <= next_index(after_head);
      end
      waiting <= waiting + port_valid - issue;
      queued <= (waiting + port_valid - issue) != '0;
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid && write_index == INDEX_W'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port_data;
    end

    assign entry[k] = stored;
  end

  // HEAD
  // The head fields are kept in a register one cycle ahead, so the issue
  // compare starts at a flop and not at the end of a DEPTH-way mux. With
  // nothing waiting the port register is the head, and it issues in the
  // cycle it is written into the queue.
  logic [HEAD_W-1:0] head_copy;
  logic [HEAD_W-1:0] after_head_data;

  assign after_head_data = entry[after_head][HEAD_W-1:0];

  always_ff @(posedge clk) begin
    if (issue && waiting > (INDEX_W+1)'(1)) begin
      head_copy <= after_head_data;
    end else if (issue || !queued) begin
      head_copy <= port_data[HEAD_W-1:0];
    end
  end

  assign head_valid = queued || port_valid;
  assign head_data = queued ? head_copy : port_data[HEAD_W-1:0];

  // READ PORT
  assign read_data = entry[read_index];

endmodule
