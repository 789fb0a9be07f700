// Value log: allocator with per-segment live bytes and the compactor that cleans segments through the shards' fix-up ports.
module kvc_log
  import kvc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,              // synchronous core reset
  input  logic                                  scan_en,
  output logic                                  ready,              // segment table initialised

  // THRESHOLDS (core domain, from the ring)
  input  logic [4:0]                            low_water,
  input  logic [4:0]                            drop_mark,

  // SET ALLOCATION AT DISPATCH
  input  logic                                  set_alloc_valid,
  input  logic                                  set_alloc_two_word,
  output logic                                  set_alloc_ready,    // low: SETs stall, the reserve segment is never given to them
  output logic [11:0]                           set_alloc_pointer,

  // SET RECORDS WRITTEN TO THE STORE (up to one a bank a cycle)
  input  logic [1:0]                            set_written_valid,
  input  logic [1:0][11:0]                      set_written_pointer,

  // RECORDS FREED BY SET RESULTS (one a shard channel a cycle, in channel order with fix-up results)
  input  logic [SHARDS-1:0]                     freed_valid,
  input  logic [SHARDS-1:0][11:0]               freed_pointer,
  input  logic [SHARDS-1:0]                     freed_two_word,

  // FIX-UP RESULTS (one a shard channel a cycle)
  input  logic [SHARDS-1:0]                     fix_result_valid,
  input  logic [SHARDS-1:0][RESULT_W-1:0]       fix_result,

  // FIX-UPS TO THE SHARDS
  output logic [SHARDS-1:0]                     fix_valid,
  output logic [SHARDS-1:0][FIXUP_W-1:0]        fix_data,
  input  logic [SHARDS-1:0]                     fix_credit,

  // STORE READS (bank scheduler, granted when a bank is idle)
  input  logic [1:0]                            store_bank_busy,          // banks that requests take in this cycle
  output logic                                  store_read_valid,
  output logic [11:0]                           store_read_pointer,
  input  logic                                  store_read_ready,
  input  logic                                  store_read_done,          // data of the oldest granted read
  input  logic [255:0]                          store_read_data,          // corrected
  input  logic [311:0]                          store_read_raw,           // as stored, lane i in bits 39i+38:39i
  input  logic [7:0]                            store_read_uncorrectable, // per lane

  // STORE WRITES (copies and pad headers)
  output logic                                  store_write_valid,
  output logic [11:0]                           store_write_pointer,
  output logic [255:0]                          store_write_data,         // encoded in the store
  output logic [311:0]                          store_write_raw,
  output logic [7:0]                            store_write_keep_raw,     // lanes written as raw, not encoded
  input  logic                                  store_write_ready,

  // STATISTICS
  output logic                                  count_check,
  output logic                                  count_move,
  output logic                                  count_drop,
  output logic                                  count_swap_failure,
  output logic [SEGMENTS*LIVE_BYTES_W-1:0]      live_bytes,
  output logic [5:0]                            free_segments
);

  // ALLOCATOR TO COMPACTOR
  logic                     copy_request;
  logic                     copy_two_word;
  logic                     copy_grant;
  logic                     copy_drop;
  logic [11:0]              copy_pointer;
  logic [SHARDS-1:0]        fix_free_valid;
  logic [SHARDS-1:0][4:0]   fix_free_segment;
  logic [SHARDS-1:0]        fix_free_two_word;
  logic                     clean_start;
  logic [4:0]               clean_victim;
  logic                     clean_release;
  logic                     pad_valid;
  logic [11:0]              pad_pointer;
  logic                     pad_done;

  kvc_allocator u_allocator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ready               (ready),
    .low_water           (low_water),
    .drop_mark           (drop_mark),
    .set_alloc_valid     (set_alloc_valid),
    .set_alloc_two_word  (set_alloc_two_word),
    .set_alloc_ready     (set_alloc_ready),
    .set_alloc_pointer   (set_alloc_pointer),
    .set_written_valid   (set_written_valid),
    .set_written_pointer (set_written_pointer),
    .freed_valid         (freed_valid),
    .freed_pointer       (freed_pointer),
    .freed_two_word      (freed_two_word),
    .copy_request        (copy_request),
    .copy_two_word       (copy_two_word),
    .copy_grant          (copy_grant),
    .copy_drop           (copy_drop),
    .copy_pointer        (copy_pointer),
    .fix_free_valid      (fix_free_valid),
    .fix_free_segment    (fix_free_segment),
    .fix_free_two_word   (fix_free_two_word),
    .clean_start         (clean_start),
    .clean_victim        (clean_victim),
    .clean_release       (clean_release),
    .pad_valid           (pad_valid),
    .pad_pointer         (pad_pointer),
    .pad_done            (pad_done),
    .live_bytes          (live_bytes),
    .free_segments       (free_segments)
  );

  // COMPACTOR
  logic         copy_write_valid;
  logic [11:0]  copy_write_pointer;
  logic [311:0] copy_write_raw;
  logic         copy_write_ready;

  kvc_compactor u_compactor (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .clean_start              (clean_start),
    .clean_victim             (clean_victim),
    .clean_release            (clean_release),
    .copy_request             (copy_request),
    .copy_two_word            (copy_two_word),
    .copy_grant               (copy_grant),
    .copy_drop                (copy_drop),
    .copy_pointer             (copy_pointer),
    .fix_free_valid           (fix_free_valid),
    .fix_free_segment         (fix_free_segment),
    .fix_free_two_word        (fix_free_two_word),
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
    .copy_write_valid         (copy_write_valid),
    .copy_write_pointer       (copy_write_pointer),
    .copy_write_raw           (copy_write_raw),
    .copy_write_ready         (copy_write_ready),
    .count_check              (count_check),
    .count_move               (count_move),
    .count_drop               (count_drop),
    .count_swap_failure       (count_swap_failure)
  );

  // STORE WRITES
  // Pads go first and are the only writes that the store encodes. Their other
  // lanes are written as zero data. A copy comes with every lane finished.
  localparam logic [31:0] PAD_HEADER = {2'd0, TYPE_PAD, 24'd0};

  assign store_write_valid = pad_valid || copy_write_valid;
  assign store_write_pointer = pad_valid ? pad_pointer : copy_write_pointer;
  assign store_write_data = {224'd0, PAD_HEADER};
  assign store_write_raw = copy_write_raw;
  assign store_write_keep_raw = {8{!pad_valid}};
  assign pad_done = pad_valid && store_write_ready;
  assign copy_write_ready = store_write_ready && !pad_valid;

endmodule
