// Event counters read through the ring snapshot, cleared by the core reset.
module kvc_counters
  import kvc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // EVENTS
  input  logic                     count_request,
  input  logic                     count_hit,
  input  logic                     count_miss,
  input  logic                     count_set,
  input  logic                     count_eviction,
  input  logic                     count_check,
  input  logic                     count_move,
  input  logic                     count_drop,
  input  logic [1:0]               get_corrected_words,
  input  logic [1:0]               get_uncorrectable_words,
  input  logic                     log_corrected_word,
  input  logic                     log_uncorrectable_word,
  input  logic                     count_swap_failure,
  input  logic                     count_stall,
  input  logic [5:0]               free_segments,

  output logic [COUNTERS*32-1:0]   counters
);

  // Events are registered first, so that the adders start from flops.
  logic [COUNT_STALL_CYCLES:0][1:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step[COUNT_REQUESTS] <= 2'(count_request);
      step[COUNT_HITS] <= 2'(count_hit);
      step[COUNT_MISSES] <= 2'(count_miss);
      step[COUNT_SETS] <= 2'(count_set);
      step[COUNT_EVICTIONS] <= 2'(count_eviction);
      step[COUNT_CHECKS] <= 2'(count_check);
      step[COUNT_MOVES] <= 2'(count_move);
      step[COUNT_DROPS] <= 2'(count_drop);
      step[COUNT_CORRECTED] <= get_corrected_words + 2'(log_corrected_word);
      step[COUNT_UNCORRECTABLE] <= get_uncorrectable_words + 2'(log_uncorrectable_word);
      step[COUNT_SWAP_FAILURES] <= 2'(count_swap_failure);
      step[COUNT_STALL_CYCLES] <= 2'(count_stall);
    end
  end

  // COUNTERS
  // Each counter is two 16-bit halves. Whether the low half is within 3 of
  // wrapping is registered one cycle ahead, so the carry into the high half
  // is two gates deep and both halves still change in the same cycle.
  logic [COUNT_STALL_CYCLES:0][31:0] count;

  for (genvar index = 0; index <= COUNT_STALL_CYCLES; index++) begin : g_count
    logic [31:0] value;
    logic [15:0] low_next;
    logic        carry;
    logic        near_wrap;

    assign carry = near_wrap & ((3'(value[1:0]) + 3'(step[index])) > 3'd3);
    assign low_next = value[15:0] + 16'(step[index]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
        near_wrap <= 1'b0;
      end else begin
        value[15:0] <= low_next;
        value[31:16] <= value[31:16] + 16'(carry);
        near_wrap <= &low_next[15:2];
      end
    end

    assign count[index] = value;
  end

  always_comb begin
    for (int index = 0; index <= COUNT_STALL_CYCLES; index++) begin
      counters[32*index +: 32] = count[index];
    end
    counters[32*COUNT_FREE_SEGMENTS +: 32] = 32'(free_segments);
  end

endmodule
