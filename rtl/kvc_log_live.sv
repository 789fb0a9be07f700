// Live words of every segment, kept exact through a short update pipeline.
module kvc_log_live
  import kvc_pkg::*;
#(
  parameter int FREES = SHARDS,
  parameter int WORDS_W = $clog2(SEGMENT_WORDS + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              alloc_valid,
  input  logic [4:0]                        alloc_segment,
  input  logic [2:0]                        alloc_words,      // 1 to 4, a SET and a copy together

  input  logic [FREES-1:0]                  free_valid,
  input  logic [FREES-1:0][4:0]             free_segment,
  input  logic [FREES-1:0]                  free_two_word,

  input  logic                              clear_valid,
  input  logic [4:0]                        clear_segment,
  output logic                              clear_done,        // the clear has reached the counters

  output logic [SEGMENTS-1:0][WORDS_W-1:0]  live_words
);

  localparam int DELTA_W = $clog2(2 * FREES + 1) + 1;   // signed, -2 * FREES to +4

  // The pipeline registers below take new values in every cycle from sources
  // that the core reset clears, so they are flushed long before rst_n ends
  // and carry no reset of their own.

  // EVENT REGISTERS
  // Each event is decoded to its segment before the register.
  logic [2:0][SEGMENTS-1:0]       alloc_bits;    // one, two and four words
  logic [FREES-1:0][SEGMENTS-1:0] free_one;
  logic [FREES-1:0][SEGMENTS-1:0] free_two;
  logic [SEGMENTS-1:0]            clear_hit;
  logic                           clear_seen;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      for (int b = 0; b < 3; b++) begin
        alloc_bits[b][s] <= alloc_valid && alloc_words[b] && alloc_segment == 5'(s);
      end
      clear_hit[s] <= clear_valid && clear_segment == 5'(s);
      for (int e = 0; e < FREES; e++) begin
        free_one[e][s] <= free_valid[e] && !free_two_word[e] && free_segment[e] == 5'(s);
        free_two[e][s] <= free_valid[e] && free_two_word[e] && free_segment[e] == 5'(s);
      end
    end
    clear_seen <= clear_valid;
  end

  // PER-SEGMENT CHANGE
  logic [SEGMENTS-1:0][DELTA_W-1:0] delta;
  logic [SEGMENTS-1:0][DELTA_W-1:0] delta_q;
  logic [SEGMENTS-1:0]              clear_q;

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      delta[s] = DELTA_W'(alloc_bits[0][s]) + DELTA_W'({alloc_bits[1][s], 1'b0}) + DELTA_W'({alloc_bits[2][s], 2'b0});
      for (int e = 0; e < FREES; e++) begin
        delta[s] = delta[s] - DELTA_W'(free_one[e][s]) - DELTA_W'({free_two[e][s], 1'b0});
      end
    end
  end

  always_ff @(posedge clk) begin
    delta_q <= delta;
    clear_q <= clear_hit;
    clear_done <= clear_seen;
  end

  // COUNTERS
  // The counts have a reset stage of their own, since nothing allocates or
  // frees within hundreds of cycles of a core reset. A count that would go
  // below zero stops at zero. That only happens when a record with an
  // unreadable header and key was left behind in a cleaned segment.
  logic                           counts_rst_n;
  logic [SEGMENTS-1:0][WORDS_W:0] next_words;

  always_ff @(posedge clk) begin
    counts_rst_n <= rst_n;
  end

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      next_words[s] = {1'b0, live_words[s]} + {{(WORDS_W + 1 - DELTA_W){delta_q[s][DELTA_W-1]}}, delta_q[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (!counts_rst_n || clear_q[s] || next_words[s][WORDS_W]) begin
        live_words[s] <= '0;
      end else begin
        live_words[s] <= next_words[s][WORDS_W-1:0];
      end
    end
  end

endmodule
