// Response path: record header and key checks, response format, response queue and the output stage.
module kvc_response
  import kvc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // GRANTS OF THIS CYCLE
  input  logic                   pick_read,
  input  logic                   pick_set,

  // READ PICK
  input  logic                   read_found,
  input  logic                   read_none,
  input  logic                   read_error,
  input  logic [15:0]            read_id,
  input  logic [5:0]             read_length,
  input  logic                   read_two_word,
  input  logic                   read_first_bank,
  input  logic [127:0]           read_key,

  // SET PICK
  input  logic                   set_valid,
  input  logic [15:0]            set_id,
  input  logic [5:0]             set_length,
  input  logic [5:0]             set_freed_length,

  // CORRECTED STORE WORDS
  input  logic [1:0][255:0]      read_data,
  input  logic [1:0][7:0]        read_corrected,
  input  logic [1:0][7:0]        read_uncorrectable,

  // PLACE FOR NEW PICKS
  output logic                   room_one,
  output logic                   room_two,

  // RESPONSE PORT
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [RESPONSE_W-1:0]  resp_data,

  // EVENTS
  output logic                   count_hit,
  output logic                   count_miss,
  output logic [1:0]             get_corrected_words,
  output logic [1:0]             get_uncorrectable_words
);

  localparam int DEPTH = 8;              // queue entries behind the skid and output registers
  localparam int CAPACITY = DEPTH + 2;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic        found;
    logic        none;
    logic        error;
    logic [15:0] id;
    logic [5:0]  length;                 // record length
    logic        two_word;
    logic        first_bank;
  } read_stage_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] id;
    logic [5:0]  length;                 // value bytes
    logic [5:0]  freed_length;
  } set_stage_t;

  typedef struct packed {
    logic        uncorrectable;
    logic        corrected;
    logic [5:0]  freed_length;
    logic [5:0]  length;
    logic [1:0]  status;
    logic [15:0] id;
  } summary_t;                           // resp_data bits 31:0

  // READ PIPELINE
  // One stage for each cycle of the store read: access, capture, correction
  // and the compare below.
  read_stage_t  access_stage;
  read_stage_t  capture_stage;
  read_stage_t  correct_stage;
  read_stage_t  compare_stage;
  logic [127:0] access_key;
  logic [127:0] capture_key;
  logic [127:0] correct_key;
  logic [127:0] compare_key;
  logic [31:0]  key_hash;
  logic [21:0]  capture_hash;
  logic [21:0]  correct_hash;
  logic [21:0]  compare_hash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_stage <= '0;
      capture_stage <= '0;
      correct_stage <= '0;
      compare_stage <= '0;
    end else begin
      access_stage.found <= read_found;
      access_stage.none <= read_none;
      access_stage.error <= read_error;
      access_stage.id <= read_id;
      access_stage.length <= read_length;
      access_stage.two_word <= read_two_word;
      access_stage.first_bank <= read_first_bank;
      capture_stage <= access_stage;
      correct_stage <= capture_stage;
      compare_stage <= correct_stage;
    end
  end

  kvc_crc32c u_crc (
    .key (access_key),
    .crc (key_hash)
  );

  logic access_clk;
  logic capture_clk;
  logic correct_clk;
  logic compare_clk;

  kvc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read_found),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  kvc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_stage.found),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  kvc_clock_gate u_correct_gate (
    .clk         (clk),
    .enable      (capture_stage.found),
    .test_enable (scan_en),
    .gated_clk   (correct_clk)
  );

  kvc_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (correct_stage.found),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge access_clk) begin
    access_key <= read_key;
  end

  always_ff @(posedge capture_clk) begin
    capture_key <= access_key;
    capture_hash <= key_hash[21:0];
  end

  always_ff @(posedge correct_clk) begin
    correct_key <= capture_key;
    correct_hash <= capture_hash;
  end

  always_ff @(posedge compare_clk) begin
    compare_key <= correct_key;
    compare_hash <= correct_hash;
  end

  // SET PIPELINE
  // SET responses take as many stages as a read so that responses of one
  // shard stay in request order.
  localparam int SET_STAGES = 4;

  set_stage_t set_stage [SET_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SET_STAGES; stage++) begin
        set_stage[stage] <= '0;
      end
    end else begin
      set_stage[0].valid <= set_valid;
      set_stage[0].id <= set_id;
      set_stage[0].length <= set_length;
      set_stage[0].freed_length <= set_freed_length;
      for (int stage = 1; stage < SET_STAGES; stage++) begin
        set_stage[stage] <= set_stage[stage-1];
      end
    end
  end

  // RECORD CHECKS
  // Header and key are compared in both banks at once, and the record's
  // first bank selects the result afterwards, to keep the bank select off
  // the compare.
  logic [1:0]   bank_header_ok;
  logic [1:0]   bank_key_ok;
  logic [5:0]   expected_kind;
  logic         record_ok;
  logic [255:0] first_word;
  logic [255:0] second_word;
  logic         first_corrected;
  logic         second_corrected;
  logic         first_uncorrectable;
  logic         second_uncorrectable;
  logic         any_corrected;
  logic         any_uncorrectable;

  assign expected_kind = compare_stage.two_word ? TYPE_TWO_WORD : TYPE_ONE_WORD;

  for (genvar b = 0; b < 2; b++) begin : g_check
    header_t header;

    assign header = header_t'(read_data[b][31:0]);
    assign bank_header_ok[b] = (header.kind == expected_kind)
                             & (header.zero == 2'd0)
                             & ({header.tag, header.bucket, header.shard} == compare_hash);
    assign bank_key_ok[b] = read_data[b][159:32] == compare_key;
  end

  assign record_ok = compare_stage.first_bank ? (bank_header_ok[1] & bank_key_ok[1]) : (bank_header_ok[0] & bank_key_ok[0]);
  assign first_word = read_data[compare_stage.first_bank];
  assign second_word = read_data[~compare_stage.first_bank];

  assign first_corrected = |read_corrected[compare_stage.first_bank];
  assign second_corrected = compare_stage.two_word & (|read_corrected[~compare_stage.first_bank]);
  assign first_uncorrectable = |read_uncorrectable[compare_stage.first_bank];
  assign second_uncorrectable = compare_stage.two_word & (|read_uncorrectable[~compare_stage.first_bank]);
  assign any_corrected = first_corrected | second_corrected;
  assign any_uncorrectable = first_uncorrectable | second_uncorrectable;

  // FORMAT
  summary_t     read_summary;
  logic         read_hit;
  logic [319:0] record_value;

  assign read_hit = compare_stage.found & ~any_uncorrectable & record_ok;

  always_comb begin
    read_summary = '0;
    read_summary.id = compare_stage.id;
    if (compare_stage.error) begin
      read_summary.status = STATUS_ERROR;
    end else if (compare_stage.none) begin
      read_summary.status = STATUS_MISS;
    end else if (any_uncorrectable) begin
      read_summary.status = STATUS_ERROR;
      read_summary.uncorrectable = 1'b1;
      read_summary.corrected = any_corrected;
    end else if (record_ok) begin
      read_summary.status = STATUS_HIT;
      read_summary.length = compare_stage.length - 6'd16;
      read_summary.corrected = any_corrected;
    end else begin
      read_summary.status = STATUS_MISS;
      read_summary.corrected = any_corrected;
    end
  end

  assign record_value = {compare_stage.two_word ? second_word[255:32] : 224'd0, first_word[255:160]};

  summary_t set_summary;

  always_comb begin
    set_summary = '0;
    set_summary.id = set_stage[SET_STAGES-1].id;
    set_summary.status = STATUS_SET_DONE;
    set_summary.length = set_stage[SET_STAGES-1].length;
    set_summary.freed_length = set_stage[SET_STAGES-1].freed_length;
  end

  // EVENTS
  logic arrive_read;
  logic arrive_set;

  assign arrive_read = compare_stage.found | compare_stage.none | compare_stage.error;
  assign arrive_set = set_stage[SET_STAGES-1].valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hit <= 1'b0;
      count_miss <= 1'b0;
      get_corrected_words <= 2'd0;
      get_uncorrectable_words <= 2'd0;
    end else begin
      count_hit <= arrive_read & (read_summary.status == STATUS_HIT);
      count_miss <= arrive_read & (read_summary.status == STATUS_MISS);
      get_corrected_words <= compare_stage.found ? (2'(first_corrected) + 2'(second_corrected)) : 2'd0;
      get_uncorrectable_words <= compare_stage.found ? (2'(first_uncorrectable) + 2'(second_uncorrectable)) : 2'd0;
    end
  end

  // RESPONSE QUEUE
  // Up to two responses arrive in a cycle, a read and a SET of different
  // shards. When the queue is empty and the skid register free, the first
  // goes straight on to the output stage. The queue is written through two
  // ports, the value only through the read port, and the value of every
  // non-HIT is masked on the way out.
  logic [DEPTH-1:0]  head_select;        // one-hot
  logic [DEPTH-1:0]  tail_select;        // one-hot
  logic [DEPTH-1:0]  tail_second;
  logic [COUNT_W-1:0] queue_count;
  logic              queue_empty;
  logic              skid_valid;
  logic              stage_ready;        // the output stage takes a response
  logic              bypass;
  logic              push_read;
  logic              push_set;
  logic              pop;
  summary_t          queue_summary [DEPTH];
  logic [319:0]      queue_value [DEPTH];

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select);
    return {select[DEPTH-2:0], select[DEPTH-1]};
  endfunction

  assign queue_empty = queue_count == '0;
  assign stage_ready = ~skid_valid;
  assign bypass = queue_empty & stage_ready;
  assign push_read = arrive_read & ~bypass;
  assign push_set = arrive_set & ~(bypass & ~arrive_read);
  assign pop = ~queue_empty & stage_ready;
  assign tail_second = rotate(tail_select);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queue
    logic         write_read;
    logic         write_set;
    logic         slot_clk;
    summary_t     slot_summary;
    logic [319:0] slot_value;

    assign write_read = push_read & tail_select[slot];
    assign write_set = push_set & (push_read ? tail_second[slot] : tail_select[slot]);

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_read | write_set),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_summary <= write_read ? read_summary : set_summary;
      slot_value <= record_value;
    end

    assign queue_summary[slot] = slot_summary;
    assign queue_value[slot] = slot_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= DEPTH'(1);
      tail_select <= DEPTH'(1);
      queue_count <= '0;
    end else begin
      if (pop) begin
        head_select <= rotate(head_select);
      end
      if (push_read && push_set) begin
        tail_select <= rotate(tail_second);
      end else if (push_read || push_set) begin
        tail_select <= tail_second;
      end
      queue_count <= queue_count + COUNT_W'(push_read) + COUNT_W'(push_set) - COUNT_W'(pop);
    end
  end

  // STAGE INPUT
  summary_t     head_summary;
  logic [319:0] head_value;
  summary_t     next_summary;
  logic [319:0] next_value;
  logic         next_valid;

  always_comb begin
    head_summary = '0;
    head_value = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_summary = head_summary | (queue_summary[slot] & {32{head_select[slot]}});
      head_value = head_value | (queue_value[slot] & {320{head_select[slot]}});
    end
  end

  always_comb begin
    if (!queue_empty) begin
      next_summary = head_summary;
      next_value = head_value & {320{head_summary.status == STATUS_HIT}};
    end else if (arrive_read) begin
      next_summary = read_summary;
      next_value = record_value & {320{read_hit}};
    end else begin
      next_summary = set_summary;
      next_value = '0;
    end
  end

  assign next_valid = ~queue_empty | arrive_read | arrive_set;

  // OUTPUT STAGE
  // resp_ready reaches only the load of the output register and the skid
  // flag. Everything behind the stage sees the registered skid flag, and the
  // skid register keeps the response that was on its way when resp_ready fell.
  // Neither clock gate enable depends on resp_ready, because a clock gate is
  // clocked well ahead of its registers and the port's budget left no time for
  // its setup. The output register holds through its data instead, and the
  // skid register loads whenever it is free, its content counting only once
  // the skid flag is set.
  logic         output_load;
  logic         skid_load;
  logic         output_clk;
  logic         skid_clk;
  summary_t     output_summary;
  logic [319:0] output_value;
  summary_t     skid_summary;
  logic [319:0] skid_value;

  assign output_load = ~resp_valid | resp_ready;
  assign skid_load = next_valid & stage_ready;

  kvc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (skid_valid | next_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  kvc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      output_summary <= skid_valid ? skid_summary : next_summary;
      output_value <= skid_valid ? skid_value : next_value;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_summary <= next_summary;
    skid_value <= next_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        resp_valid <= skid_valid | next_valid;
        skid_valid <= 1'b0;
      end else if (next_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  assign resp_data = {32'd0, output_value, output_summary};

  // ROOM
  // Every pick holds a place from its grant until its response is taken, so
  // the queue never overflows. The count is prepared for both values of
  // resp_ready, which only selects between them.
  logic [3:0] outstanding;
  logic [3:0] kept_next;
  logic [3:0] taken_next;
  logic       response_taken;

  assign kept_next = outstanding + 4'(pick_read) + 4'(pick_set);
  assign taken_next = kept_next - 4'd1;
  assign response_taken = resp_valid & resp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      room_one <= 1'b0;
      room_two <= 1'b0;
    end else if (response_taken) begin
      outstanding <= taken_next;
      room_one <= taken_next < 4'(CAPACITY);
      room_two <= taken_next < 4'(CAPACITY - 1);
    end else begin
      outstanding <= kept_next;
      room_one <= kept_next < 4'(CAPACITY);
      room_two <= kept_next < 4'(CAPACITY - 1);
    end
  end

endmodule
