// Dispatch to the shards under per-shard credits, with SET space from the log manager.
module kvc_dispatch
  import kvc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // CHECKED REQUEST
  input  logic                   checked_valid,
  output logic                   checked_taken,
  input  logic                   checked_error,
  input  logic                   checked_set,
  input  logic                   checked_two_word,
  input  logic [21:0]            checked_hash,
  input  logic [15:0]            checked_id,
  input  logic [5:0]             checked_length,
  input  logic [127:0]           checked_key,
  input  logic [319:0]           checked_value,

  // SET ALLOCATION
  output logic                   set_alloc_valid,
  output logic                   set_alloc_two_word,
  input  logic                   set_alloc_ready,
  input  logic [11:0]            set_alloc_pointer,

  // SHARDS
  output logic [SHARDS-1:0]      disp_valid,
  output logic [DISPATCH_W-1:0]  disp_data,
  input  logic [SHARDS-1:0]      disp_credit,

  // CHECK ERRORS
  output logic                   error_valid,
  output logic [15:0]            error_id,
  input  logic                   error_taken,

  // EVENTS
  output logic                   space_stall        // a SET waited for a free segment
);

  localparam int CREDIT_W = $clog2(SHARD_QUEUE_DEPTH + 1);

  logic [1:0]                      shard;
  logic [SHARDS-1:0][CREDIT_W-1:0] credit;
  logic [SHARDS-1:0]               credit_available;   // credit[s] != 0, kept as a flop
  logic                            send;
  logic                            error_space;

  assign shard = checked_hash[1:0];

  // A SET holds everything behind it until the log manager gives it space.
  assign set_alloc_valid = checked_valid & ~checked_error & checked_set & credit_available[shard];
  assign set_alloc_two_word = checked_two_word;
  assign send = checked_valid & ~checked_error & credit_available[shard] & (~checked_set | set_alloc_ready);
  assign checked_taken = send | (checked_valid & checked_error & error_space);

  // CREDITS
  for (genvar s = 0; s < SHARDS; s++) begin : g_credit
    logic spend;

    assign spend = send & (shard == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= CREDIT_W'(SHARD_QUEUE_DEPTH);
        credit_available[s] <= 1'b1;
      end else begin
        credit[s] <= credit[s] - CREDIT_W'(spend) + CREDIT_W'(disp_credit[s]);
        credit_available[s] <= disp_credit[s] | (spend ? credit[s] > CREDIT_W'(1) : credit[s] != '0);
      end
    end
  end

  // DISPATCH REGISTER
  // One data register serves all four shards. Only the addressed shard sees disp_valid.
  dispatch_t outgoing;
  logic      outgoing_clk;

  kvc_clock_gate u_outgoing_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (outgoing_clk)
  );

  always_ff @(posedge outgoing_clk) begin
    outgoing.opcode <= checked_set ? OP_SET : OP_GET;
    outgoing.id <= checked_id;
    outgoing.length <= checked_length;
    outgoing.key <= checked_key;
    outgoing.value <= checked_value;
    outgoing.pointer <= checked_set ? set_alloc_pointer : 12'd0;
    outgoing.bucket <= checked_hash[9:2];
    outgoing.tag <= checked_hash[21:10];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
      space_stall <= 1'b0;
    end else begin
      space_stall <= set_alloc_valid & ~set_alloc_ready;
      for (int s = 0; s < SHARDS; s++) begin
        disp_valid[s] <= send & (shard == 2'(s));
      end
    end
  end

  assign disp_data = outgoing;

  // ERROR QUEUE
  // Two entries, with the head in a fixed register and the flags kept as
  // flops, because they feed the scheduler's read arbiter.
  logic [15:0] error_spare;
  logic        error_spare_valid;
  logic        error_push;
  logic        error_pop;

  assign error_space = ~error_spare_valid;
  assign error_push = checked_valid & checked_error & error_space;
  assign error_pop = error_valid & error_taken;

  always_ff @(posedge clk) begin
    if ((error_push & (~error_valid | error_pop)) | (error_pop & error_spare_valid)) begin
      error_id <= error_spare_valid ? error_spare : checked_id;
    end
    if (error_push & error_valid & ~error_pop) begin
      error_spare <= checked_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_spare_valid <= 1'b0;
    end else begin
      error_valid <= error_push | error_spare_valid | (error_valid & ~error_pop);
      error_spare_valid <= (error_spare_valid & ~error_pop) | (error_push & error_valid & ~error_pop);
    end
  end

endmodule
