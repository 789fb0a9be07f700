// Shard partition: request queue, bucket pipeline with write buffer, fix-up port and result channel.
module kvc_shard
  import kvc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,        // synchronous, from the top's synchronizer
  output logic                          init_done,    // buckets cleared

  // DISPATCH
  input  logic                          disp_valid,
  input  logic [DISPATCH_W-1:0]         disp_data,
  output logic                          disp_credit,  // one pulse per freed queue entry

  // FIX-UPS
  input  logic                          fix_valid,
  input  logic [FIXUP_W-1:0]            fix_data,
  output logic                          fix_credit,

  // RESULT CHANNEL
  output logic                          chan_valid,
  output logic [RESULT_W-1:0]           chan_data,
  input  logic                          chan_credit,  // one pulse per freed top buffer entry

  // SCAN
  input  logic                          scan_en,
  input  logic [SHARD_SCAN_CHAINS-1:0]  scan_in,
  output logic [SHARD_SCAN_CHAINS-1:0]  scan_out
);

  localparam int REQUEST_INDEX_W = (SHARD_QUEUE_DEPTH > 1) ? $clog2(SHARD_QUEUE_DEPTH) : 1;
  localparam int FIX_INDEX_W = (FIX_QUEUE_DEPTH > 1) ? $clog2(FIX_QUEUE_DEPTH) : 1;
  localparam int INDEX_W = (REQUEST_INDEX_W > FIX_INDEX_W) ? REQUEST_INDEX_W : FIX_INDEX_W;
  localparam int CREDIT_W = $clog2(CHAN_BUFFER_DEPTH + 1);
  localparam int ROW_W = WAYS * 32;

  assign scan_out = '0;

  // RESET AND BUCKET CLEAR
  logic       reset;
  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 8'hff) begin
        clearing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // INPUT QUEUES
  // Entries are reordered so that the fields the issue logic reads sit in
  // the low bits, which the queue keeps in its head register.
  typedef struct packed {
    logic [1:0]  opcode;
    logic [5:0]  length;
    logic [11:0] pointer;
    logic [7:0]  bucket;
    logic [11:0] tag;
  } request_head_t;

  typedef struct packed {
    logic [15:0]   id;
    logic [127:0]  key;
    logic [319:0]  value;
    request_head_t head;
  } request_word_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  bucket;
    logic [11:0] tag;
    logic [11:0] old_pointer;
    logic [11:0] new_pointer;
  } fixup_head_t;

  typedef struct packed {
    logic        two_word;
    logic [4:0]  segment;
    fixup_head_t head;
  } fixup_word_t;

  dispatch_t     dispatch;
  request_word_t request_in;

  assign dispatch = dispatch_t'(disp_data);
  assign request_in.id = dispatch.id;
  assign request_in.key = dispatch.key;
  assign request_in.value = dispatch.value;
  assign request_in.head.opcode = dispatch.opcode;
  assign request_in.head.length = dispatch.length;
  assign request_in.head.pointer = dispatch.pointer;
  assign request_in.head.bucket = dispatch.bucket;
  assign request_in.head.tag = dispatch.tag;

  logic                       request_valid;
  request_head_t              request;
  logic [REQUEST_INDEX_W-1:0] request_index;
  logic                       issue_request;
  logic [REQUEST_INDEX_W-1:0] request_read_index;
  request_word_t              request_payload;

  kvc_shard_queue #(
    .WIDTH  ($bits(request_word_t)),
    .HEAD_W ($bits(request_head_t)),
    .DEPTH  (SHARD_QUEUE_DEPTH)
  ) u_request_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (disp_valid),
    .in_data    (request_in),
    .head_valid (request_valid),
    .head_data  (request),
    .head_index (request_index),
    .issue      (issue_request),
    .read_index (request_read_index),
    .read_data  (request_payload)
  );

  fixup_t      fixup_port;
  fixup_word_t fixup_in;

  assign fixup_port = fixup_t'(fix_data);
  assign fixup_in.two_word = fixup_port.two_word;
  assign fixup_in.segment = fixup_port.segment;
  assign fixup_in.head.kind = fixup_port.kind;
  assign fixup_in.head.bucket = fixup_port.bucket;
  assign fixup_in.head.tag = fixup_port.tag;
  assign fixup_in.head.old_pointer = fixup_port.old_pointer;
  assign fixup_in.head.new_pointer = fixup_port.new_pointer;

  logic                   fixup_valid;
  fixup_head_t            fixup;
  logic [FIX_INDEX_W-1:0] fixup_index;
  logic                   issue_fixup;
  logic [FIX_INDEX_W-1:0] fixup_read_index;
  fixup_word_t            fixup_payload;

  kvc_shard_queue #(
    .WIDTH  ($bits(fixup_word_t)),
    .HEAD_W ($bits(fixup_head_t)),
    .DEPTH  (FIX_QUEUE_DEPTH)
  ) u_fixup_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (fix_valid),
    .in_data    (fixup_in),
    .head_valid (fixup_valid),
    .head_data  (fixup),
    .head_index (fixup_index),
    .issue      (issue_fixup),
    .read_index (fixup_read_index),
    .read_data  (fixup_payload)
  );

  // STAGE 5 REGISTERS
  logic               stage_valid;
  logic               stage_fixup;
  logic               stage_get;
  logic               stage_set;
  logic               stage_check;
  logic               stage_move;
  logic               stage_drop;
  logic               stage_may_write;   // any kind that can write back
  logic               stage_forward;     // row comes from the forward register
  logic [7:0]         stage_bucket;
  logic [11:0]        stage_tag;
  logic [11:0]        stage_pointer;
  logic [11:0]        stage_new_pointer;
  logic [5:0]         stage_length;
  logic [INDEX_W-1:0] stage_index;

  // WRITE BUFFER
  logic [1:0]             buffer_valid;
  logic [1:0][7:0]        buffer_bucket;
  logic [1:0][ROW_W-1:0]  buffer_row;
  logic                   oldest;

  // Stage 5 finds its row in at most one entry, because a write-back merges.
  logic [1:0] stage_entry;
  logic       stage_in_buffer;
  logic       stage_allocates;
  logic       buffer_full;
  logic       drain_held;

  for (genvar k = 0; k < 2; k++) begin : g_stage_entry
    assign stage_entry[k] = buffer_valid[k] && buffer_bucket[k] == stage_bucket;
  end

  // A read is held only while both entries are taken and stage 5 may need
  // a new one. An issue that skips its read drains an entry instead.
  assign stage_in_buffer = |stage_entry;
  assign stage_allocates = stage_valid && stage_may_write && !stage_in_buffer;
  assign buffer_full = stage_allocates && (&buffer_valid);
  assign drain_held = stage_valid && stage_may_write && stage_entry[oldest];

  // CANDIDATES
  // Each queue head is compared with stage 5 and both entries in parallel,
  // and the arbiter then picks one set of flags.
  logic       request_set;
  logic [5:0] request_record_length;
  logic       request_stage_match;
  logic [1:0] request_entry_match;
  logic       request_skip;
  logic       request_ready;

  assign request_set = request.opcode == OP_SET;
  assign request_record_length = 6'd16 + request.length;
  assign request_stage_match = stage_valid && stage_bucket == request.bucket;
  assign request_entry_match[0] = buffer_valid[0] && buffer_bucket[0] == request.bucket;
  assign request_entry_match[1] = buffer_valid[1] && buffer_bucket[1] == request.bucket;
  assign request_skip = request_stage_match || (|request_entry_match);

  logic       fixup_barrier;
  logic       fixup_stage_match;
  logic [1:0] fixup_entry_match;
  logic       fixup_skip;
  logic       fixup_ready;

  assign fixup_barrier = fixup.kind == FIX_BARRIER;
  assign fixup_stage_match = stage_valid && stage_bucket == fixup.bucket;
  assign fixup_entry_match[0] = buffer_valid[0] && buffer_bucket[0] == fixup.bucket;
  assign fixup_entry_match[1] = buffer_valid[1] && buffer_bucket[1] == fixup.bucket;
  assign fixup_skip = fixup_barrier || fixup_stage_match || (|fixup_entry_match);

  // READY
  logic [CREDIT_W-1:0] chan_credits;
  logic                chan_credit_q;
  logic                credit_ready;

  assign credit_ready = (chan_credits != '0) || chan_credit_q;
  assign request_ready = init_done && credit_ready && request_valid && (request_skip || !buffer_full);
  assign fixup_ready = init_done && credit_ready && fixup_valid && (fixup_skip || !buffer_full);

  // ARBITRATION
  logic [1:0] skips;  // requests issued past a waiting fix-up
  logic       fixup_turn;
  logic       issue;

  assign fixup_turn = fixup_valid && skips == 2'd3;
  assign issue_request = request_ready && !fixup_turn;
  assign issue_fixup = fixup_ready && !issue_request;
  assign issue = issue_request || issue_fixup;

  always_ff @(posedge clk) begin
    if (reset) begin
      skips <= '0;
    end else if (issue_fixup) begin
      skips <= '0;
    end else if (issue_request && fixup_valid) begin
      skips <= skips + 1'b1;
    end
  end

  // ISSUE
  logic        issue_get;
  logic        issue_set;
  logic        issue_check;
  logic        issue_move;
  logic        issue_drop;
  logic        issue_barrier;
  logic        issue_stage_match;
  logic [1:0]  issue_entry_match;
  logic        issue_skip;
  logic [7:0]  issue_bucket;
  logic        read;
  logic        drain;

  always_comb begin
    if (issue_fixup) begin
      issue_get = 1'b0;
      issue_set = 1'b0;
      issue_check = fixup.kind == FIX_CHECK;
      issue_move = fixup.kind == FIX_MOVE;
      issue_drop = fixup.kind == FIX_DROP;
      issue_barrier = fixup_barrier;
      issue_stage_match = fixup_stage_match && !fixup_barrier;
      issue_entry_match = fixup_entry_match & {2{!fixup_barrier}};
      issue_skip = fixup_skip;
      issue_bucket = fixup.bucket;
    end else begin
      issue_get = !request_set;
      issue_set = request_set;
      issue_check = 1'b0;
      issue_move = 1'b0;
      issue_drop = 1'b0;
      issue_barrier = 1'b0;
      issue_stage_match = request_stage_match;
      issue_entry_match = request_entry_match;
      issue_skip = request_skip;
      issue_bucket = request.bucket;
    end
  end

  // The port reads for an issue that found no copy of its row. Otherwise
  // it drains the oldest entry, unless stage 5 is about to merge into it.
  assign read = issue && !issue_skip;
  assign drain = !read && !clearing && buffer_valid[oldest] && !drain_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue && !issue_barrier;
    end
  end

  always_ff @(posedge clk) begin
    stage_fixup <= issue_fixup;
    stage_get <= issue_get;
    stage_set <= issue_set;
    stage_check <= issue_check;
    stage_move <= issue_move;
    stage_drop <= issue_drop;
    stage_may_write <= issue_get || issue_set || issue_move || issue_drop;
    stage_forward <= issue_skip;
    stage_bucket <= issue_bucket;
    if (issue_fixup) begin
      stage_tag <= fixup.tag;
      stage_pointer <= fixup.old_pointer;
      stage_new_pointer <= fixup.new_pointer;
      stage_length <= '0;
      stage_index <= INDEX_W'(fixup_index);
    end else begin
      stage_tag <= request.tag;
      stage_pointer <= request.pointer;
      stage_new_pointer <= '0;
      stage_length <= request_record_length;
      stage_index <= INDEX_W'(request_index);
    end
  end

  // BUCKET MACROS
  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [ROW_W-1:0] ram_write_row;
  logic [ROW_W-1:0] ram_read_row;

  assign ram_enable = clearing || read || drain;
  assign ram_write = clearing || drain;
  assign ram_address = clearing ? clear_row : (read ? issue_bucket : buffer_bucket[oldest]);
  assign ram_write_row = buffer_row[oldest] & {ROW_W{!clearing}};

  kvc_bucket_ram u_ram_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_row[127:0]),
    .read_data  (ram_read_row[127:0])
  );

  kvc_bucket_ram u_ram_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_row[255:128]),
    .read_data  (ram_read_row[255:128])
  );

  // STAGE 5
  // The macro output is used only when this op read in the cycle before,
  // since the fakeram output is undefined after a cycle with no read.
  logic [ROW_W-1:0]  forward_row;
  slot_t [WAYS-1:0]  row_in;
  slot_t [WAYS-1:0]  row_out;
  logic              wrote;
  logic              found;
  logic              live;
  logic [11:0]       found_pointer;
  logic [5:0]        found_length;
  logic [11:0]       freed_pointer;
  logic [5:0]        freed_length;
  logic              evicted;

  assign row_in = stage_forward ? forward_row : ram_read_row;

  kvc_shard_row u_row (
    .row_in        (row_in),
    .op_get        (stage_get),
    .op_set        (stage_set),
    .op_move       (stage_move),
    .op_drop       (stage_drop),
    .tag           (stage_tag),
    .pointer       (stage_pointer),
    .new_pointer   (stage_new_pointer),
    .length        (stage_length),
    .row_out       (row_out),
    .wrote         (wrote),
    .found         (found),
    .live          (live),
    .found_pointer (found_pointer),
    .found_length  (found_length),
    .freed_pointer (freed_pointer),
    .freed_length  (freed_length),
    .evicted       (evicted)
  );

  // FORWARD REGISTER
  // Loaded at issue from the one source that holds the latest row. An
  // entry is copied here because it may drain and be reused in this cycle.
  logic load_forward;
  logic forward_clk;

  assign load_forward = issue && issue_skip && !issue_barrier;

  kvc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (load_forward),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (issue_stage_match) begin
      forward_row <= row_out;
    end else if (issue_entry_match[0]) begin
      forward_row <= buffer_row[0];
    end else begin
      forward_row <= buffer_row[1];
    end
  end

  // WRITE-BACK INTO THE BUFFER
  // A write-back merges into the entry of its bucket, which never drains in
  // this cycle, or takes the first entry that is free after the drain.
  logic [1:0] drained;
  logic [1:0] remaining;
  logic [1:0] free_entry;
  logic [1:0] first_free;
  logic [1:0] target;
  logic [1:0] written;

  assign drained[0] = drain && !oldest;
  assign drained[1] = drain && oldest;
  assign remaining = buffer_valid & ~drained;
  assign free_entry = ~remaining;
  assign first_free[0] = free_entry[0];
  assign first_free[1] = free_entry[1] && !free_entry[0];
  assign target = stage_in_buffer ? stage_entry : first_free;
  assign written = target & {2{stage_valid && wrote}};

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic             entry_clk;
    logic [7:0]       bucket;
    logic [ROW_W-1:0] row;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid && stage_may_write && target[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bucket <= stage_bucket;
      row <= row_out;
    end

    assign buffer_bucket[k] = bucket;
    assign buffer_row[k] = row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
      oldest <= 1'b0;
    end else begin
      buffer_valid <= remaining | written;
      if (remaining == 2'b01) begin
        oldest <= 1'b0;
      end else if (remaining == 2'b10) begin
        oldest <= 1'b1;
      end else if (remaining == 2'b00) begin
        oldest <= written[1];
      end
    end
  end

  // STAGE 6 REGISTERS
  logic               result_valid;
  logic               result_fixup;
  logic [3:0]         result_kind;
  logic [11:0]        result_pointer;
  logic [5:0]         result_length;
  logic [11:0]        result_new_pointer;
  logic [11:0]        result_freed_pointer;
  logic [5:0]         result_freed_length;
  logic               result_evicted;
  logic [INDEX_W-1:0] result_index;

  // Barriers skip stage 5 as a bubble, so they are carried beside it.
  logic               barrier_valid;
  logic [11:0]        barrier_pointer;
  logic [11:0]        barrier_new_pointer;
  logic [INDEX_W-1:0] barrier_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      barrier_valid <= 1'b0;
    end else begin
      barrier_valid <= issue && issue_barrier;
    end
  end

  always_ff @(posedge clk) begin
    barrier_pointer <= fixup.old_pointer;
    barrier_new_pointer <= fixup.new_pointer;
    barrier_index <= INDEX_W'(fixup_index);
  end

  logic [3:0]  stage_kind;
  logic [11:0] stage_result_pointer;
  logic [5:0]  stage_result_length;

  always_comb begin
    stage_result_pointer = stage_pointer;
    stage_result_length = live ? found_length : 6'd0;
    if (stage_get) begin
      stage_kind = found ? RESULT_GET_FOUND : RESULT_GET_NONE;
      stage_result_pointer = found ? found_pointer : 12'd0;
      stage_result_length = found ? found_length : 6'd0;
    end else if (stage_set) begin
      stage_kind = RESULT_SET_DONE;
      stage_result_length = stage_length;
    end else if (stage_check) begin
      stage_kind = live ? RESULT_CHECK_LIVE : RESULT_CHECK_DEAD;
    end else if (stage_move) begin
      stage_kind = live ? RESULT_MOVE_DONE : RESULT_MOVE_FAIL;
    end else begin
      stage_kind = live ? RESULT_DROP_DONE : RESULT_DROP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid || barrier_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (barrier_valid) begin
      result_fixup <= 1'b1;
      result_kind <= RESULT_BARRIER;
      result_pointer <= barrier_pointer;
      result_length <= '0;
      result_new_pointer <= barrier_new_pointer;
      result_freed_pointer <= '0;
      result_freed_length <= '0;
      result_evicted <= 1'b0;
      result_index <= barrier_index;
    end else begin
      result_fixup <= stage_fixup;
      result_kind <= stage_kind;
      result_pointer <= stage_result_pointer;
      result_length <= stage_result_length;
      result_new_pointer <= stage_fixup ? stage_new_pointer : 12'd0;
      result_freed_pointer <= freed_pointer;
      result_freed_length <= freed_length;
      result_evicted <= evicted;
      result_index <= stage_index;
    end
  end

  // RESULT CHANNEL
  assign request_read_index = REQUEST_INDEX_W'(result_index);
  assign fixup_read_index = FIX_INDEX_W'(result_index);

  result_t channel_result;

  always_comb begin
    channel_result.kind = result_kind;
    channel_result.length = result_length;
    channel_result.pointer = result_pointer;
    channel_result.new_pointer = result_new_pointer;
    channel_result.freed_pointer = result_freed_pointer;
    channel_result.freed_length = result_freed_length;
    channel_result.evicted = result_evicted;
    if (result_fixup) begin
      channel_result.id = '0;
      channel_result.two_word = fixup_payload.two_word;
      channel_result.segment = fixup_payload.segment;
      channel_result.key = '0;
      channel_result.value = '0;
    end else begin
      channel_result.id = request_payload.id;
      channel_result.two_word = 1'b0;
      channel_result.segment = '0;
      channel_result.key = request_payload.key;
      channel_result.value = request_payload.value;
    end
  end

  logic chan_clk;

  kvc_clock_gate u_chan_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (chan_clk)
  );

  always_ff @(posedge chan_clk) begin
    chan_data <= channel_result;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_valid <= 1'b0;
      disp_credit <= 1'b0;
      fix_credit <= 1'b0;
    end else begin
      chan_valid <= result_valid;
      disp_credit <= result_valid && !result_fixup;
      fix_credit <= result_valid && result_fixup;
    end
  end

  // RESULT CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      chan_credit_q <= 1'b0;
      chan_credits <= CREDIT_W'(CHAN_BUFFER_DEPTH);
    end else begin
      chan_credit_q <= chan_credit;
      chan_credits <= chan_credits + CREDIT_W'(chan_credit_q) - CREDIT_W'(issue);
    end
  end

endmodule
