// Response path: record header and key checks, response format, response queue and the output register.
module kvc_response
  import kvc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // READ PICK
  input  logic                   read_valid,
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

  localparam int DEPTH = 6;              // queue entries behind the output register
  localparam int CAPACITY = DEPTH + 1;
  localparam int SLOT_W = $clog2(DEPTH);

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
  read_stage_t  issue_stage;
  read_stage_t  access_stage;
  read_stage_t  capture_stage;
  read_stage_t  correct_stage;
  logic [127:0] issue_key;
  logic [127:0] access_key;
  logic [127:0] capture_key;
  logic [127:0] correct_key;
  logic [31:0]  key_hash;
  logic [21:0]  access_hash;
  logic [21:0]  capture_hash;
  logic [21:0]  correct_hash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_stage <= '0;
      access_stage <= '0;
      capture_stage <= '0;
      correct_stage <= '0;
    end else begin
      issue_stage <= '{found: read_found, none: read_none, error: read_error, id: read_id, length: read_length, two_word: read_two_word, first_bank: read_first_bank};
      access_stage <= issue_stage;
      capture_stage <= access_stage;
      correct_stage <= capture_stage;
    end
  end

  kvc_crc32c u_crc (
    .key (issue_key),
    .crc (key_hash)
  );

  logic issue_clk;
  logic access_clk;
  logic capture_clk;
  logic correct_clk;

  kvc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (read_found),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  kvc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issue_stage.found),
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

  always_ff @(posedge issue_clk) begin
    issue_key <= read_key;
  end

  always_ff @(posedge access_clk) begin
    access_key <= issue_key;
    access_hash <= key_hash[21:0];
  end

  always_ff @(posedge capture_clk) begin
    capture_key <= access_key;
    capture_hash <= access_hash;
  end

  always_ff @(posedge correct_clk) begin
    correct_key <= capture_key;
    correct_hash <= capture_hash;
  end

  // SET PIPELINE
  // SET responses wait as many cycles as a read so that responses of one
  // shard stay in request order.
  localparam int SET_STAGES = 5;

  set_stage_t set_stage [SET_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SET_STAGES; stage++) begin
        set_stage[stage] <= '0;
      end
    end else begin
      set_stage[0] <= '{valid: set_valid, id: set_id, length: set_length, freed_length: set_freed_length};
      for (int stage = 1; stage < SET_STAGES; stage++) begin
        set_stage[stage] <= set_stage[stage-1];
      end
    end
  end

  // RECORD CHECKS
  logic [255:0] first_word;
  logic [255:0] second_word;
  header_t      header;
  logic         header_ok;
  logic         key_ok;
  logic         first_corrected;
  logic         second_corrected;
  logic         first_uncorrectable;
  logic         second_uncorrectable;
  logic         any_corrected;
  logic         any_uncorrectable;

  assign first_word = read_data[correct_stage.first_bank];
  assign second_word = read_data[~correct_stage.first_bank];
  assign header = header_t'(first_word[31:0]);

  assign header_ok = (header.kind == (correct_stage.two_word ? TYPE_TWO_WORD : TYPE_ONE_WORD))
                   & (header.zero == 2'd0)
                   & ({header.tag, header.bucket, header.shard} == correct_hash);
  assign key_ok = first_word[159:32] == correct_key;

  assign first_corrected = |read_corrected[correct_stage.first_bank];
  assign second_corrected = correct_stage.two_word & (|read_corrected[~correct_stage.first_bank]);
  assign first_uncorrectable = |read_uncorrectable[correct_stage.first_bank];
  assign second_uncorrectable = correct_stage.two_word & (|read_uncorrectable[~correct_stage.first_bank]);
  assign any_corrected = first_corrected | second_corrected;
  assign any_uncorrectable = first_uncorrectable | second_uncorrectable;

  assign get_corrected_words = correct_stage.found ? (2'(first_corrected) + 2'(second_corrected)) : 2'd0;
  assign get_uncorrectable_words = correct_stage.found ? (2'(first_uncorrectable) + 2'(second_uncorrectable)) : 2'd0;

  // FORMAT
  summary_t     summary;
  logic [319:0] record_value;

  always_comb begin
    summary = '0;
    summary.id = correct_stage.id;
    if (correct_stage.error) begin
      summary.status = STATUS_ERROR;
    end else if (correct_stage.none) begin
      summary.status = STATUS_MISS;
    end else if (any_uncorrectable) begin
      summary.status = STATUS_ERROR;
      summary.uncorrectable = 1'b1;
      summary.corrected = any_corrected;
    end else if (header_ok && key_ok) begin
      summary.status = STATUS_HIT;
      summary.length = correct_stage.length - 6'd16;
      summary.corrected = any_corrected;
    end else begin
      summary.status = STATUS_MISS;
      summary.corrected = any_corrected;
    end
  end

  assign record_value = {correct_stage.two_word ? second_word[255:32] : 224'd0, first_word[255:160]};

  logic         format_valid;
  summary_t     format_summary;
  logic [319:0] format_value;
  logic         format_clk;
  logic         correct_valid;

  assign correct_valid = correct_stage.found | correct_stage.none | correct_stage.error;

  kvc_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (correct_valid),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge format_clk) begin
    format_summary <= summary;
    format_value <= record_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= correct_valid;
    end
  end

  assign count_hit = format_valid & (format_summary.status == STATUS_HIT);
  assign count_miss = format_valid & (format_summary.status == STATUS_MISS);

  summary_t set_summary;

  always_comb begin
    set_summary = '0;
    set_summary.id = set_stage[SET_STAGES-1].id;
    set_summary.status = STATUS_SET_DONE;
    set_summary.length = set_stage[SET_STAGES-1].length;
    set_summary.freed_length = set_stage[SET_STAGES-1].freed_length;
  end

  // RESPONSE QUEUE
  // Up to two responses arrive in a cycle, a read and a SET of different
  // shards. The queue is written through two ports, the value only through
  // the first, and the output register masks the value of every non-HIT.
  summary_t          queue_summary [DEPTH];
  logic [319:0]      queue_value [DEPTH];
  logic [DEPTH-1:0]  head_select;        // one-hot
  logic [SLOT_W-1:0] tail_slot;
  logic [SLOT_W-1:0] tail_next_slot;
  logic [SLOT_W:0]   queue_count;
  logic              queue_empty;
  logic              output_free;
  logic              bypass;
  logic              arrive_read;
  logic              arrive_set;
  logic [1:0]        push_count;
  logic              pop;
  summary_t          port_a_summary;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  assign arrive_read = format_valid;
  assign arrive_set = set_stage[SET_STAGES-1].valid;
  assign queue_empty = queue_count == '0;
  assign output_free = ~resp_valid | resp_ready;
  assign bypass = queue_empty & output_free;
  assign pop = ~queue_empty & output_free;
  assign tail_next_slot = next_slot(tail_slot);

  always_comb begin
    push_count = 2'(arrive_read) + 2'(arrive_set);
    if (bypass && (push_count != 2'd0)) begin
      push_count = push_count - 2'd1;
    end
  end

  assign port_a_summary = (arrive_read & ~bypass) ? format_summary : set_summary;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queue
    logic         write_a;
    logic         write_b;
    logic         slot_clk;
    summary_t     slot_summary;
    logic [319:0] slot_value;

    assign write_a = (push_count != 2'd0) & (tail_slot == SLOT_W'(slot));
    assign write_b = (push_count == 2'd2) & (tail_next_slot == SLOT_W'(slot));

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_a | write_b),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_summary <= write_a ? port_a_summary : set_summary;
      slot_value <= format_value;
    end

    assign queue_summary[slot] = slot_summary;
    assign queue_value[slot] = slot_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= DEPTH'(1);
      tail_slot <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      if (push_count == 2'd1) begin
        tail_slot <= tail_next_slot;
      end else if (push_count == 2'd2) begin
        tail_slot <= next_slot(tail_next_slot);
      end
      queue_count <= queue_count + (SLOT_W+1)'(push_count) - (SLOT_W+1)'(pop);
    end
  end

  // OUTPUT REGISTER
  summary_t     queue_head_summary;
  logic [319:0] queue_head_value;
  summary_t     next_summary;
  logic [319:0] next_value;
  logic         output_load;
  logic         output_clk;
  summary_t     output_summary;
  logic [319:0] output_value;

  always_comb begin
    queue_head_summary = '0;
    queue_head_value = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      queue_head_summary = queue_head_summary | (queue_summary[slot] & {32{head_select[slot]}});
      queue_head_value = queue_head_value | (queue_value[slot] & {320{head_select[slot]}});
    end
  end

  always_comb begin
    if (!queue_empty) begin
      next_summary = queue_head_summary;
      next_value = queue_head_value;
    end else if (arrive_read) begin
      next_summary = format_summary;
      next_value = format_value;
    end else begin
      next_summary = set_summary;
      next_value = format_value;
    end
  end

  assign output_load = output_free & (~queue_empty | arrive_read | arrive_set);

  kvc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_summary <= next_summary;
    output_value <= next_value & {320{next_summary.status == STATUS_HIT}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else if (output_free) begin
      resp_valid <= ~queue_empty | arrive_read | arrive_set;
    end
  end

  assign resp_data = {32'd0, output_value, output_summary};

  // ROOM
  // Every pick holds a place from the pick until its response is taken, so
  // the queue and the output register never overflow.
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;

  assign outstanding_next = outstanding + 4'(read_valid) + 4'(set_valid) - 4'(resp_valid & resp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      room_one <= 1'b0;
      room_two <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      room_one <= outstanding_next < 4'(CAPACITY);
      room_two <= outstanding_next < 4'(CAPACITY - 1);
    end
  end

endmodule
