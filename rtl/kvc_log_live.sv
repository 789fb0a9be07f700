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
  input  logic                              alloc_two_word,

  input  logic [FREES-1:0]                  free_valid,
  input  logic [FREES-1:0][4:0]             free_segment,
  input  logic [FREES-1:0]                  free_two_word,

  input  logic                              clear_valid,
  input  logic [4:0]                        clear_segment,
  output logic                              clear_done,        // the clear has reached the counters

  output logic [SEGMENTS-1:0][WORDS_W-1:0]  live_words
);

  localparam int DEC_W = $clog2(2 * FREES + 1);

  // EVENT REGISTERS
  // The frees are decoded before their register, so the sums below start
  // from one-hot vectors.
  logic                           alloc_valid_q;
  logic [4:0]                     alloc_segment_q;
  logic                           alloc_two_word_q;
  logic [FREES-1:0][SEGMENTS-1:0] hit;
  logic [FREES-1:0]               free_two_word_q;
  logic                           clear_valid_q;
  logic [4:0]                     clear_segment_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      hit <= '0;
      clear_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
      for (int e = 0; e < FREES; e++) begin
        hit[e] <= free_valid[e] ? SEGMENTS'(1) << free_segment[e] : '0;
      end
      clear_valid_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_segment_q <= alloc_segment;
    alloc_two_word_q <= alloc_two_word;
    free_two_word_q <= free_two_word;
    clear_segment_q <= clear_segment;
  end

  // PER-SEGMENT SUMS
  // A segment loses one word for every free that hits it and one more for
  // every two-word record among them.
  logic [SEGMENTS-1:0][1:0]       increment;
  logic [SEGMENTS-1:0][DEC_W-1:0] decrement;

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      increment[s] = alloc_valid_q && alloc_segment_q == 5'(s) ? {alloc_two_word_q, !alloc_two_word_q} : 2'd0;
      decrement[s] = '0;
      for (int e = 0; e < FREES; e++) begin
        decrement[s] = decrement[s] + DEC_W'(hit[e][s]) + DEC_W'(hit[e][s] && free_two_word_q[e]);
      end
    end
  end

  logic [SEGMENTS-1:0][1:0]       increment_q;
  logic [SEGMENTS-1:0][DEC_W-1:0] decrement_q;
  logic [SEGMENTS-1:0]            clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      decrement_q <= '0;
      clear_q <= '0;
      clear_done <= 1'b0;
    end else begin
      increment_q <= increment;
      decrement_q <= decrement;
      for (int s = 0; s < SEGMENTS; s++) begin
        clear_q[s] <= clear_valid_q && clear_segment_q == 5'(s);
      end
      clear_done <= clear_valid_q;
    end
  end

  // COUNTERS
  // A count that would go below zero stops at zero. That only happens when a
  // record with an unreadable header and key was left behind in a cleaned segment.
  logic [SEGMENTS-1:0][WORDS_W:0] next_words;

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      next_words[s] = {1'b0, live_words[s]} + (WORDS_W+1)'(increment_q[s]) - (WORDS_W+1)'(decrement_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (!rst_n || clear_q[s] || next_words[s][WORDS_W]) begin
        live_words[s] <= '0;
      end else begin
        live_words[s] <= next_words[s][WORDS_W-1:0];
      end
    end
  end

endmodule
