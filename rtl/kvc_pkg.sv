// Field layouts, sizes and ring register map shared by the engine and its shards.
package kvc_pkg;

  // SIZES
  localparam int SHARDS = 4;
  localparam int BUCKETS = 256;
  localparam int WAYS = 8;
  localparam int SEGMENTS = 32;
  localparam int SEGMENT_WORDS = 128;
  localparam int LANES = 8;
  localparam int MAX_VALUE_BYTES = 40;
  localparam int LIVE_BYTES_W = 13;

  localparam int SHARD_QUEUE_DEPTH = 8;   // request entries a shard holds, 8 to 24
  localparam int FIX_QUEUE_DEPTH = 8;     // fix-up entries a shard holds
  localparam int CHAN_BUFFER_DEPTH = 6;   // result entries the top holds for each shard, one per cycle of the credit loop

  localparam int SHARD_SCAN_CHAINS = 6;
  localparam int ENGINE_SCAN_CHAINS = 12;  // the top's own chains on clk
  localparam int SCAN_CHAINS = SHARDS * SHARD_SCAN_CHAINS + ENGINE_SCAN_CHAINS + 1;  // last one is the clk_ring chain

  // OPCODES AND STATUS
  localparam logic [1:0] OP_GET = 2'd0;
  localparam logic [1:0] OP_SET = 2'd1;

  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_SET_DONE = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // REQUEST PORT (req_data)
  typedef struct packed {
    logic [39:0]  reserved;  // 511:472, ignored
    logic [319:0] value;     // 471:152, byte i in bits 8i+7:8i
    logic [127:0] key;       // 151:24, byte i in bits 8i+7:8i
    logic [5:0]   length;    // 23:18, value bytes 0 to 40
    logic [15:0]  id;        // 17:2
    logic [1:0]   opcode;    // 1:0
  } request_t;

  // RESPONSE PORT (resp_data)
  typedef struct packed {
    logic [31:0]  reserved;       // 383:352, driven 0
    logic [319:0] value;          // 351:32
    logic         uncorrectable;  // 31
    logic         corrected;      // 30
    logic [5:0]   freed_length;   // 29:24, record length (key and value bytes) of the freed record, 0 if none
    logic [5:0]   length;         // 23:18, value bytes
    logic [1:0]   status;         // 17:16
    logic [15:0]  id;             // 15:0
  } response_t;

  // SLOT (bucket macros, 32 bits, slot 0 in bits 31:0 of the low macro)
  typedef struct packed {
    logic [1:0]  clock;    // 31:30
    logic [5:0]  length;   // 29:24, record length 16 to 56, 0 marks an empty slot
    logic [11:0] pointer;  // 23:12
    logic [11:0] tag;      // 11:0
  } slot_t;

  // RECORD HEADER (lane 0 of every store word)
  localparam logic [5:0] TYPE_ONE_WORD = 6'h01;
  localparam logic [5:0] TYPE_TWO_WORD = 6'h02;
  localparam logic [5:0] TYPE_CONTINUATION = 6'h03;
  localparam logic [5:0] TYPE_PAD = 6'h04;

  typedef struct packed {
    logic [1:0]  moves;   // 31:30, compactor's move count, saturating at 3
    logic [5:0]  kind;    // 29:24
    logic [1:0]  zero;    // 23:22
    logic [11:0] tag;     // 21:10, hash bits 21:10
    logic [7:0]  bucket;  // 9:2, hash bits 9:2
    logic [1:0]  shard;   // 1:0, hash bits 1:0
  } header_t;

  // DISPATCH (top to shard)
  typedef struct packed {
    logic [1:0]   opcode;
    logic [15:0]  id;
    logic [5:0]   length;   // value bytes
    logic [127:0] key;
    logic [319:0] value;
    logic [11:0]  pointer;  // new record, SET only
    logic [7:0]   bucket;
    logic [11:0]  tag;
  } dispatch_t;

  // FIX-UP (compactor to shard)
  localparam logic [1:0] FIX_CHECK = 2'd0;
  localparam logic [1:0] FIX_MOVE = 2'd1;
  localparam logic [1:0] FIX_DROP = 2'd2;
  localparam logic [1:0] FIX_BARRIER = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  bucket;
    logic [11:0] tag;
    logic [11:0] old_pointer;
    logic [11:0] new_pointer;  // MOVE only
    logic        two_word;     // size of the record, returned with the result
    logic [4:0]  segment;      // segment being cleaned
  } fixup_t;

  // RESULT CHANNEL (shard to top)
  localparam logic [3:0] RESULT_GET_FOUND = 4'd0;   // tag matched, pointer and length valid
  localparam logic [3:0] RESULT_GET_NONE = 4'd1;
  localparam logic [3:0] RESULT_SET_DONE = 4'd2;
  localparam logic [3:0] RESULT_CHECK_LIVE = 4'd3;
  localparam logic [3:0] RESULT_CHECK_DEAD = 4'd4;
  localparam logic [3:0] RESULT_MOVE_DONE = 4'd5;
  localparam logic [3:0] RESULT_MOVE_FAIL = 4'd6;
  localparam logic [3:0] RESULT_DROP_DONE = 4'd7;
  localparam logic [3:0] RESULT_DROP_NONE = 4'd8;
  localparam logic [3:0] RESULT_BARRIER = 4'd9;

  typedef struct packed {
    logic [3:0]   kind;
    logic [15:0]  id;             // requests
    logic [5:0]   length;         // record length: the slot's (GET) or the new record's (SET)
    logic [11:0]  pointer;        // GET: slot pointer; SET: new pointer; fix-ups: old pointer
    logic [11:0]  new_pointer;    // fix-ups
    logic         two_word;       // fix-ups
    logic [4:0]   segment;        // fix-ups
    logic [11:0]  freed_pointer;  // record that this result frees
    logic [5:0]   freed_length;   // its record length, 0 if none
    logic         evicted;        // SET: the freed record was a victim, not a replaced tag
    logic [127:0] key;            // requests
    logic [319:0] value;          // SET
  } result_t;

  localparam int REQUEST_W = $bits(request_t);
  localparam int RESPONSE_W = $bits(response_t);
  localparam int DISPATCH_W = $bits(dispatch_t);
  localparam int FIXUP_W = $bits(fixup_t);
  localparam int RESULT_W = $bits(result_t);

  // RING FRAME (48 bits on clk_ring)
  typedef struct packed {
    logic        write;    // 47
    logic        ack;      // 46, set by the addressed node
    logic [3:0]  node;     // 45:42
    logic [9:0]  address;  // 41:32
    logic [31:0] data;     // 31:0
  } frame_t;

  // RING NODES AND REGISTERS
  localparam logic [3:0] NODE_CONTROL = 4'd0;
  localparam logic [3:0] NODE_COUNTERS = 4'd1;
  localparam logic [3:0] NODE_LIVE_BYTES = 4'd2;

  localparam logic [9:0] REG_LOW_WATER = 10'h000;    // 2 to 16, default 4
  localparam logic [9:0] REG_DROP_MARK = 10'h001;    // 1 to 16, default 2; the core uses the lower of this and the low-water mark
  localparam logic [9:0] REG_SNAPSHOT = 10'h002;     // write 1: copy counters and live bytes into the hold register
  localparam logic [9:0] REG_STATUS = 10'h003;
  localparam logic [9:0] REG_INJECT_DATA = 10'h004;  // data bits to flip in the next store write
  localparam logic [9:0] REG_INJECT_CTRL = 10'h005;  // check bits, lane and arm

  localparam int COUNTERS = 13;
  localparam int COUNT_REQUESTS = 0;
  localparam int COUNT_HITS = 1;
  localparam int COUNT_MISSES = 2;
  localparam int COUNT_SETS = 3;
  localparam int COUNT_EVICTIONS = 4;
  localparam int COUNT_CHECKS = 5;
  localparam int COUNT_MOVES = 6;
  localparam int COUNT_DROPS = 7;
  localparam int COUNT_CORRECTED = 8;
  localparam int COUNT_UNCORRECTABLE = 9;
  localparam int COUNT_SWAP_FAILURES = 10;
  localparam int COUNT_STALL_CYCLES = 11;
  localparam int COUNT_FREE_SEGMENTS = 12;  // free segments at the snapshot, not a count of events

endpackage
