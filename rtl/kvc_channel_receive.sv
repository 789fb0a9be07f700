// Result buffer of one shard channel, with registered head flags for the bank scheduler.
module kvc_channel_receive
  import kvc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // RESULT CHANNEL
  input  logic                   chan_valid,
  input  logic [RESULT_W-1:0]    chan_data,
  output logic                   chan_credit,

  // HEAD, TO THE BANK SCHEDULER
  output logic                   head_get_found,
  output logic                   head_get_none,
  output logic                   head_set,
  output logic                   head_first_bank,    // bank of the record's first word
  output logic [1:0]             head_banks,         // banks that the record occupies
  output logic                   head_follows_set,   // same pointer as the SET just ahead
  output logic [1:0][10:0]       head_row,           // row of the record in each bank
  input  logic                   head_taken,

  // ENTRY TAKEN IN THE LAST CYCLE
  output logic [15:0]            taken_id,
  output logic [5:0]             taken_length,
  output logic [11:0]            taken_pointer,
  output logic [5:0]             taken_freed_length,
  output logic                   taken_evicted,
  output logic [127:0]           taken_key,
  output logic [319:0]           taken_value,

  // LOG MANAGER
  output logic                   fix_result_valid,
  output logic [RESULT_W-1:0]    fix_result,
  output logic                   freed_valid,
  output logic [11:0]            freed_pointer,
  output logic                   freed_two_word
);

  localparam int DEPTH = CHAN_BUFFER_DEPTH;
  localparam int SLOT_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  result_t              incoming;
  result_t              entry [DEPTH];
  logic                 follows [DEPTH];
  logic [DEPTH-1:0]     write_select;      // one-hot, next entry to fill
  logic [SLOT_W-1:0]    head_slot;
  logic [SLOT_W-1:0]    second_slot;       // the entry behind the head
  logic [9:0][DEPTH-1:0] value_select;    // one-hot, head in the last cycle, one copy per 32 value bits
  logic [DEPTH-1:0]     field_select;      // the same for id, lengths, pointer and evicted flag
  logic [DEPTH-1:0]     taken_key_select;  // one-hot, head at the last pop
  logic [COUNT_W-1:0]   count;
  logic                 head_fix;
  logic                 pop;

  // The depth need not be a power of two, so the slots wrap explicitly.
  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  assign incoming = result_t'(chan_data);
  assign pop = head_taken | head_fix;

  // SET AHEAD
  // A GET that finds the record of the SET just ahead of it in the channel is
  // marked on arrival, so that the scheduler needs no pointer compare.
  logic        last_set;
  logic [11:0] last_pointer;
  logic        incoming_follows;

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
    logic    stored_follows;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (chan_valid & write_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
      stored_follows <= incoming_follows;
    end

    assign entry[slot] = stored;
    assign follows[slot] = stored_follows;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      head_slot <= '0;
      second_slot <= SLOT_W'(1);
      taken_key_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (chan_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        head_slot <= second_slot;
        second_slot <= next_slot(second_slot);
        taken_key_select <= DEPTH'(1) << head_slot;
      end
      count <= count + COUNT_W'(chan_valid) - COUNT_W'(pop);
    end
  end

  // TAKEN SELECT COPIES
  // The head select is held once per 32 bits of the taken entry, so that no
  // single flop drives the whole value. Each copy is a one-bit register of its
  // own with the keep attribute, because synthesis merges equal flops.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_select
    for (genvar group = 0; group < 10; group++) begin : g_value
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value_select[group][slot] <= slot == 0;
        end else begin
          value_select[group][slot] <= head_slot == SLOT_W'(slot);
        end
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_select[slot] <= slot == 0;
      end else begin
        field_select[slot] <= head_slot == SLOT_W'(slot);
      end
    end
  end

  // HEAD AND SECOND ENTRY
  result_t head;
  result_t second;
  logic    second_follows;

  assign head = entry[head_slot];
  assign second = entry[second_slot];
  assign second_follows = follows[second_slot];

  // HEAD FLAGS
  // The flags of the next head are prepared for both outcomes, with and
  // without a pop, so that only a final select waits for the scheduler.
  typedef struct packed {
    logic        get_found;
    logic        get_none;
    logic        set;
    logic        fix;
    logic        first_bank;
    logic [1:0]  banks;
    logic        follows_set;
  } flags_t;

  function automatic flags_t flags_of(input result_t result, input logic valid, input logic follows_set);
    flags_t flags;
    flags.get_found = valid & (result.kind == RESULT_GET_FOUND);
    flags.get_none = valid & (result.kind == RESULT_GET_NONE);
    flags.set = valid & (result.kind == RESULT_SET_DONE);
    flags.fix = valid & (result.kind > RESULT_SET_DONE);
    flags.first_bank = result.pointer[0];
    flags.banks = (result.length > 6'd28) ? 2'b11 : (result.pointer[0] ? 2'b10 : 2'b01);
    flags.follows_set = follows_set;
    return flags;
  endfunction

  flags_t head_flags;
  flags_t incoming_flags;
  flags_t stay_flags;
  flags_t pop_flags;

  assign incoming_flags = flags_of(incoming, chan_valid, incoming_follows);
  assign stay_flags = (count != '0) ? head_flags : incoming_flags;
  assign pop_flags = (count > COUNT_W'(1)) ? flags_of(second, 1'b1, second_follows) : incoming_flags;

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
  assign head_first_bank = head_flags.first_bank;
  assign head_banks = head_flags.banks;
  assign head_follows_set = head_flags.follows_set;

  // The rows are needed only after the grant, so they come from the head
  // entry and stay out of the flags.
  assign head_row[0] = head.pointer[11:1] + 11'(head.pointer[0]);
  assign head_row[1] = head.pointer[11:1];

  // TAKEN ENTRY
  // The scheduler reads a popped entry in the next cycle. Its slot cannot be
  // refilled before then, because the credit for it leaves only in that cycle.
  // The key has a select register of its own, loaded at pops only so that
  // synthesis keeps it apart, to halve the select fanout ahead of the SET hash.
  // Only the fields that the scheduler reads are selected, so that every select
  // copy has a load.
  always_comb begin
    taken_id = '0;
    taken_length = '0;
    taken_pointer = '0;
    taken_freed_length = '0;
    taken_evicted = 1'b0;
    taken_value = '0;
    taken_key = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      taken_id = taken_id | (entry[slot].id & {16{field_select[slot]}});
      taken_length = taken_length | (entry[slot].length & {6{field_select[slot]}});
      taken_pointer = taken_pointer | (entry[slot].pointer & {12{field_select[slot]}});
      taken_freed_length = taken_freed_length | (entry[slot].freed_length & {6{field_select[slot]}});
      taken_evicted = taken_evicted | (entry[slot].evicted & field_select[slot]);
      for (int group = 0; group < 10; group++) begin
        taken_value[32*group +: 32] = taken_value[32*group +: 32] | (entry[slot].value[32*group +: 32] & {32{value_select[group][slot]}});
      end
      taken_key = taken_key | (entry[slot].key & {128{taken_key_select[slot]}});
    end
  end

  // LOG MANAGER OUTPUTS
  // Fix-up results and SET frees leave in the cycle after their pop, in
  // channel order.
  logic [3:0]  held_kind;
  logic [11:0] held_pointer;
  logic [11:0] held_new_pointer;
  logic        held_two_word;
  logic [4:0]  held_segment;
  logic [11:0] held_freed_pointer;
  logic [5:0]  held_freed_length;
  logic        hold_clk;

  kvc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (head_fix | head_set),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_kind <= head.kind;
    held_pointer <= head.pointer;
    held_new_pointer <= head.new_pointer;
    held_two_word <= head.two_word;
    held_segment <= head.segment;
    held_freed_pointer <= head.freed_pointer;
    held_freed_length <= head.freed_length;
    freed_two_word <= head.freed_length > 6'd28;
  end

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

  result_t fix_fields;

  always_comb begin
    fix_fields = '0;
    fix_fields.kind = held_kind;
    fix_fields.pointer = held_pointer;
    fix_fields.new_pointer = held_new_pointer;
    fix_fields.two_word = held_two_word;
    fix_fields.segment = held_segment;
    fix_fields.freed_pointer = held_freed_pointer;
    fix_fields.freed_length = held_freed_length;
  end

  assign fix_result = fix_fields;
  assign freed_pointer = held_freed_pointer;

endmodule
