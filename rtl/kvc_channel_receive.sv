// Result buffer of one shard channel, passing fix-up results and SET frees on in channel order.
module kvc_channel_receive
  import kvc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // RESULT CHANNEL
  input  logic                                   chan_valid,
  input  logic [RESULT_W-1:0]                    chan_data,
  output logic                                   chan_credit,

  // HEAD, TO THE BANK SCHEDULER
  output logic                                   head_get_found,
  output logic                                   head_get_none,
  output logic                                   head_set,
  output logic                                   head_two_word,      // record of two store words
  output logic                                   head_first_bank,    // bank of the record's first word
  output logic [1:0]                             head_banks,         // banks that the record occupies
  output logic                                   head_follows_set,   // same pointer as the SET just ahead
  output logic [1:0][10:0]                       head_row,           // row of the record in each bank
  output logic [CHAN_BUFFER_DEPTH-1:0]           head_select,        // one-hot, entry at the head
  output logic [CHAN_BUFFER_DEPTH-1:0][RESULT_W-1:0] entries,
  input  logic                                   head_taken,

  // LOG MANAGER
  output logic                                   fix_result_valid,
  output logic [RESULT_W-1:0]                    fix_result,
  output logic                                   freed_valid,
  output logic [11:0]                            freed_pointer,
  output logic                                   freed_two_word
);

  localparam int DEPTH = CHAN_BUFFER_DEPTH;
  localparam int SLOT_W = $clog2(DEPTH);

  result_t            incoming;
  result_t            entry [DEPTH];
  logic [SLOT_W-1:0]  write_slot;
  logic [SLOT_W-1:0]  read_slot;
  logic [SLOT_W:0]    count;
  logic               head_fix;
  logic               pop;
  result_t            head;
  logic [SLOT_W-1:0]  second_slot;

  // The depth need not be a power of two, so both pointers wrap explicitly.
  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  assign incoming = result_t'(chan_data);
  assign head = entry[read_slot];
  assign pop = head_taken | head_fix;
  assign second_slot = next_slot(read_slot);

  // SET AHEAD
  // A GET that finds the record of the SET just ahead of it in the channel is
  // marked on arrival, so that the scheduler needs no pointer compare.
  logic        last_set;
  logic [11:0] last_pointer;
  logic        incoming_follows;
  logic        follows [DEPTH];

  assign incoming_follows = last_set & (incoming.pointer == last_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_set <= 1'b0;
    end else if (chan_valid) begin
      last_set <= incoming.kind == RESULT_SET_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (chan_valid) begin
      last_pointer <= incoming.pointer;
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic    entry_clk;
    result_t stored;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (chan_valid & (write_slot == SLOT_W'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    always_ff @(posedge clk) begin
      if (chan_valid && (write_slot == SLOT_W'(slot))) begin
        follows[slot] <= incoming_follows;
      end
    end

    assign entry[slot] = stored;
    assign entries[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      head_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (chan_valid) begin
        write_slot <= next_slot(write_slot);
      end
      if (pop) begin
        read_slot <= second_slot;
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      count <= count + (SLOT_W+1)'(chan_valid) - (SLOT_W+1)'(pop);
    end
  end

  // HEAD FLAGS
  // The flags and rows of the next head are registered here so that the
  // scheduler's choice starts from flops. Both outcomes, with and without a
  // pop, are prepared before the pop is known.
  typedef struct packed {
    logic        get_found;
    logic        get_none;
    logic        set;
    logic        fix;
    logic        two_word;
    logic        first_bank;
    logic [1:0]  banks;
    logic        follows_set;
    logic [10:0] even_row;     // bank 0 row, one further on for an odd pointer
    logic [10:0] odd_row;
  } flags_t;

  function automatic flags_t flags_of(input result_t result, input logic valid, input logic follows_set);
    flags_t flags;
    flags.get_found = valid & (result.kind == RESULT_GET_FOUND);
    flags.get_none = valid & (result.kind == RESULT_GET_NONE);
    flags.set = valid & (result.kind == RESULT_SET_DONE);
    flags.fix = valid & (result.kind > RESULT_SET_DONE);
    flags.two_word = result.length > 6'd28;
    flags.first_bank = result.pointer[0];
    flags.banks = (result.length > 6'd28) ? 2'b11 : (result.pointer[0] ? 2'b10 : 2'b01);
    flags.follows_set = follows_set;
    flags.even_row = result.pointer[11:1] + 11'(result.pointer[0]);
    flags.odd_row = result.pointer[11:1];
    return flags;
  endfunction

  flags_t head_flags;
  flags_t incoming_flags;
  flags_t second_flags;
  flags_t stay_flags;
  flags_t pop_flags;

  assign incoming_flags = flags_of(incoming, chan_valid, incoming_follows);
  assign second_flags = flags_of(entry[second_slot], 1'b1, follows[second_slot]);
  assign stay_flags = (count != '0) ? head_flags : incoming_flags;
  assign pop_flags = (count > (SLOT_W+1)'(1)) ? second_flags : incoming_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_flags <= '0;
    end else begin
      head_flags <= pop ? pop_flags : stay_flags;
    end
  end

  assign head_get_found = head_flags.get_found;
  assign head_get_none = head_flags.get_none;
  assign head_set = head_flags.set;
  assign head_fix = head_flags.fix;
  assign head_two_word = head_flags.two_word;
  assign head_first_bank = head_flags.first_bank;
  assign head_banks = head_flags.banks;
  assign head_follows_set = head_flags.follows_set;
  assign head_row[0] = head_flags.even_row;
  assign head_row[1] = head_flags.odd_row;

  // LOG MANAGER OUTPUTS
  logic [3:0]  fix_kind;
  logic [11:0] fix_pointer;
  logic [11:0] fix_new_pointer;
  logic        fix_two_word;
  logic [4:0]  fix_segment;
  logic [11:0] fix_freed_pointer;
  logic [5:0]  fix_freed_length;
  result_t     fix_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_result_valid <= 1'b0;
      freed_valid <= 1'b0;
      chan_credit <= 1'b0;
    end else begin
      fix_result_valid <= head_fix;
      freed_valid <= head_taken & head_set & (head.freed_length != 6'd0);
      chan_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fix) begin
      fix_kind <= head.kind;
      fix_pointer <= head.pointer;
      fix_new_pointer <= head.new_pointer;
      fix_two_word <= head.two_word;
      fix_segment <= head.segment;
      fix_freed_pointer <= head.freed_pointer;
      fix_freed_length <= head.freed_length;
    end
    if (head_taken) begin
      freed_pointer <= head.freed_pointer;
      freed_two_word <= head.freed_length > 6'd28;
    end
  end

  always_comb begin
    fix_fields = '0;
    fix_fields.kind = fix_kind;
    fix_fields.pointer = fix_pointer;
    fix_fields.new_pointer = fix_new_pointer;
    fix_fields.two_word = fix_two_word;
    fix_fields.segment = fix_segment;
    fix_fields.freed_pointer = fix_freed_pointer;
    fix_fields.freed_length = fix_freed_length;
  end

  assign fix_result = fix_fields;

endmodule
