// Bank scheduler: picks shard results for the two value store banks and writes SET records.
module kvc_bank_scheduler
  import kvc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // CHANNEL HEADS
  input  logic [SHARDS-1:0]              head_get_found,
  input  logic [SHARDS-1:0]              head_get_none,
  input  logic [SHARDS-1:0]              head_set,
  input  logic [SHARDS-1:0]              head_first_bank,
  input  logic [SHARDS-1:0][1:0]         head_banks,
  input  logic [SHARDS-1:0]              head_follows_set,
  input  logic [SHARDS-1:0][1:0][10:0]   head_row,
  output logic [SHARDS-1:0]              head_taken,

  // ENTRIES TAKEN IN THE LAST CYCLE
  input  logic [SHARDS-1:0][15:0]        taken_id,
  input  logic [SHARDS-1:0][5:0]         taken_length,
  input  logic [SHARDS-1:0][11:0]        taken_pointer,
  input  logic [SHARDS-1:0][5:0]         taken_freed_length,
  input  logic [SHARDS-1:0]              taken_evicted,
  input  logic [SHARDS-1:0][127:0]       taken_key,
  input  logic [SHARDS-1:0][319:0]       taken_value,

  // CHECK ERRORS
  input  logic                           error_valid,
  input  logic [15:0]                    error_id,
  output logic                           error_taken,

  // RESPONSE ROOM
  input  logic                           room_one,
  input  logic                           room_two,
  output logic                           pick_read,        // grants of this cycle
  output logic                           pick_set,

  // READ PICK (GET results and check errors, in the cycle after the grant)
  output logic                           read_found,
  output logic                           read_none,
  output logic                           read_error,
  output logic [15:0]                    read_id,
  output logic [5:0]                     read_length,      // record length
  output logic                           read_two_word,
  output logic                           read_first_bank,
  output logic [127:0]                   read_key,

  // SET PICK (in the cycle after the grant)
  output logic                           set_valid,
  output logic [15:0]                    set_id,
  output logic [5:0]                     set_length,       // value bytes
  output logic [5:0]                     set_freed_length,

  // VALUE STORE
  output logic [1:0]                     bank_enable,
  output logic [1:0]                     bank_write,
  output logic [1:0]                     bank_load,        // write data register enable, a superset of bank_write
  output logic [1:0][10:0]               bank_row,
  output logic [1:0][255:0]              bank_data,
  output logic [1:0][311:0]              bank_raw,
  output logic [1:0][7:0]                bank_keep_raw,
  output logic [1:0][311:0]              bank_flip,
  output logic [1:0]                     bank_log_read,
  output logic [1:0]                     bank_forward,     // hand the written word to this cycle's GET

  // LOG MANAGER
  output logic [1:0]                     store_bank_busy,
  input  logic                           store_read_valid,
  input  logic [11:0]                    store_read_pointer,
  output logic                           store_read_ready,
  input  logic                           store_write_valid,
  input  logic [11:0]                    store_write_pointer,
  input  logic [255:0]                   store_write_data,
  input  logic [311:0]                   store_write_raw,
  input  logic [7:0]                     store_write_keep_raw,
  output logic                           store_write_ready,
  output logic [1:0]                     set_written_valid,
  output logic [1:0][11:0]               set_written_pointer,

  // ERROR INJECTION
  input  logic                           inject_valid,
  input  logic [31:0]                    inject_data,
  input  logic [6:0]                     inject_check,
  input  logic [2:0]                     inject_lane,
  output logic                           inject_taken,

  // EVENTS
  output logic                           count_set,
  output logic                           count_eviction
);

  localparam int SOURCES = SHARDS + 1;   // the four channels and the error queue

  // GRANT REGISTERS
  // A GET granted in one cycle reads its banks in the next. A SET granted in
  // one cycle collects its record in the next and writes it in the one after,
  // so it takes its banks in the same cycle as a GET granted one cycle later.
  logic [SOURCES-1:0] read_granted;      // one-hot, source of the read pick
  logic               granted_found;
  logic               granted_none;
  logic [1:0]         get_banks;         // banks that the granted GET reads
  logic               get_forward;       // the granted GET takes the word being written
  logic               get_two_word;
  logic               get_first_bank;
  logic [1:0][10:0]   get_row;
  logic [15:0]        granted_error_id;
  logic [SHARDS-1:0]  set_granted;       // one-hot, channel of the SET pick
  logic [3:0][SHARDS-1:0] key_granted;   // copies of set_granted, one per 32 key bits
  logic [9:0][SHARDS-1:0] value_granted; // one per 32 value bits
  logic [SHARDS-1:0]  field_granted;     // id, lengths, pointer and evicted flag
  logic [1:0]         set_banks;
  logic               set_first_bank;

  // RESPONSE ROOM
  // With room for one response only, read and SET picks take turns, and a
  // turn with nothing of its kind waiting passes to the other kind.
  logic prefer_set;
  logic read_allowed;
  logic set_allowed;
  logic any_set_head;
  logic any_read_head;

  assign any_set_head = |head_set;
  assign any_read_head = |(head_get_found | head_get_none) | error_valid;
  assign read_allowed = room_two | (room_one & (~prefer_set | ~any_set_head));
  assign set_allowed = room_two | (room_one & (prefer_set | ~any_read_head));

  // REQUESTS
  // A GET may not read a bank that the SET granted in the last cycle will
  // write. The GET right behind that SET in its channel reads the same record
  // and takes the written word instead, so a flag set on arrival stands in
  // for a pointer compare.
  logic [SHARDS-1:0]  head_two_word;
  logic [SHARDS-1:0]  same_record;
  logic [SHARDS-1:0]  get_request;
  logic [SOURCES-1:0] read_request;
  logic [SHARDS-1:0]  set_request;

  for (genvar s = 0; s < SHARDS; s++) begin : g_request
    assign head_two_word[s] = &head_banks[s];
    assign same_record[s] = set_granted[s] & head_follows_set[s];
    assign get_request[s] = head_get_found[s] & (~|(head_banks[s] & set_banks) | same_record[s]);
    assign read_request[s] = read_allowed & (get_request[s] | head_get_none[s]);
  end

  assign read_request[SHARDS] = read_allowed & error_valid;
  assign set_request = head_set & {SHARDS{set_allowed}};

  // ROUND ROBIN
  // Each arbiter keeps a mask of the sources after its last grant and takes
  // the lowest request inside the mask, else the lowest one overall.
  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] first;
    for (int index = 0; index < SOURCES; index++) begin
      first[index] = bits[index] & ((bits & SOURCES'((1 << index) - 1)) == '0);
    end
    return first;
  endfunction

  logic [SOURCES-1:0] read_mask;
  logic [SOURCES-1:0] read_grant;
  logic [SOURCES-1:0] read_masked;
  logic [SOURCES-1:0] set_mask;
  logic [SOURCES-1:0] set_grant_wide;
  logic [SOURCES-1:0] set_masked;
  logic [SHARDS-1:0]  set_grant;
  logic [SHARDS-1:0]  get_grant;

  assign read_masked = read_request & read_mask;
  assign read_grant = (read_masked != '0) ? lowest(read_masked) : lowest(read_request);
  assign set_masked = {1'b0, set_request} & set_mask;
  assign set_grant_wide = (set_masked != '0) ? lowest(set_masked) : lowest({1'b0, set_request});
  assign set_grant = set_grant_wide[SHARDS-1:0];
  assign get_grant = read_grant[SHARDS-1:0] & head_get_found;

  assign pick_read = |read_request;
  assign pick_set = |set_request;
  assign head_taken = read_grant[SHARDS-1:0] | set_grant;
  assign error_taken = read_grant[SHARDS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= '1;
      set_mask <= '1;
      prefer_set <= 1'b0;
    end else begin
      if (pick_read) begin
        read_mask <= ~(read_grant | (read_grant - 1'b1));
      end
      if (pick_set) begin
        set_mask <= ~(set_grant_wide | (set_grant_wide - 1'b1));
      end
      prefer_set <= ~prefer_set;
    end
  end

  // GRANTED HEADS
  logic [1:0]       grant_get_banks;
  logic [1:0]       grant_set_banks;
  logic [1:0][10:0] grant_get_row;

  always_comb begin
    grant_get_banks = 2'b00;
    grant_set_banks = 2'b00;
    grant_get_row = '0;
    for (int s = 0; s < SHARDS; s++) begin
      grant_get_banks = grant_get_banks | (head_banks[s] & {2{get_grant[s] & ~same_record[s]}});
      grant_set_banks = grant_set_banks | (head_banks[s] & {2{set_grant[s]}});
      grant_get_row = grant_get_row | (head_row[s] & {22{read_grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_granted <= '0;
      granted_found <= 1'b0;
      granted_none <= 1'b0;
      get_banks <= 2'b00;
      get_forward <= 1'b0;
      set_granted <= '0;
      set_banks <= 2'b00;
    end else begin
      read_granted <= read_grant;
      granted_found <= |get_grant;
      granted_none <= |(read_grant[SHARDS-1:0] & head_get_none);
      get_banks <= grant_get_banks;
      get_forward <= |(get_grant & same_record);
      set_granted <= set_grant;
      set_banks <= grant_set_banks;
    end
  end

  // SET PICK SELECT COPIES
  // The SET select is held once per 32 bits of the record it picks, so that no
  // single flop drives the whole key and value. Each copy is a one-bit register
  // of its own with the keep attribute, because synthesis merges equal flops.
  for (genvar s = 0; s < SHARDS; s++) begin : g_set_copy
    for (genvar group = 0; group < 4; group++) begin : g_key
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          key_granted[group][s] <= 1'b0;
        end else begin
          key_granted[group][s] <= set_grant[s];
        end
      end
    end

    for (genvar group = 0; group < 10; group++) begin : g_value
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value_granted[group][s] <= 1'b0;
        end else begin
          value_granted[group][s] <= set_grant[s];
        end
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_granted[s] <= 1'b0;
      end else begin
        field_granted[s] <= set_grant[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    get_two_word <= |(read_grant[SHARDS-1:0] & head_two_word);
    get_first_bank <= |(read_grant[SHARDS-1:0] & head_first_bank);
    get_row <= grant_get_row;
    set_first_bank <= |(set_grant & head_first_bank);
    if (read_grant[SHARDS]) begin
      granted_error_id <= error_id;
    end
  end

  // TAKEN ENTRIES
  // Only the granted channel presents its entry to each pick, and the
  // selects come from the grant registers.
  logic [15:0]  read_entry_id;
  logic [5:0]   read_entry_length;
  logic [127:0] set_key;
  logic [15:0]  set_entry_id;
  logic [5:0]   set_entry_length;
  logic [5:0]   set_entry_freed_length;
  logic [11:0]  set_entry_pointer;
  logic         set_entry_evicted;
  logic [319:0] set_entry_value;

  always_comb begin
    read_key = '0;
    read_entry_id = '0;
    read_entry_length = '0;
    set_key = '0;
    set_entry_id = '0;
    set_entry_length = '0;
    set_entry_freed_length = '0;
    set_entry_pointer = '0;
    set_entry_evicted = 1'b0;
    set_entry_value = '0;
    for (int s = 0; s < SHARDS; s++) begin
      read_key = read_key | (taken_key[s] & {128{read_granted[s]}});
      read_entry_id = read_entry_id | (taken_id[s] & {16{read_granted[s]}});
      read_entry_length = read_entry_length | (taken_length[s] & {6{read_granted[s]}});
      set_entry_id = set_entry_id | (taken_id[s] & {16{field_granted[s]}});
      set_entry_length = set_entry_length | (taken_length[s] & {6{field_granted[s]}});
      set_entry_freed_length = set_entry_freed_length | (taken_freed_length[s] & {6{field_granted[s]}});
      set_entry_pointer = set_entry_pointer | (taken_pointer[s] & {12{field_granted[s]}});
      set_entry_evicted = set_entry_evicted | (taken_evicted[s] & field_granted[s]);
      for (int group = 0; group < 4; group++) begin
        set_key[32*group +: 32] = set_key[32*group +: 32] | (taken_key[s][32*group +: 32] & {32{key_granted[group][s]}});
      end
      for (int group = 0; group < 10; group++) begin
        set_entry_value[32*group +: 32] = set_entry_value[32*group +: 32] | (taken_value[s][32*group +: 32] & {32{value_granted[group][s]}});
      end
    end
  end

  // READ PICK
  assign read_found = granted_found;
  assign read_none = granted_none;
  assign read_error = read_granted[SHARDS];
  assign read_id = read_granted[SHARDS] ? granted_error_id : read_entry_id;
  assign read_length = read_entry_length;
  assign read_two_word = get_two_word;
  assign read_first_bank = get_first_bank;

  // SET PICK
  assign set_valid = |set_granted;
  assign set_id = set_entry_id;
  assign set_freed_length = set_entry_freed_length;
  assign set_length = set_entry_length - 6'd16;

  // SET WRITE REGISTER
  logic              write_valid;
  logic [1:0]        write_banks;
  logic              write_two_word;
  logic [1:0][LANES-1:0] write_first_bank;   // one copy per bank and lane
  logic [1:0][10:0]  write_row;
  logic [11:0]       write_pointer;
  logic [127:0]      write_key;
  logic [319:0]      write_value;
  logic [21:0]       write_hash;
  logic [31:0]       set_hash;
  logic              write_clk;

  kvc_crc32c u_crc (
    .key (set_key),
    .crc (set_hash)
  );

  kvc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (set_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The first-bank select is held once per bank and lane, so that no single flop
  // drives the whole store's write data. Each copy is a one-bit register of its
  // own with the keep attribute, because synthesis merges equal flops and trims
  // the repeated bits of a wider register.
  for (genvar b = 0; b < 2; b++) begin : g_first_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      (* keep *)
      always_ff @(posedge write_clk) begin
        write_first_bank[b][lane] <= set_first_bank;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    write_two_word <= &set_banks;
    write_row[0] <= set_entry_pointer[11:1] + 11'(set_entry_pointer[0]);
    write_row[1] <= set_entry_pointer[11:1];
    write_pointer <= set_entry_pointer;
    write_key <= set_key;
    write_value <= set_entry_value;
    write_hash <= set_hash[21:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_banks <= 2'b00;
      count_set <= 1'b0;
      count_eviction <= 1'b0;
    end else begin
      write_valid <= set_valid;
      write_banks <= set_banks;
      count_set <= set_valid;
      count_eviction <= set_valid & set_entry_evicted;
    end
  end

  // SET RECORD WORDS
  header_t      first_header;
  header_t      continuation_header;
  logic [255:0] first_word;
  logic [255:0] second_word;

  always_comb begin
    first_header = '0;
    first_header.kind = write_two_word ? TYPE_TWO_WORD : TYPE_ONE_WORD;
    first_header.tag = write_hash[21:10];
    first_header.bucket = write_hash[9:2];
    first_header.shard = write_hash[1:0];
    continuation_header = first_header;
    continuation_header.kind = TYPE_CONTINUATION;
  end

  assign first_word = {write_value[95:0], write_key, first_header};
  assign second_word = {write_value[319:96], continuation_header};

  // LOG MANAGER GRANTS
  // The log manager takes a bank that neither the SET write nor the granted
  // GET uses. Both come from registers, so the log manager sees its grant
  // early in the cycle.
  logic [1:0] wanted;
  logic       log_read_bank;
  logic       log_write_bank;
  logic       log_read_go;
  logic       log_write_go;
  logic       log_collide;
  logic       log_write_first;

  assign wanted = write_banks | get_banks;
  assign store_bank_busy = wanted;
  assign log_read_bank = store_read_pointer[0];
  assign log_write_bank = store_write_pointer[0];
  assign log_collide = store_read_valid & store_write_valid & (log_read_bank == log_write_bank) & ~wanted[log_read_bank];

  assign store_read_ready = ~wanted[log_read_bank] & ~(store_write_valid & (log_read_bank == log_write_bank) & log_write_first);
  assign store_write_ready = ~wanted[log_write_bank] & ~(store_read_valid & (log_read_bank == log_write_bank) & ~log_write_first);
  assign log_read_go = store_read_valid & store_read_ready;
  assign log_write_go = store_write_valid & store_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_write_first <= 1'b0;
    end else if (log_collide) begin
      log_write_first <= ~log_write_first;
    end
  end

  // BANK CONTROL
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        log_read_here;
    logic        log_write_here;
    logic [10:0] log_row;

    assign log_read_here = log_read_go & (log_read_bank == b);
    assign log_write_here = log_write_go & (log_write_bank == b);
    assign log_row = log_read_here ? store_read_pointer[11:1] : store_write_pointer[11:1];

    assign bank_enable[b] = wanted[b] | log_read_here | log_write_here;
    assign bank_write[b] = write_banks[b] | log_write_here;
    assign bank_load[b] = write_banks[b] | (store_write_valid & (log_write_bank == b));
    assign bank_row[b] = write_banks[b] ? write_row[b] : (get_banks[b] ? get_row[b] : log_row);
    assign bank_log_read[b] = log_read_here;
    assign bank_forward[b] = write_banks[b] & get_forward;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign bank_data[b][32*lane +: 32] = write_banks[b] ? ((write_first_bank[b][lane] == b) ? first_word[32*lane +: 32] : second_word[32*lane +: 32]) : store_write_data[32*lane +: 32];
    end

    assign bank_raw[b] = store_write_raw;
    assign bank_keep_raw[b] = write_banks[b] ? 8'd0 : store_write_keep_raw;

    always_comb begin
      bank_flip[b] = '0;
      // A shift rather than an indexed part-select: Verilator misplaces the
      // negative-based select that Yosys writes for it in the flat netlist.
      if (write_valid && inject_valid && (write_first_bank[b][0] == b)) begin
        bank_flip[b] = 312'({inject_check, inject_data}) << (39 * inject_lane);
      end
    end
  end

  assign inject_taken = write_valid;

  // SET RECORDS WRITTEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_written_valid <= 2'b00;
    end else begin
      set_written_valid[0] <= write_valid & ~write_first_bank[0][0];
      set_written_valid[1] <= write_valid & write_first_bank[1][0];
    end
  end

  always_ff @(posedge clk) begin
    set_written_pointer[0] <= write_pointer;
    set_written_pointer[1] <= write_pointer;
  end

endmodule
