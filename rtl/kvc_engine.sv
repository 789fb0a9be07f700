// Key-value cache engine: hash, dispatch, value log, compactor, responses and register ring around four shards.
module kvc_engine
  import kvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_ring,
  input  logic                      rst_ring_n,

  // REQUESTS
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [REQUEST_W-1:0]      req_data,

  // RESPONSES
  output logic                      resp_valid,
  input  logic                      resp_ready,
  output logic [RESPONSE_W-1:0]     resp_data,

  // REGISTER RING
  input  logic                      ring_in_valid,
  output logic                      ring_in_ready,
  input  logic [47:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [47:0]               ring_out_data,

  // SCAN
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // RESETS
  logic core_rst_n;        // rst_n synchronized into clk
  logic ring_rst_n;        // rst_ring_n synchronized into clk_ring
  logic ring_rst_core_n;   // rst_ring_n synchronized into clk, for the ring's hold register

  kvc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_rst_n)
  );

  kvc_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_pin_n  (rst_ring_n),
    .rst_sync_n (ring_rst_n)
  );

  kvc_reset_sync u_ring_reset_core (
    .clk        (clk),
    .rst_pin_n  (rst_ring_n),
    .rst_sync_n (ring_rst_core_n)
  );

  // CORE READY
  logic [SHARDS-1:0] init_done;
  logic              log_ready;
  logic              core_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= (&init_done) & log_ready;
    end
  end

  // INGRESS
  logic         checked_valid;
  logic         checked_taken;
  logic         checked_error;
  logic         checked_set;
  logic         checked_two_word;
  logic [21:0]  checked_hash;
  logic [15:0]  checked_id;
  logic [5:0]   checked_length;
  logic [127:0] checked_key;
  logic [319:0] checked_value;
  logic         count_request;
  logic         count_stall;

  kvc_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .checked_valid    (checked_valid),
    .checked_taken    (checked_taken),
    .checked_error    (checked_error),
    .checked_set      (checked_set),
    .checked_two_word (checked_two_word),
    .checked_hash     (checked_hash),
    .checked_id       (checked_id),
    .checked_length   (checked_length),
    .checked_key      (checked_key),
    .checked_value    (checked_value),
    .accepted         (count_request)
  );

  // DISPATCH
  logic                  set_alloc_valid;
  logic                  set_alloc_two_word;
  logic                  set_alloc_ready;
  logic [11:0]           set_alloc_pointer;
  logic [SHARDS-1:0]     disp_valid;
  logic [DISPATCH_W-1:0] disp_data;
  logic [SHARDS-1:0]     disp_credit;
  logic                  error_valid;
  logic [15:0]           error_id;
  logic                  error_taken;

  kvc_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .checked_valid      (checked_valid),
    .checked_taken      (checked_taken),
    .checked_error      (checked_error),
    .checked_set        (checked_set),
    .checked_two_word   (checked_two_word),
    .checked_hash       (checked_hash),
    .checked_id         (checked_id),
    .checked_length     (checked_length),
    .checked_key        (checked_key),
    .checked_value      (checked_value),
    .set_alloc_valid    (set_alloc_valid),
    .set_alloc_two_word (set_alloc_two_word),
    .set_alloc_ready    (set_alloc_ready),
    .set_alloc_pointer  (set_alloc_pointer),
    .disp_valid         (disp_valid),
    .disp_data          (disp_data),
    .disp_credit        (disp_credit),
    .error_valid        (error_valid),
    .error_id           (error_id),
    .error_taken        (error_taken),
    .space_stall        (count_stall)
  );

  // SHARDS
  logic [SHARDS-1:0]               fix_valid;
  logic [SHARDS-1:0][FIXUP_W-1:0]  fix_data;
  logic [SHARDS-1:0]               fix_credit;
  logic [SHARDS-1:0]               chan_valid;
  logic [SHARDS-1:0][RESULT_W-1:0] chan_data;
  logic [SHARDS-1:0]               chan_credit;

  kvc_shard u_shard0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .init_done   (init_done[0]),
    .disp_valid  (disp_valid[0]),
    .disp_data   (disp_data),
    .disp_credit (disp_credit[0]),
    .fix_valid   (fix_valid[0]),
    .fix_data    (fix_data[0]),
    .fix_credit  (fix_credit[0]),
    .chan_valid  (chan_valid[0]),
    .chan_data   (chan_data[0]),
    .chan_credit (chan_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: SHARD_SCAN_CHAINS]),
    .scan_out    (scan_out[0 +: SHARD_SCAN_CHAINS])
  );

  kvc_shard u_shard1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .init_done   (init_done[1]),
    .disp_valid  (disp_valid[1]),
    .disp_data   (disp_data),
    .disp_credit (disp_credit[1]),
    .fix_valid   (fix_valid[1]),
    .fix_data    (fix_data[1]),
    .fix_credit  (fix_credit[1]),
    .chan_valid  (chan_valid[1]),
    .chan_data   (chan_data[1]),
    .chan_credit (chan_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out    (scan_out[SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  kvc_shard u_shard2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .init_done   (init_done[2]),
    .disp_valid  (disp_valid[2]),
    .disp_data   (disp_data),
    .disp_credit (disp_credit[2]),
    .fix_valid   (fix_valid[2]),
    .fix_data    (fix_data[2]),
    .fix_credit  (fix_credit[2]),
    .chan_valid  (chan_valid[2]),
    .chan_data   (chan_data[2]),
    .chan_credit (chan_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out    (scan_out[2*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  kvc_shard u_shard3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .init_done   (init_done[3]),
    .disp_valid  (disp_valid[3]),
    .disp_data   (disp_data),
    .disp_credit (disp_credit[3]),
    .fix_valid   (fix_valid[3]),
    .fix_data    (fix_data[3]),
    .fix_credit  (fix_credit[3]),
    .chan_valid  (chan_valid[3]),
    .chan_data   (chan_data[3]),
    .chan_credit (chan_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out    (scan_out[3*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  // The top's own chains are stitched in the flow.
  assign scan_out[SCAN_CHAINS-1:SHARDS*SHARD_SCAN_CHAINS] = '0;

  // CHANNEL RECEIVE
  logic [SHARDS-1:0]               head_get_found;
  logic [SHARDS-1:0]               head_get_none;
  logic [SHARDS-1:0]               head_set;
  logic [SHARDS-1:0]               head_first_bank;
  logic [SHARDS-1:0][1:0]          head_banks;
  logic [SHARDS-1:0]               head_follows_set;
  logic [SHARDS-1:0][1:0][10:0]    head_row;
  logic [SHARDS-1:0]               head_taken;
  logic [SHARDS-1:0][15:0]         taken_id;
  logic [SHARDS-1:0][5:0]          taken_length;
  logic [SHARDS-1:0][11:0]         taken_pointer;
  logic [SHARDS-1:0][5:0]          taken_freed_length;
  logic [SHARDS-1:0]               taken_evicted;
  logic [SHARDS-1:0][127:0]        taken_key;
  logic [SHARDS-1:0][319:0]        taken_value;
  logic [SHARDS-1:0]               fix_result_valid;
  logic [SHARDS-1:0][RESULT_W-1:0] fix_result;
  logic [SHARDS-1:0]               freed_valid;
  logic [SHARDS-1:0][11:0]         freed_pointer;
  logic [SHARDS-1:0]               freed_two_word;

  for (genvar s = 0; s < SHARDS; s++) begin : g_channel
    kvc_channel_receive u_receive (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .chan_valid         (chan_valid[s]),
      .chan_data          (chan_data[s]),
      .chan_credit        (chan_credit[s]),
      .head_get_found     (head_get_found[s]),
      .head_get_none      (head_get_none[s]),
      .head_set           (head_set[s]),
      .head_first_bank    (head_first_bank[s]),
      .head_banks         (head_banks[s]),
      .head_follows_set   (head_follows_set[s]),
      .head_row           (head_row[s]),
      .head_taken         (head_taken[s]),
      .taken_id           (taken_id[s]),
      .taken_length       (taken_length[s]),
      .taken_pointer      (taken_pointer[s]),
      .taken_freed_length (taken_freed_length[s]),
      .taken_evicted      (taken_evicted[s]),
      .taken_key          (taken_key[s]),
      .taken_value        (taken_value[s]),
      .fix_result_valid   (fix_result_valid[s]),
      .fix_result         (fix_result[s]),
      .freed_valid        (freed_valid[s]),
      .freed_pointer      (freed_pointer[s]),
      .freed_two_word     (freed_two_word[s])
    );
  end

  // BANK SCHEDULER
  logic              room_one;
  logic              room_two;
  logic              pick_read;
  logic              pick_set;
  logic              read_found;
  logic              read_none;
  logic              read_error;
  logic [15:0]       read_id;
  logic [5:0]        read_length;
  logic              read_two_word;
  logic              read_first_bank;
  logic [127:0]      read_key;
  logic              set_valid;
  logic [15:0]       set_id;
  logic [5:0]        set_length;
  logic [5:0]        set_freed_length;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0]        bank_load;
  logic [1:0][10:0]  bank_row;
  logic [1:0][255:0] bank_data;
  logic [1:0][311:0] bank_raw;
  logic [1:0][7:0]   bank_keep_raw;
  logic [1:0][311:0] bank_flip;
  logic [1:0]        bank_log_read;
  logic [1:0]        bank_forward;
  logic [1:0]        store_bank_busy;
  logic              store_read_valid;
  logic [11:0]       store_read_pointer;
  logic              store_read_ready;
  logic              store_write_valid;
  logic [11:0]       store_write_pointer;
  logic [255:0]      store_write_data;
  logic [311:0]      store_write_raw;
  logic [7:0]        store_write_keep_raw;
  logic              store_write_ready;
  logic [1:0]        set_written_valid;
  logic [1:0][11:0]  set_written_pointer;
  logic              inject_valid;
  logic [31:0]       inject_data;
  logic [6:0]        inject_check;
  logic [2:0]        inject_lane;
  logic              inject_taken;
  logic              count_set;
  logic              count_eviction;

  kvc_bank_scheduler u_scheduler (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .head_get_found       (head_get_found),
    .head_get_none        (head_get_none),
    .head_set             (head_set),
    .head_first_bank      (head_first_bank),
    .head_banks           (head_banks),
    .head_follows_set     (head_follows_set),
    .head_row             (head_row),
    .head_taken           (head_taken),
    .taken_id             (taken_id),
    .taken_length         (taken_length),
    .taken_pointer        (taken_pointer),
    .taken_freed_length   (taken_freed_length),
    .taken_evicted        (taken_evicted),
    .taken_key            (taken_key),
    .taken_value          (taken_value),
    .error_valid          (error_valid),
    .error_id             (error_id),
    .error_taken          (error_taken),
    .room_one             (room_one),
    .room_two             (room_two),
    .pick_read            (pick_read),
    .pick_set             (pick_set),
    .read_found           (read_found),
    .read_none            (read_none),
    .read_error           (read_error),
    .read_id              (read_id),
    .read_length          (read_length),
    .read_two_word        (read_two_word),
    .read_first_bank      (read_first_bank),
    .read_key             (read_key),
    .set_valid            (set_valid),
    .set_id               (set_id),
    .set_length           (set_length),
    .set_freed_length     (set_freed_length),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_load            (bank_load),
    .bank_row             (bank_row),
    .bank_data            (bank_data),
    .bank_raw             (bank_raw),
    .bank_keep_raw        (bank_keep_raw),
    .bank_flip            (bank_flip),
    .bank_log_read        (bank_log_read),
    .bank_forward         (bank_forward),
    .store_bank_busy      (store_bank_busy),
    .store_read_valid     (store_read_valid),
    .store_read_pointer   (store_read_pointer),
    .store_read_ready     (store_read_ready),
    .store_write_valid    (store_write_valid),
    .store_write_pointer  (store_write_pointer),
    .store_write_data     (store_write_data),
    .store_write_raw      (store_write_raw),
    .store_write_keep_raw (store_write_keep_raw),
    .store_write_ready    (store_write_ready),
    .set_written_valid    (set_written_valid),
    .set_written_pointer  (set_written_pointer),
    .inject_valid         (inject_valid),
    .inject_data          (inject_data),
    .inject_check         (inject_check),
    .inject_lane          (inject_lane),
    .inject_taken         (inject_taken),
    .count_set            (count_set),
    .count_eviction       (count_eviction)
  );

  // VALUE STORE
  logic [1:0][255:0] read_data;
  logic [1:0][7:0]   read_corrected;
  logic [1:0][7:0]   read_uncorrectable;
  logic              store_read_done;
  logic [255:0]      store_read_data;
  logic [311:0]      store_read_raw;
  logic [7:0]        store_read_uncorrectable;
  logic              log_corrected_word;
  logic              log_uncorrectable_word;

  kvc_value_store u_store (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .bank_enable              (bank_enable),
    .bank_write               (bank_write),
    .bank_load                (bank_load),
    .bank_row                 (bank_row),
    .bank_data                (bank_data),
    .bank_raw                 (bank_raw),
    .bank_keep_raw            (bank_keep_raw),
    .bank_flip                (bank_flip),
    .bank_log_read            (bank_log_read),
    .bank_forward             (bank_forward),
    .read_data                (read_data),
    .read_corrected           (read_corrected),
    .read_uncorrectable       (read_uncorrectable),
    .store_read_done          (store_read_done),
    .store_read_data          (store_read_data),
    .store_read_raw           (store_read_raw),
    .store_read_uncorrectable (store_read_uncorrectable),
    .log_corrected_word       (log_corrected_word),
    .log_uncorrectable_word   (log_uncorrectable_word)
  );

  // RESPONSES
  logic       count_hit;
  logic       count_miss;
  logic [1:0] get_corrected_words;
  logic [1:0] get_uncorrectable_words;

  kvc_response u_response (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .pick_read               (pick_read),
    .pick_set                (pick_set),
    .read_found              (read_found),
    .read_none               (read_none),
    .read_error              (read_error),
    .read_id                 (read_id),
    .read_length             (read_length),
    .read_two_word           (read_two_word),
    .read_first_bank         (read_first_bank),
    .read_key                (read_key),
    .set_valid               (set_valid),
    .set_id                  (set_id),
    .set_length              (set_length),
    .set_freed_length        (set_freed_length),
    .read_data               (read_data),
    .read_corrected          (read_corrected),
    .read_uncorrectable      (read_uncorrectable),
    .room_one                (room_one),
    .room_two                (room_two),
    .resp_valid              (resp_valid),
    .resp_ready              (resp_ready),
    .resp_data               (resp_data),
    .count_hit               (count_hit),
    .count_miss              (count_miss),
    .get_corrected_words     (get_corrected_words),
    .get_uncorrectable_words (get_uncorrectable_words)
  );

  // VALUE LOG
  logic [4:0]                         low_water;
  logic [4:0]                         drop_mark;
  logic                               count_check;
  logic                               count_move;
  logic                               count_drop;
  logic                               count_swap_failure;
  logic [SEGMENTS*LIVE_BYTES_W-1:0]   live_bytes;
  logic [5:0]                         free_segments;

  kvc_log u_log (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .ready                    (log_ready),
    .low_water                (low_water),
    .drop_mark                (drop_mark),
    .set_alloc_valid          (set_alloc_valid),
    .set_alloc_two_word       (set_alloc_two_word),
    .set_alloc_ready          (set_alloc_ready),
    .set_alloc_pointer        (set_alloc_pointer),
    .set_written_valid        (set_written_valid),
    .set_written_pointer      (set_written_pointer),
    .freed_valid              (freed_valid),
    .freed_pointer            (freed_pointer),
    .freed_two_word           (freed_two_word),
    .fix_result_valid         (fix_result_valid),
    .fix_result               (fix_result),
    .fix_valid                (fix_valid),
    .fix_data                 (fix_data),
    .fix_credit               (fix_credit),
    .store_bank_busy          (store_bank_busy),
    .store_read_valid         (store_read_valid),
    .store_read_pointer       (store_read_pointer),
    .store_read_ready         (store_read_ready),
    .store_read_done          (store_read_done),
    .store_read_data          (store_read_data),
    .store_read_raw           (store_read_raw),
    .store_read_uncorrectable (store_read_uncorrectable),
    .store_write_valid        (store_write_valid),
    .store_write_pointer      (store_write_pointer),
    .store_write_data         (store_write_data),
    .store_write_raw          (store_write_raw),
    .store_write_keep_raw     (store_write_keep_raw),
    .store_write_ready        (store_write_ready),
    .count_check              (count_check),
    .count_move               (count_move),
    .count_drop               (count_drop),
    .count_swap_failure       (count_swap_failure),
    .live_bytes               (live_bytes),
    .free_segments            (free_segments)
  );

  // COUNTERS
  logic [COUNTERS*32-1:0] counters;

  kvc_counters u_counters (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .count_request           (count_request),
    .count_hit               (count_hit),
    .count_miss              (count_miss),
    .count_set               (count_set),
    .count_eviction          (count_eviction),
    .count_check             (count_check),
    .count_move              (count_move),
    .count_drop              (count_drop),
    .get_corrected_words     (get_corrected_words),
    .get_uncorrectable_words (get_uncorrectable_words),
    .log_corrected_word      (log_corrected_word),
    .log_uncorrectable_word  (log_uncorrectable_word),
    .count_swap_failure      (count_swap_failure),
    .count_stall             (count_stall),
    .free_segments           (free_segments),
    .counters                (counters)
  );

  // REGISTER RING
  kvc_ring u_ring (
    .clk_ring        (clk_ring),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .core_ready      (core_ready),
    .low_water       (low_water),
    .drop_mark       (drop_mark),
    .counters        (counters),
    .live_bytes      (live_bytes),
    .inject_valid    (inject_valid),
    .inject_data     (inject_data),
    .inject_check    (inject_check),
    .inject_lane     (inject_lane),
    .inject_taken    (inject_taken),
    .scan_en         (scan_en)
  );

endmodule
