// Small FIFO, built as a ring or as a shift register.
module kvc_log_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit SHIFT = 1'b0,  // narrow FIFOs whose head feeds wide enables
  parameter bit GATED = 1'b0   // a clock gate on every entry
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid
);

  localparam int POINTER_W = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;
  logic [DEPTH-1:0]            entry_load;
  logic [COUNT_W-1:0]          fill;

  // head_valid is a flop of its own, because it starts the pick logic of
  // every FIFO here.
  logic [COUNT_W-1:0] fill_next;

  assign fill_next = fill + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      head_valid <= 1'b0;
    end else begin
      fill <= fill_next;
      head_valid <= fill_next != '0;
    end
  end

  if (SHIFT) begin : g_shift

    // A pop moves every entry down one place, so a push lands one lower.
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_load[i] = 1'b0;
        entry_next[i] = push_data;
        if (pop) begin
          if (push && i == int'(fill) - 1) begin
            entry_load[i] = 1'b1;
          end else if (i < DEPTH - 1) begin
            entry_load[i] = 1'b1;
            entry_next[i] = entry[i+1];
          end
        end else if (push && i == int'(fill)) begin
          entry_load[i] = 1'b1;
        end
      end
    end

    assign head = entry[0];

  end else begin : g_ring

    // A pop moves only the read pointer, so no wide register waits on it.
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;

    function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
      advance = pointer == POINTER_W'(DEPTH - 1) ? '0 : pointer + 1'b1;
    endfunction

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        if (pop) begin
          read_pointer <= advance(read_pointer);
        end
        if (push) begin
          write_pointer <= advance(write_pointer);
        end
      end
    end

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_load[i] = push && write_pointer == POINTER_W'(i);
        entry_next[i] = push_data;
      end
    end

    assign head = entry[read_pointer];

  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] word;

    if (GATED) begin : g_gated
      logic entry_clk;

      kvc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= entry_next[i];
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (entry_load[i]) begin
          word <= entry_next[i];
        end
      end
    end

    assign entry[i] = word;
  end

endmodule
