// Compactor that cleans one victim segment at a time through the shards' fix-up ports.
module kvc_compactor
  import kvc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // CLEANING
  input  logic                              clean_start,
  input  logic [4:0]                        clean_victim,
  output logic                              clean_release,

  // COPY ALLOCATION
  output logic                              copy_request,
  output logic                              copy_two_word,
  input  logic                              copy_grant,
  input  logic                              copy_drop,
  input  logic [11:0]                       copy_pointer,

  // FREES FROM FIX-UP RESULTS
  output logic [SHARDS-1:0]                 fix_free_valid,
  output logic [SHARDS-1:0][4:0]            fix_free_segment,
  output logic [SHARDS-1:0]                 fix_free_two_word,

  // FIX-UPS
  input  logic [SHARDS-1:0]                 fix_result_valid,
  input  logic [SHARDS-1:0][RESULT_W-1:0]   fix_result,
  output logic [SHARDS-1:0]                 fix_valid,
  output logic [SHARDS-1:0][FIXUP_W-1:0]    fix_data,
  input  logic [SHARDS-1:0]                 fix_credit,

  // STORE READS
  input  logic [1:0]                        store_bank_busy,  // banks that requests take in this cycle
  output logic                              store_read_valid,
  output logic [11:0]                       store_read_pointer,
  input  logic                              store_read_ready,
  input  logic                              store_read_done,
  input  logic [255:0]                      store_read_data,
  input  logic [311:0]                      store_read_raw,
  input  logic [7:0]                        store_read_uncorrectable,

  // COPY WRITES
  output logic                              copy_write_valid,
  output logic [11:0]                       copy_write_pointer,
  output logic [311:0]                      copy_write_raw,     // every lane as it goes to the macros
  input  logic                              copy_write_ready,

  // STATISTICS
  output logic                              count_check,
  output logic                              count_move,
  output logic                              count_drop,
  output logic                              count_swap_failure
);

  localparam int SCAN_WINDOW = 16;     // scan words between read issue and fix-up send
  localparam int ORDER_DEPTH = 8;      // scan words between read issue and header decode
  localparam int COPY_DEPTH = 2;       // copy words between read issue and store write
  localparam int CANDIDATE_DEPTH = 4;  // CHECKs and DROPs waiting for each shard
  localparam int LIVE_DEPTH = 8;       // CHECKs and live records held for each shard
  localparam int TAG_DEPTH = ORDER_DEPTH + COPY_DEPTH;
  localparam int TOKEN_W = $clog2(SCAN_WINDOW + 1);
  localparam int RESERVE_W = $clog2(LIVE_DEPTH + 1);
  localparam int SLOT_W = $clog2(ORDER_DEPTH);
  localparam int QUEUED_W = $clog2(CANDIDATE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(FIX_QUEUE_DEPTH + 1);

  // One-hot pick of the first request at or after the turn. Each turn has a
  // fixed-priority pick of its own, and the turn only selects among them.
  function automatic logic [SHARDS-1:0] first_from(input logic [SHARDS-1:0] request, input logic [1:0] turn);
    logic [SHARDS-1:0][SHARDS-1:0] by_turn;
    for (int start = 0; start < SHARDS; start++) begin
      by_turn[start] = '0;
      for (int i = SHARDS - 1; i >= 0; i--) begin
        if (request[(start + i) % SHARDS]) begin
          by_turn[start] = '0;
          by_turn[start][(start + i) % SHARDS] = 1'b1;
        end
      end
    end
    return by_turn[turn];
  endfunction

  function automatic logic [1:0] index_of(input logic [SHARDS-1:0] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // CLEANING STATE
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_RUN,
    PHASE_BARRIER
  } phase_t;

  phase_t               phase;
  result_t [SHARDS-1:0] result;
  logic [4:0]           victim;
  logic [SHARDS-1:0]    barrier_pending;
  logic [SHARDS-1:0]    barrier_back;
  logic                 records_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      victim <= '0;
      barrier_back <= '0;
      clean_release <= 1'b0;
    end else begin
      clean_release <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (clean_start) begin
            phase <= PHASE_RUN;
            victim <= clean_victim;
            barrier_back <= '0;
          end
        end
        PHASE_RUN: begin
          if (records_settled) begin
            phase <= PHASE_BARRIER;
          end
        end
        default: begin
          if (&barrier_back) begin
            phase <= PHASE_IDLE;
            clean_release <= 1'b1;
          end
        end
      endcase
      for (int s = 0; s < SHARDS; s++) begin
        if (fix_result_valid[s] && result[s].kind == RESULT_BARRIER) begin
          barrier_back[s] <= 1'b1;
        end
      end
    end
  end

  // READ CHOICE
  // The scan reads even and odd words as two streams, one for each bank, and
  // a read goes to a bank that no request takes in this cycle. Headers may
  // therefore come back out of order, and the decode below puts them back.
  typedef struct packed {
    logic [6:0]  offset;    // record start in the victim
    logic [11:0] target;    // where this word of the copy goes
    logic        index;     // word of the record
    logic        last;
    logic        drop;      // header read only, for a DROP
    logic        two_word;
  } copy_op_t;

  logic                     copy_want;
  copy_op_t                 copy_next;
  logic [6:0]               copy_offset;
  logic [1:0][7:0]          stream_next;   // next scan offset of each bank, 128 and up when done
  logic [7:0]               decode_next;   // next scan offset to decode
  logic [TOKEN_W-1:0]       tokens;
  logic [1:0]               copy_slots;
  logic                     tokens_release;
  logic [SHARDS-1:0]        candidate_pop;
  logic                     copy_slot_release;
  logic [1:0]               stream_want;
  logic [1:0]               stream_open;
  logic                     copy_pick;
  logic                     scan_pick;
  logic                     scan_bank;
  logic                     read_accept;
  logic                     copy_accept;
  logic                     scan_accept;
  logic [1:0]               continuation_known;  // the stream's next word is a continuation
  logic [1:0]               stream_skip;

  assign copy_offset = copy_next.offset + 7'(copy_next.index);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stream_want[b] = phase == PHASE_RUN && !stream_next[b][7] && tokens < TOKEN_W'(SCAN_WINDOW)
                       && stream_next[b] - decode_next < 8'(ORDER_DEPTH) && !continuation_known[b];
      stream_open[b] = stream_want[b] && !store_bank_busy[b];
      stream_skip[b] = phase == PHASE_RUN && continuation_known[b] && stream_next[b] - decode_next < 8'(ORDER_DEPTH);
    end
  end

  // The copy goes first on its bank, and otherwise the lower scan offset.
  assign copy_pick = copy_want && !store_bank_busy[copy_offset[0]];
  assign scan_pick = !copy_pick && (|stream_open);
  assign scan_bank = stream_open[1] && (!stream_open[0] || stream_next[1] < stream_next[0]);

  assign store_read_valid = copy_pick || scan_pick;
  assign store_read_pointer = copy_pick ? {victim, copy_offset} : {victim, stream_next[scan_bank][6:0]};
  assign read_accept = store_read_valid && store_read_ready;
  assign copy_accept = read_accept && copy_pick;
  assign scan_accept = read_accept && !copy_pick;

  // SCAN PROGRESS AND RESERVATIONS
  // A scan word holds a token from its read until it turns out to need no
  // fix-up or its fix-up is sent, so the candidate FIFO cannot overflow.
  logic decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_next <= {8'd1, 8'd0};
      decode_next <= '0;
      tokens <= '0;
      copy_slots <= '0;
    end else begin
      if (clean_start && phase == PHASE_IDLE) begin
        stream_next <= {8'd1, 8'd0};
        decode_next <= '0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if ((scan_accept && scan_bank == 1'(b)) || stream_skip[b]) begin
            stream_next[b] <= stream_next[b] + 8'd2;
          end
        end
        if (decide) begin
          decode_next <= decode_next + 8'd1;
        end
      end
      tokens <= tokens + TOKEN_W'(scan_accept) - TOKEN_W'(tokens_release) - TOKEN_W'(|candidate_pop);
      copy_slots <= copy_slots + 2'(copy_accept) - 2'(copy_slot_release);
    end
  end

  // READ TAGS
  // Reads complete in the order granted, so a FIFO tells scan words from
  // copy words and gives each scan word its reorder slot. Copy words take
  // their descriptors from a second FIFO.
  logic       tag_copy;
  logic [6:0] tag_offset;
  copy_op_t   op_head;

  kvc_log_fifo #(
    .WIDTH (8),
    .DEPTH (TAG_DEPTH),
    .SHIFT (1'b1)
  ) u_tags (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (read_accept),
    .push_data  ({copy_pick, store_read_pointer[6:0]}),
    .pop        (store_read_done),
    .head       ({tag_copy, tag_offset}),
    .head_valid ()
  );

  kvc_log_fifo #(
    .WIDTH ($bits(copy_op_t)),
    .DEPTH (COPY_DEPTH)
  ) u_copy_ops (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (copy_accept),
    .push_data  (copy_next),
    .pop        (store_read_done && tag_copy),
    .head       (op_head),
    .head_valid ()
  );

  // SCAN ARRIVAL
  logic         arrival_valid;
  logic [159:0] arrival_data;    // lanes 0 to 4, corrected
  logic [4:0]   arrival_bad;
  logic [6:0]   arrival_offset;
  logic [SLOT_W-1:0] arrival_slot;
  logic         arrival_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= store_read_done && !tag_copy;
    end
  end

  kvc_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (store_read_done && !tag_copy),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_data <= store_read_data[159:0];
    arrival_bad <= store_read_uncorrectable[4:0];
    arrival_offset <= tag_offset;
  end

  assign arrival_slot = arrival_offset[SLOT_W-1:0];

  // CONTINUATION SKIP
  // A readable two-word header means that the next word is its continuation.
  // If that word's stream has not read it yet, the stream steps over it and
  // the word is decoded as a continuation with no read, which saves a bank
  // access for every two-word record.
  logic       arrival_two_word;
  logic [7:0] continuation_offset;

  assign arrival_two_word = arrival_valid && !arrival_bad[0] && arrival_data[29:24] == TYPE_TWO_WORD;
  assign continuation_offset = {1'b0, arrival_offset} + 8'd1;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || (clean_start && phase == PHASE_IDLE)) begin
        continuation_known[b] <= 1'b0;
      end else if (stream_skip[b]) begin
        continuation_known[b] <= 1'b0;
      end else if (arrival_two_word && continuation_offset == stream_next[b] && !continuation_offset[7]
                   && !(scan_accept && scan_bank == 1'(b))) begin
        continuation_known[b] <= 1'b1;
      end
    end
  end

  // KEY HASH FOR AN UNREADABLE HEADER
  logic [31:0] arrival_crc;

  kvc_crc32c u_crc (
    .key (arrival_data[159:32]),
    .crc (arrival_crc)
  );

  // REORDER
  // Scan words wait here, by offset, until every lower word is decoded. Each
  // is decoded to its kind and slot on arrival.
  typedef struct packed {
    logic        record;        // readable one-word or two-word header
    logic        two_word;      // readable two-word header
    logic        continuation;  // readable continuation header
    logic        bad;           // header lane uncorrectable
    logic        key_bad;
    logic [1:0]  shard;         // from the header, or from the key hash when bad
    logic [7:0]  bucket;
    logic [11:0] tag;
  } scan_word_t;

  scan_word_t [ORDER_DEPTH-1:0] order;
  logic [ORDER_DEPTH-1:0]       order_valid;
  logic [ORDER_DEPTH-1:0]       order_skipped;   // continuation stepped over, no read and no token
  scan_word_t                   arrival_word;
  header_t                      arrival_header;

  assign arrival_header = header_t'(arrival_data[31:0]);

  always_comb begin
    arrival_word.bad = arrival_bad[0];
    arrival_word.key_bad = |arrival_bad[4:1];
    arrival_word.record = !arrival_bad[0] && (arrival_header.kind == TYPE_ONE_WORD || arrival_header.kind == TYPE_TWO_WORD);
    arrival_word.two_word = !arrival_bad[0] && arrival_header.kind == TYPE_TWO_WORD;
    arrival_word.continuation = !arrival_bad[0] && arrival_header.kind == TYPE_CONTINUATION;
    if (arrival_bad[0]) begin
      arrival_word.shard = arrival_crc[1:0];
      arrival_word.bucket = arrival_crc[9:2];
      arrival_word.tag = arrival_crc[21:10];
    end else begin
      arrival_word.shard = arrival_header.shard;
      arrival_word.bucket = arrival_header.bucket;
      arrival_word.tag = arrival_header.tag;
    end
  end

  for (genvar k = 0; k < ORDER_DEPTH; k++) begin : g_order
    logic       order_clk;
    scan_word_t word;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival_valid && arrival_slot == SLOT_W'(k)),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      word <= arrival_word;
    end

    assign order[k] = word;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ORDER_DEPTH; k++) begin
      if (!rst_n) begin
        order_valid[k] <= 1'b0;
        order_skipped[k] <= 1'b0;
      end else if (arrival_valid && arrival_slot == SLOT_W'(k)) begin
        order_valid[k] <= 1'b1;
        order_skipped[k] <= 1'b0;
      end else if ((stream_skip[0] && stream_next[0][SLOT_W-1:0] == SLOT_W'(k))
                   || (stream_skip[1] && stream_next[1][SLOT_W-1:0] == SLOT_W'(k))) begin
        order_valid[k] <= 1'b1;
        order_skipped[k] <= 1'b1;
      end else if (decide && decode_next[SLOT_W-1:0] == SLOT_W'(k)) begin
        order_valid[k] <= 1'b0;
      end
    end
  end

  // HEADER DECODE
  // A word is decided once the next one is here too, because an unreadable
  // header takes its record size from the next word's lane 0. A record waits
  // while its shard already has a full set of candidates.
  typedef struct packed {
    logic        drop;
    logic [6:0]  offset;
    logic        two_word;
    logic [7:0]  bucket;
    logic [11:0] tag;
  } candidate_t;

  scan_word_t                 held;
  scan_word_t                 following;
  logic                       held_last;
  logic                       held_here;
  logic                       skip_next;
  logic                       next_is_continuation;
  candidate_t                 candidate;
  logic [1:0]                 shard;
  logic                       record;
  logic                       candidate_push;
  logic [SHARDS-1:0][QUEUED_W-1:0] queued;
  logic [SHARDS-1:0]               queued_full;

  assign held = order[decode_next[SLOT_W-1:0]];
  assign following = order[SLOT_W'(decode_next[SLOT_W-1:0] + 1'b1)];
  assign held_last = decode_next[6:0] == 7'd127;
  assign held_here = !decode_next[7] && order_valid[decode_next[SLOT_W-1:0]]
                     && (held_last || order_valid[SLOT_W'(decode_next[SLOT_W-1:0] + 1'b1)]);
  assign next_is_continuation = !held_last && (order_skipped[SLOT_W'(decode_next[SLOT_W-1:0] + 1'b1)]
                                                || following.continuation);

  always_comb begin
    candidate.drop = held.bad;
    candidate.offset = decode_next[6:0];
    candidate.two_word = held.bad ? next_is_continuation : held.two_word;
    candidate.bucket = held.bucket;
    candidate.tag = held.tag;
    shard = held.shard;
    record = !skip_next && (held.bad ? !held.key_bad : held.record);
  end

  assign decide = held_here && !(record && queued_full[shard]);
  assign candidate_push = decide && record;
  assign tokens_release = decide && !record && !order_skipped[decode_next[SLOT_W-1:0]];

  always_ff @(posedge clk) begin
    for (int q = 0; q < SHARDS; q++) begin
      logic [QUEUED_W-1:0] queued_next;
      queued_next = queued[q] + QUEUED_W'(candidate_push && shard == 2'(q)) - QUEUED_W'(candidate_pop[q]);
      if (!rst_n) begin
        queued[q] <= '0;
        queued_full[q] <= 1'b0;
      end else begin
        queued[q] <= queued_next;
        queued_full[q] <= queued_next == QUEUED_W'(CANDIDATE_DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_next <= 1'b0;
    end else if (clean_start && phase == PHASE_IDLE) begin
      skip_next <= 1'b0;
    end else if (decide) begin
      skip_next <= !skip_next && candidate.two_word;
    end
  end

  // CANDIDATES
  // Registered before the FIFOs, whose write enables reach every entry. Each
  // shard has its own FIFO, so a shard out of credits holds back no other.
  candidate_t                    candidate_q;
  logic [1:0]                    shard_q;
  logic                          candidate_push_q;
  candidate_t [SHARDS-1:0]       candidate_head;
  logic [SHARDS-1:0]             candidate_valid;
  logic                          candidate_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_push_q <= 1'b0;
    end else begin
      candidate_push_q <= candidate_push;
    end
  end

  kvc_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_push),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_q <= candidate;
    shard_q <= shard;
  end

  for (genvar q = 0; q < SHARDS; q++) begin : g_candidates
    kvc_log_fifo #(
      .WIDTH ($bits(candidate_t)),
      .DEPTH (CANDIDATE_DEPTH),
      .SHIFT (1'b1),
      .GATED (1'b1)
    ) u_candidates (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (candidate_push_q && shard_q == 2'(q)),
      .push_data  (candidate_q),
      .pop        (candidate_pop[q]),
      .head       (candidate_head[q]),
      .head_valid (candidate_valid[q])
    );
  end

  // LIVE RECORDS
  // A CHECK reserves its place in its shard's FIFO when sent, because
  // results arrive with no way to hold them back.
  typedef struct packed {
    logic [6:0] offset;
    logic       two_word;
  } live_t;

  logic [SHARDS-1:0]      live_push;
  logic [SHARDS-1:0]      dead;
  logic [SHARDS-1:0]      live_pop;
  live_t [SHARDS-1:0]     live_head;
  logic [SHARDS-1:0]      live_valid;
  logic [SHARDS-1:0][RESERVE_W-1:0] reserved;
  logic [SHARDS-1:0]      reserve_room;      // reserved below LIVE_DEPTH, as a flop
  logic [SHARDS-1:0]      check_sent;

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      result[s] = result_t'(fix_result[s]);
      live_push[s] = fix_result_valid[s] && result[s].kind == RESULT_CHECK_LIVE;
      dead[s] = fix_result_valid[s] && result[s].kind == RESULT_CHECK_DEAD;
    end
  end

  for (genvar s = 0; s < SHARDS; s++) begin : g_live
    kvc_log_fifo #(
      .WIDTH ($bits(live_t)),
      .DEPTH (LIVE_DEPTH)
    ) u_live (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (live_push[s]),
      .push_data  ({result[s].pointer[6:0], result[s].two_word}),
      .pop        (live_pop[s]),
      .head       (live_head[s]),
      .head_valid (live_valid[s])
    );

    logic [RESERVE_W-1:0] reserved_next;

    assign reserved_next = reserved[s] + RESERVE_W'(check_sent[s]) - RESERVE_W'(dead[s]) - RESERVE_W'(live_pop[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[s] <= '0;
        reserve_room[s] <= 1'b1;
      end else begin
        reserved[s] <= reserved_next;
        reserve_room[s] <= reserved_next < RESERVE_W'(LIVE_DEPTH);
      end
    end
  end

  // COPY ISSUE
  // One record at a time is given space or a drop decision, then its words
  // are read in order.
  logic        current_valid;
  logic [6:0]  current_offset;
  logic        current_two_word;
  logic        current_decided;
  logic        current_drop;
  logic [11:0] current_target;
  logic        current_index;
  logic [1:0]  pick_shard;
  logic        pick_valid;
  logic [1:0]  round_robin;

  logic [SHARDS-1:0] pick_grant;

  assign pick_grant = first_from(live_valid, round_robin);
  assign pick_valid = |live_valid;
  assign pick_shard = index_of(pick_grant);

  // The next record waits in a register of its own, so that the live FIFOs
  // are popped from flops and not from the store's read grant. A record goes
  // straight to the current one when that is free.
  logic       waiting_valid;
  logic [6:0] waiting_offset;
  logic       waiting_two_word;
  logic       current_free;
  logic       advance;
  logic       direct;
  live_t      picked;

  always_comb begin
    live_pop = '0;
    if (phase == PHASE_RUN && !waiting_valid) begin
      live_pop = pick_grant;
    end
  end

  always_comb begin
    picked = '0;
    for (int q = 0; q < SHARDS; q++) begin
      picked = picked | (live_head[q] & {$bits(live_t){pick_grant[q]}});
    end
  end
  assign current_free = !current_valid || (copy_accept && copy_next.last);
  assign direct = (|live_pop) && current_free;
  assign advance = waiting_valid && current_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      round_robin <= '0;
    end else begin
      if (|live_pop) begin
        round_robin <= pick_shard + 2'd1;
      end
      if ((|live_pop) && !direct) begin
        waiting_valid <= 1'b1;
      end else if (advance) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|live_pop) begin
      waiting_offset <= picked.offset;
      waiting_two_word <= picked.two_word;
    end
  end

  assign copy_request = current_valid && !current_decided;
  assign copy_two_word = current_two_word;

  always_comb begin
    copy_next.offset = current_offset;
    copy_next.target = current_target + 12'(current_index);
    copy_next.index = current_index;
    copy_next.drop = current_drop;
    copy_next.two_word = current_two_word;
    copy_next.last = current_drop || !current_two_word || current_index;
  end

  assign copy_want = current_valid && current_decided && copy_slots < 2'(COPY_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_decided <= 1'b0;
    end else begin
      if (advance || direct) begin
        current_valid <= 1'b1;
        current_decided <= 1'b0;
      end else if (copy_grant || copy_drop) begin
        current_decided <= 1'b1;
      end else if (copy_accept && copy_next.last) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      current_offset <= picked.offset;
      current_two_word <= picked.two_word;
      current_index <= 1'b0;
    end else if (advance) begin
      current_offset <= waiting_offset;
      current_two_word <= waiting_two_word;
      current_index <= 1'b0;
    end else begin
      if (copy_grant || copy_drop) begin
        current_drop <= copy_drop;
        current_target <= copy_pointer;
      end
      if (copy_accept) begin
        current_index <= 1'b1;
      end
    end
  end

  // COPY BUFFER
  // A first word gets its new header and that header's check bits on the way
  // in, so the buffer holds every lane as it will be written. Its head is a
  // fixed register, which drives the store's write data with no logic between.
  typedef struct packed {
    copy_op_t     op;
    logic [311:0] raw;       // lane i in bits 39i+38:39i
  } copy_word_t;

  header_t    read_header;
  header_t    moved_header;
  logic [38:0] moved_lane;
  copy_word_t copy_in;
  copy_word_t copy_head;
  header_t    copy_header;
  logic       copy_head_valid;
  logic       copy_pop;

  assign read_header = header_t'(store_read_data[31:0]);

  always_comb begin
    moved_header = read_header;
    if (read_header.moves != 2'd3) begin
      moved_header.moves = read_header.moves + 2'd1;
    end
  end

  kvc_ecc_encode u_header_encode (
    .data (moved_header),
    .word (moved_lane)
  );

  // A second word goes as stored, continuation header included.
  always_comb begin
    copy_in.op = op_head;
    copy_in.raw = store_read_raw;
    if (!op_head.index) begin
      copy_in.raw[38:0] = moved_lane;
    end
  end

  kvc_log_fifo #(
    .WIDTH ($bits(copy_word_t)),
    .DEPTH (COPY_DEPTH),
    .SHIFT (1'b1),
    .GATED (1'b1)
  ) u_copy_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (store_read_done && tag_copy),
    .push_data  (copy_in),
    .pop        (copy_pop),
    .head       (copy_head),
    .head_valid (copy_head_valid)
  );

  assign copy_slot_release = copy_pop;

  // COPY WRITE
  // Lane 0 of a first word holds the corrected header, whose shard, bucket
  // and tag the MOVE or DROP takes.
  header_t     first_header;
  logic        fix_copy_valid;
  fixup_t      fix_copy;
  logic [SHARDS-1:0] fix_copy_target;   // shard of the MOVE or DROP, one-hot
  logic        fix_copy_sent;

  assign copy_header = header_t'(copy_head.raw[31:0]);

  assign copy_write_valid = copy_head_valid && !copy_head.op.drop && !(copy_head.op.last && fix_copy_valid);
  assign copy_write_pointer = copy_head.op.target;
  assign copy_write_raw = copy_head.raw;

  assign copy_pop = copy_head_valid && (copy_head.op.drop ? !fix_copy_valid : copy_write_ready && copy_write_valid);

  logic [11:0] first_target;

  always_ff @(posedge clk) begin
    if (copy_pop && !copy_head.op.index) begin
      first_header <= copy_header;
      first_target <= copy_head.op.target;
    end
  end

  // MOVE OR DROP FOR THE RECORD JUST COPIED OR READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_copy_valid <= 1'b0;
    end else if (copy_pop && copy_head.op.last) begin
      fix_copy_valid <= 1'b1;
    end else if (fix_copy_sent) begin
      fix_copy_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_pop && copy_head.op.last) begin
      fix_copy.kind <= copy_head.op.drop ? FIX_DROP : FIX_MOVE;
      fix_copy.bucket <= copy_head.op.index ? first_header.bucket : copy_header.bucket;
      fix_copy.tag <= copy_head.op.index ? first_header.tag : copy_header.tag;
      fix_copy.old_pointer <= {victim, copy_head.op.offset};
      fix_copy.new_pointer <= copy_head.op.drop ? 12'd0 : (copy_head.op.index ? first_target : copy_head.op.target);
      fix_copy.two_word <= copy_head.op.two_word;
      fix_copy.segment <= victim;
      fix_copy_target <= SHARDS'(1) << (copy_head.op.index ? first_header.shard : copy_header.shard);
    end
  end

  // FIX-UP SENDER
  // One fix-up goes out a cycle. The copy's MOVE or DROP goes first, then a
  // scan candidate of the shards in turn, then the BARRIERs, which all shards
  // may take at once.
  logic [SHARDS-1:0][CREDIT_W-1:0] credits;
  logic [SHARDS-1:0]      credit_ok;        // credits[s] != 0, as a flop
  logic [SHARDS-1:0]      send;
  fixup_t                 fix_out;
  fixup_t                 fix_next;
  logic [SHARDS-1:0]      candidate_ready;
  logic                   candidate_any;
  logic [1:0]             candidate_shard;
  logic [SHARDS-1:0]      candidate_grant;
  logic [1:0]             candidate_turn;
  candidate_t             chosen;
  logic                   barrier_turn;

  always_comb begin
    for (int q = 0; q < SHARDS; q++) begin
      candidate_ready[q] = candidate_valid[q] && credit_ok[q] && (candidate_head[q].drop || reserve_room[q]);
    end
  end

  assign candidate_grant = first_from(candidate_ready, candidate_turn);
  assign candidate_any = |candidate_ready;
  assign candidate_shard = index_of(candidate_grant);

  always_comb begin
    chosen = '0;
    for (int q = 0; q < SHARDS; q++) begin
      chosen = chosen | (candidate_head[q] & {$bits(candidate_t){candidate_grant[q]}});
    end
  end

  always_comb begin
    send = '0;
    fix_next = '0;
    fix_copy_sent = 1'b0;
    candidate_pop = '0;
    check_sent = '0;
    barrier_turn = 1'b0;
    if (fix_copy_valid && |(fix_copy_target & credit_ok)) begin
      send = fix_copy_target;
      fix_next = fix_copy;
      fix_copy_sent = 1'b1;
    end else if (candidate_any) begin
      send = candidate_grant;
      fix_next.kind = chosen.drop ? FIX_DROP : FIX_CHECK;
      fix_next.bucket = chosen.bucket;
      fix_next.tag = chosen.tag;
      fix_next.old_pointer = {victim, chosen.offset};
      fix_next.two_word = chosen.two_word;
      fix_next.segment = victim;
      candidate_pop = candidate_grant;
      check_sent = candidate_grant & {SHARDS{!chosen.drop}};
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        send[s] = barrier_pending[s] && credit_ok[s];
      end
      barrier_turn = |send;
      fix_next.kind = FIX_BARRIER;
      fix_next.segment = victim;
    end
  end

  always_ff @(posedge clk) begin
    if (|send) begin
      fix_out <= fix_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_valid <= '0;
      barrier_pending <= '0;
      candidate_turn <= '0;
      credit_ok <= '1;
      for (int s = 0; s < SHARDS; s++) begin
        credits[s] <= CREDIT_W'(FIX_QUEUE_DEPTH);
      end
    end else begin
      fix_valid <= send;
      if (|candidate_pop) begin
        candidate_turn <= candidate_shard + 2'd1;
      end
      for (int s = 0; s < SHARDS; s++) begin
        credits[s] <= credits[s] - CREDIT_W'(send[s]) + CREDIT_W'(fix_credit[s]);
        credit_ok[s] <= fix_credit[s] | (send[s] ? credits[s] > CREDIT_W'(1) : credits[s] != '0);
      end
      if (phase == PHASE_RUN && records_settled) begin
        barrier_pending <= '1;
      end else if (barrier_turn) begin
        barrier_pending <= barrier_pending & ~send;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      fix_data[s] = fix_out;
    end
  end

  // Every record of the victim has had its CHECK answered and its MOVE or
  // DROP sent, and no read or fix-up of the cleaning is left inside.
  assign records_settled = phase == PHASE_RUN && decode_next[7] && tokens == '0
                           && reserved == '0 && !waiting_valid && !current_valid && copy_slots == '0
                           && !fix_copy_valid;

  // FREES FROM RESULTS
  logic [SHARDS-1:0] swap_failed;

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      fix_free_valid[s] = fix_result_valid[s] && (result[s].kind == RESULT_MOVE_DONE
                                                  || result[s].kind == RESULT_MOVE_FAIL
                                                  || result[s].kind == RESULT_DROP_DONE);
      fix_free_segment[s] = result[s].kind == RESULT_MOVE_FAIL ? result[s].new_pointer[11:7] : result[s].pointer[11:7];
      fix_free_two_word[s] = result[s].two_word;
      swap_failed[s] = fix_result_valid[s] && result[s].kind == RESULT_MOVE_FAIL;
    end
  end

  // COUNTERS
  // Swap failures can come back from several shards in one cycle, and leave
  // as one pulse a cycle.
  logic [5:0]        swap_failures_owed;
  logic [2:0]        swap_failures_now;
  logic [SHARDS-1:0] swap_failed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_failed_q <= '0;
    end else begin
      swap_failed_q <= swap_failed;
    end
  end

  always_comb begin
    swap_failures_now = '0;
    for (int s = 0; s < SHARDS; s++) begin
      swap_failures_now = swap_failures_now + 3'(swap_failed_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_failures_owed <= '0;
      count_check <= 1'b0;
      count_move <= 1'b0;
      count_drop <= 1'b0;
    end else begin
      swap_failures_owed <= swap_failures_owed + 6'(swap_failures_now) - 6'(swap_failures_owed != '0);
      count_check <= |check_sent;
      count_move <= fix_copy_sent && fix_copy.kind == FIX_MOVE;
      count_drop <= |send && !barrier_turn && fix_next.kind == FIX_DROP;
    end
  end

  assign count_swap_failure = swap_failures_owed != '0;

endmodule
