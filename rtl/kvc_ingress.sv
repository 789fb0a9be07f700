// Request ingress: boundary buffer, then hash, shard select and request checks.
module kvc_ingress
  import kvc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 core_ready,        // shards and log manager initialised

  // REQUEST PORT
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [REQUEST_W-1:0] req_data,

  // CHECKED REQUEST
  output logic                 checked_valid,
  input  logic                 checked_taken,
  output logic                 checked_error,     // reserved opcode or length above 40
  output logic                 checked_set,
  output logic                 checked_two_word,
  output logic [21:0]          checked_hash,
  output logic [15:0]          checked_id,
  output logic [5:0]           checked_length,
  output logic [127:0]         checked_key,
  output logic [319:0]         checked_value,     // bytes at and above the length cleared

  // EVENTS
  output logic                 accepted
);

  typedef struct packed {
    logic [319:0] value;
    logic [127:0] key;
    logic [5:0]   length;
    logic [15:0]  id;
    logic [1:0]   opcode;
  } entry_t;

  // BOUNDARY BUFFER
  // req_ready is a register, so a request can arrive in the cycle after the
  // buffer fills up. The spare entry takes it. The head always sits in the
  // first entry, so the hash starts from a flop and not from a wide read mux.
  request_t    request;
  entry_t      incoming;
  entry_t      head;
  entry_t      spare;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        spare_load;

  assign request = request_t'(req_data);
  assign incoming = {request.value, request.key, request.length, request.id, request.opcode};
  assign push = req_valid & req_ready;
  assign pop = (count != 2'd0) & (~checked_valid | checked_taken);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // The entries load whenever a request could be taken, valid or not, so that
  // req_valid reaches no clock-gate enable. The count alone says which entries
  // hold a request. With two entries held req_ready is low, so no push meets a
  // full buffer.
  assign head_load = (req_ready & ((count == 2'd0) | pop)) | (pop & count[1]);
  assign spare_load = req_ready & (count == 2'd1) & ~pop;

  logic head_clk;
  logic spare_clk;

  kvc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  kvc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= count[1] ? spare : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      req_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      count <= count_next;
      req_ready <= core_ready & (count_next != 2'd2);
      accepted <= push;
    end
  end

  // HASH AND CHECKS
  logic [31:0]  crc;
  logic [319:0] value_mask;

  kvc_crc32c u_crc (
    .key (head.key),
    .crc (crc)
  );

  always_comb begin
    for (int byte_index = 0; byte_index < MAX_VALUE_BYTES; byte_index++) begin
      value_mask[8*byte_index +: 8] = {8{6'(byte_index) < head.length}};
    end
  end

  // CHECKED REGISTER
  logic checked_clk;

  kvc_clock_gate u_checked_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (checked_clk)
  );

  always_ff @(posedge checked_clk) begin
    checked_error <= head.opcode[1] | (head.length > 6'(MAX_VALUE_BYTES));
    checked_set <= head.opcode == OP_SET;
    checked_two_word <= head.length > 6'd12;
    checked_hash <= crc[21:0];
    checked_id <= head.id;
    checked_length <= head.length;
    checked_key <= head.key;
    checked_value <= head.value & value_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
    end else if (pop) begin
      checked_valid <= 1'b1;
    end else if (checked_taken) begin
      checked_valid <= 1'b0;
    end
  end

endmodule
