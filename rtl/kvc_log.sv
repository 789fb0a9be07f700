// Value log: allocator with per-segment live bytes and the compactor that cleans segments through the shards' fix-up ports.
module kvc_log
  import kvc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,              // synchronous core reset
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
  output logic [255:0]                          store_write_data,         // encoded by the scheduler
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
endmodule
