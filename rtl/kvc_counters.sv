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

  // Events are registered first, so that the adders start from flops. The
  // event sources are cleared by the core reset, so this register needs no
  // reset of its own.
  logic [COUNT_STALL_CYCLES:0][1:0] step;

  always_ff @(posedge clk) begin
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

  // The counters take the reset through a stage of their own, next to them.
  // No event is counted within hundreds of cycles of a core reset.
  logic counters_rst_n;

  always_ff @(posedge clk) begin
    counters_rst_n <= rst_n;
  end

  // COUNTERS
  // Each counter is four bytes. Whether the low byte is within 3 of wrapping,
  // and whether each middle byte is all ones, is registered one cycle ahead,
  // so every carry is a few gates deep and all bytes change in the same cycle.
  logic [COUNT_STALL_CYCLES:0][31:0] count;

  for (genvar index = 0; index <= COUNT_STALL_CYCLES; index++) begin : g_count
    logic [31:0] value;
    logic [31:0] value_next;
    logic [3:1]  carry;        // into each upper byte
    logic        near_wrap;    // low byte at 252 or more
    logic [2:1]  full_byte;    // middle byte at 255

    assign carry[1] = near_wrap & ((3'(value[1:0]) + 3'(step[index])) > 3'd3);
    assign carry[2] = carry[1] & full_byte[1];
    assign carry[3] = carry[2] & full_byte[2];

    assign value_next[7:0] = value[7:0] + 8'(step[index]);
    assign value_next[15:8] = value[15:8] + 8'(carry[1]);
    assign value_next[23:16] = value[23:16] + 8'(carry[2]);
    assign value_next[31:24] = value[31:24] + 8'(carry[3]);

    always_ff @(posedge clk) begin
      if (!counters_rst_n) begin
        value <= '0;
        near_wrap <= 1'b0;
        full_byte <= '0;
      end else begin
        value <= value_next;
        near_wrap <= &value_next[7:2];
        full_byte[1] <= &value_next[15:8];
        full_byte[2] <= &value_next[23:16];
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
