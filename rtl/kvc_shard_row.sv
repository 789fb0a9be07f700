// Bucket row update of stage 5: tag compare, hit, victim and the row written back.
module kvc_shard_row
  import kvc_pkg::*;
(
  input  slot_t [WAYS-1:0] row_in,
  input  logic             op_get,
  input  logic             op_set,
  input  logic             op_move,
  input  logic             op_drop,
  input  logic [11:0]      tag,
  input  logic [11:0]      pointer,        // SET: new record, fix-ups: old pointer
  input  logic [11:0]      new_pointer,    // MOVE
  input  logic [5:0]       length,         // SET: record length

  output slot_t [WAYS-1:0] row_out,
  output logic             wrote,
  output logic             found,          // a slot holds the tag
  output logic             live,           // and still holds the pointer
  output logic [11:0]      found_pointer,
  output logic [5:0]       found_length,
  output logic [11:0]      freed_pointer,
  output logic [5:0]       freed_length,
  output logic             evicted         // SET freed a victim, not its own tag
);

  // MATCHES
  logic [WAYS-1:0] occupied;
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] same_pointer;

  for (genvar i = 0; i < WAYS; i++) begin : g_match
    assign occupied[i] = |row_in[i].length;
    assign hit[i] = occupied[i] && (row_in[i].tag == tag);
    assign same_pointer[i] = row_in[i].pointer == pointer;
  end

  // A bucket never holds a tag twice, so the hit vector is one-hot.
  slot_t found_slot;

  always_comb begin
    found_slot = '0;
    for (int i = 0; i < WAYS; i++) begin
      found_slot = found_slot | (row_in[i] & {32{hit[i]}});
    end
  end

  assign found = |hit;
  assign live = |(hit & same_pointer);
  assign found_pointer = found_slot.pointer;
  assign found_length = found_slot.length;

  // FIRST EMPTY SLOT
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] first_empty;

  assign empty = ~occupied;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      first_empty[i] = empty[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j < i) begin
          first_empty[i] = first_empty[i] && !empty[j];
        end
      end
    end
  end

  // VICTIM
  // First slot with the lowest clock count. The count classes are formed
  // in parallel, so only one priority chain follows the macro data.
  logic [WAYS-1:0] clock_zero;
  logic [WAYS-1:0] clock_one;
  logic [WAYS-1:0] clock_two;
  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] victim;

  for (genvar i = 0; i < WAYS; i++) begin : g_clock
    assign clock_zero[i] = row_in[i].clock == 2'd0;
    assign clock_one[i] = row_in[i].clock == 2'd1;
    assign clock_two[i] = row_in[i].clock == 2'd2;
  end

  always_comb begin
    if (|clock_zero) begin
      candidate = clock_zero;
    end else if (|clock_one) begin
      candidate = clock_one;
    end else if (|clock_two) begin
      candidate = clock_two;
    end else begin
      candidate = '1;
    end
  end

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      victim[i] = candidate[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j < i) begin
          victim[i] = victim[i] && !candidate[j];
        end
      end
    end
  end

  // SET PLACEMENT
  logic [WAYS-1:0] placed;
  logic            evicting;
  slot_t           new_slot;

  assign evicting = !found && !(|empty);

  always_comb begin
    if (found) begin
      placed = hit;
    end else if (|empty) begin
      placed = first_empty;
    end else begin
      placed = victim;
    end
  end

  assign new_slot.clock = 2'd1;
  assign new_slot.length = length;
  assign new_slot.pointer = pointer;
  assign new_slot.tag = tag;

  // An empty slot is all zero, so a SET into one frees pointer 0 and length 0.
  slot_t placed_slot;

  always_comb begin
    placed_slot = '0;
    for (int i = 0; i < WAYS; i++) begin
      placed_slot = placed_slot | (row_in[i] & {32{placed[i]}});
    end
  end

  // ROW WRITTEN BACK
  for (genvar i = 0; i < WAYS; i++) begin : g_row
    slot_t slot;
    slot_t updated;

    assign slot = row_in[i];

    always_comb begin
      updated = slot;
      if (op_set && placed[i]) begin
        updated = new_slot;
      end else if (op_set && evicting) begin
        updated.clock = (slot.clock == 2'd0) ? 2'd0 : slot.clock - 2'd1;
      end else if (op_get && hit[i]) begin
        updated.clock = 2'd3;
      end else if (op_move && hit[i] && same_pointer[i]) begin
        updated.pointer = new_pointer;
      end else if (op_drop && hit[i] && same_pointer[i]) begin
        updated = '0;
      end
    end

    assign row_out[i] = updated;
  end

  assign evicted = op_set && evicting;

  assign wrote = op_set || (op_get && found && found_slot.clock != 2'd3) || ((op_move || op_drop) && live);

  // FREED RECORD
  always_comb begin
    freed_pointer = '0;
    freed_length = '0;
    if (op_set) begin
      freed_pointer = placed_slot.pointer;
      freed_length = placed_slot.length;
    end else if ((op_move || op_drop) && live) begin
      freed_pointer = found_slot.pointer;
      freed_length = found_slot.length;
    end
  end

endmodule
