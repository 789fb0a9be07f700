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
  input  logic [SHARDS-1:0]              head_two_word,
  input  logic [SHARDS-1:0]              head_first_bank,
  input  logic [SHARDS-1:0][1:0]         head_banks,
  input  logic [SHARDS-1:0]              head_follows_set,
  input  logic [SHARDS-1:0][1:0][10:0]   head_row,
  input  logic [SHARDS-1:0][CHAN_BUFFER_DEPTH-1:0] head_select,
  input  logic [SHARDS-1:0][CHAN_BUFFER_DEPTH-1:0][RESULT_W-1:0] entries,
  output logic [SHARDS-1:0]              head_taken,

  // CHECK ERRORS
  input  logic                           error_valid,
  input  logic [15:0]                    error_id,
  output logic                           error_taken,

  // RESPONSE ROOM
  input  logic                           room_one,
  input  logic                           room_two,

  // READ PICK (GET results and check errors)
  output logic                           read_valid,
  output logic                           read_found,
  output logic                           read_none,
  output logic                           read_error,
  output logic [15:0]                    read_id,
  output logic [5:0]                     read_length,      // record length
  output logic                           read_two_word,
  output logic                           read_first_bank,
  output logic [127:0]                   read_key,

  // SET PICK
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

  function automatic logic [1:0] banks_of(input logic two_word, input logic first_bank);
    return two_word ? 2'b11 : (first_bank ? 2'b10 : 2'b01);
  endfunction

  // SET WRITE REGISTER
  // A SET reaches the bank register in the cycle after its pick and takes its
  // banks before anything else, so a GET picked in that cycle must avoid them.
  logic              write_valid;
  logic              write_two_word;
  logic              write_first_bank;
  logic [1:0][10:0]  write_row;
  logic [11:0]       write_pointer;
  logic [127:0]      write_key;
  logic [319:0]      write_value;
  logic [1:0]        write_banks;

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
  logic [SHARDS-1:0]      get_request;
  logic [SOURCES-1:0]     read_request;
  logic [SHARDS-1:0]      set_request;

  // A GET of the record that the SET write register holds does not wait for
  // the bank. The store hands it the written word instead. Such a GET is the
  // entry right behind that SET in its channel, so a flag set on arrival and
  // the shard of the last SET pick stand in for a pointer compare.
  logic [SHARDS-1:0]      set_popped;
  logic [SHARDS-1:0]      same_record;

  for (genvar s = 0; s < SHARDS; s++) begin : g_request
    assign same_record[s] = set_popped[s] & head_follows_set[s];
    assign get_request[s] = read_allowed & head_get_found[s] & (~|(head_banks[s] & write_banks) | same_record[s]);
    assign read_request[s] = get_request[s] | (read_allowed & head_get_none[s]);
  end

  assign read_request[SHARDS] = read_allowed & error_valid;
  assign set_request = head_set & {SHARDS{set_allowed}};
  assign read_valid = |read_request;
  assign set_valid = |set_request;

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

  assign read_masked = read_request & read_mask;
  assign read_grant = (read_masked != '0) ? lowest(read_masked) : lowest(read_request);
  assign set_masked = {1'b0, set_request} & set_mask;
  assign set_grant_wide = (set_masked != '0) ? lowest(set_masked) : lowest({1'b0, set_request});
  assign set_grant = set_grant_wide[SHARDS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= '1;
      set_mask <= '1;
      prefer_set <= 1'b0;
    end else begin
      if (read_valid) begin
        read_mask <= ~(read_grant | (read_grant - 1'b1));
      end
      if (set_valid) begin
        set_mask <= ~(set_grant_wide | (set_grant_wide - 1'b1));
      end
      prefer_set <= ~prefer_set;
    end
  end

  assign head_taken = read_grant[SHARDS-1:0] | set_grant;
  assign error_taken = read_grant[SHARDS];

  // PICKED ENTRIES
  // Both picks select one buffer entry directly, with the shard grant and the
  // buffer's one-hot head pointer.
  logic [RESULT_W-1:0] read_bits;
  logic [RESULT_W-1:0] set_bits;
  result_t             read_entry;
  result_t             set_entry;

  always_comb begin
    read_bits = '0;
    set_bits = '0;
    for (int s = 0; s < SHARDS; s++) begin
      for (int slot = 0; slot < CHAN_BUFFER_DEPTH; slot++) begin
        read_bits = read_bits | (entries[s][slot] & {RESULT_W{read_grant[s] & head_select[s][slot]}});
        set_bits = set_bits | (entries[s][slot] & {RESULT_W{set_grant[s] & head_select[s][slot]}});
      end
    end
  end

  assign read_entry = result_t'(read_bits);
  assign set_entry = result_t'(set_bits);

  // READ PICK FIELDS
  always_comb begin
    read_found = |(read_grant[SHARDS-1:0] & head_get_found);
    read_none = |(read_grant[SHARDS-1:0] & head_get_none);
    read_two_word = |(read_grant[SHARDS-1:0] & head_two_word);
    read_first_bank = |(read_grant[SHARDS-1:0] & head_first_bank);
  end

  assign read_error = read_grant[SHARDS];
  assign read_id = read_grant[SHARDS] ? error_id : read_entry.id;
  assign read_length = read_entry.length;
  assign read_key = read_entry.key;

  // SET PICK FIELDS
  logic              picked_two_word;
  logic              picked_first_bank;
  logic [1:0][10:0]  picked_row;

  always_comb begin
    picked_two_word = |(set_grant & head_two_word);
    picked_first_bank = |(set_grant & head_first_bank);
    picked_row = '0;
    for (int s = 0; s < SHARDS; s++) begin
      picked_row = picked_row | (head_row[s] & {22{set_grant[s]}});
    end
  end

  assign set_id = set_entry.id;
  assign set_freed_length = set_entry.freed_length;
  assign set_length = set_entry.length - 6'd16;

  logic write_clk;

  kvc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (set_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_two_word <= picked_two_word;
    write_first_bank <= picked_first_bank;
    write_row <= picked_row;
    write_pointer <= set_entry.pointer;
    write_key <= set_entry.key;
    write_value <= set_entry.value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_banks <= 2'b00;
      set_popped <= '0;
    end else begin
      write_valid <= set_valid;
      write_banks <= set_valid ? banks_of(picked_two_word, picked_first_bank) : 2'b00;
      set_popped <= set_grant;
    end
  end

  // SET RECORD WORDS
  logic [31:0]  write_hash;
  header_t      first_header;
  header_t      continuation_header;
  logic [255:0] first_word;
  logic [255:0] second_word;

  kvc_crc32c u_crc (
    .key (write_key),
    .crc (write_hash)
  );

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
  // GET uses. Reserving the banks of every waiting GET instead left the
  // compactor under half a bank access a cycle at one request a cycle, too
  // little to clean a segment before the SETs fill the next one.
  logic [1:0] wanted;
  logic       log_read_bank;
  logic       log_write_bank;
  logic       log_read_go;
  logic       log_write_go;
  logic       log_collide;
  logic       log_write_first;

  always_comb begin
    wanted = write_banks;
    for (int s = 0; s < SHARDS; s++) begin
      wanted = wanted | (head_banks[s] & {2{read_grant[s] & head_get_found[s] & ~same_record[s]}});
    end
  end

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
  // Only the GET read depends on the arbiter. Everything else on a bank is
  // settled from flops and the log manager's requests.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        log_read_here;
    logic        log_write_here;
    logic        get_here;
    logic [10:0] get_row;
    logic [10:0] other_row;

    assign log_read_here = log_read_go & (log_read_bank == b);
    assign log_write_here = log_write_go & (log_write_bank == b);

    always_comb begin
      get_here = 1'b0;
      get_row = '0;
      for (int s = 0; s < SHARDS; s++) begin
        get_here = get_here | (read_grant[s] & head_get_found[s] & ~same_record[s] & head_banks[s][b]);
        get_row = get_row | (head_row[s][b] & {11{read_grant[s]}});
      end
    end

    assign bank_forward[b] = write_banks[b] & |(read_grant[SHARDS-1:0] & head_get_found & same_record);

    always_comb begin
      if (write_banks[b]) begin
        other_row = write_row[b];
      end else if (log_read_here) begin
        other_row = store_read_pointer[11:1];
      end else begin
        other_row = store_write_pointer[11:1];
      end
    end

    assign bank_enable[b] = get_here | write_banks[b] | log_read_here | log_write_here;
    assign bank_write[b] = write_banks[b] | log_write_here;
    assign bank_load[b] = write_banks[b] | (store_write_valid & (log_write_bank == b));
    assign bank_row[b] = get_here ? get_row : other_row;
    assign bank_log_read[b] = log_read_here;

    assign bank_data[b] = write_banks[b] ? ((write_first_bank == b) ? first_word : second_word) : store_write_data;
    assign bank_raw[b] = store_write_raw;
    assign bank_keep_raw[b] = write_banks[b] ? 8'd0 : store_write_keep_raw;

    always_comb begin
      bank_flip[b] = '0;
      if (write_valid && inject_valid && (write_first_bank == b)) begin
        bank_flip[b][39*inject_lane +: 39] = {inject_check, inject_data};
      end
    end
  end

  assign inject_taken = write_valid;

  // SET RECORDS WRITTEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_written_valid <= 2'b00;
      count_set <= 1'b0;
      count_eviction <= 1'b0;
    end else begin
      set_written_valid[0] <= write_valid & ~write_first_bank;
      set_written_valid[1] <= write_valid & write_first_bank;
      count_set <= set_valid;
      count_eviction <= set_valid & set_entry.evicted;
    end
  end

  always_ff @(posedge clk) begin
    set_written_pointer[0] <= write_pointer;
    set_written_pointer[1] <= write_pointer;
  end

endmodule
