// Allocator of the value log, with the segment table, the reserve and the choice of victim.
module kvc_allocator
  import kvc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  output logic                              ready,

  input  logic [4:0]                        low_water,
  input  logic [4:0]                        drop_mark,

  // SET ALLOCATION
  input  logic                              set_alloc_valid,
  input  logic                              set_alloc_two_word,
  output logic                              set_alloc_ready,
  output logic [11:0]                       set_alloc_pointer,

  input  logic [1:0]                        set_written_valid,
  input  logic [1:0][11:0]                  set_written_pointer,

  input  logic [SHARDS-1:0]                 freed_valid,
  input  logic [SHARDS-1:0][11:0]           freed_pointer,
  input  logic [SHARDS-1:0]                 freed_two_word,

  // COPY ALLOCATION
  input  logic                              copy_request,
  input  logic                              copy_two_word,
  output logic                              copy_grant,
  output logic                              copy_drop,         // below the drop mark, the record is dropped instead
  output logic [11:0]                       copy_pointer,

  input  logic [SHARDS-1:0]                 fix_free_valid,
  input  logic [SHARDS-1:0][4:0]            fix_free_segment,
  input  logic [SHARDS-1:0]                 fix_free_two_word,

  // CLEANING
  output logic                              clean_start,
  output logic [4:0]                        clean_victim,
  input  logic                              clean_release,     // every BARRIER result is back

  // PAD HEADERS
  output logic                              pad_valid,
  output logic [11:0]                       pad_pointer,
  input  logic                              pad_done,

  output logic [SEGMENTS*LIVE_BYTES_W-1:0]  live_bytes,
  output logic [5:0]                        free_segments
);

  localparam int WORDS_W = $clog2(SEGMENT_WORDS + 1);

  // The head and the closed segments whose SET records are still on their
  // way to the store. A head can open only while an entry is free.
  localparam int TRACKED = 3;
  // SET records of one segment between dispatch and their store write. The
  // shard queues, result channels and pipelines hold fewer than 128.
  localparam int IN_FLIGHT_W = 7;

  // SEGMENT STATES
  logic [SEGMENTS-1:0] free_mask;
  logic [SEGMENTS-1:0] full_mask;
  logic [5:0]          free_count;
  logic                head_valid;
  logic [4:0]          head_segment;
  logic [6:0]          head_offset;
  logic                busy;             // a segment is being cleaned or released
  logic [4:0]          victim;

  logic [SEGMENTS-1:0][WORDS_W-1:0] live_words;
  logic                release_clear;
  logic                release_done;
  logic [TRACKED-1:0]  track_full;      // closed, and every record written

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // LOWEST FREE SEGMENT
  // Registered, so it lags the free mask by a cycle. No head opens in the
  // cycle after an open, and no copy placed alone opens one in the cycle after
  // a release, when it may still be out of date.
  logic [4:0] next_free;
  logic       free_settled;
  logic       release_settled;
  logic       opened;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_free <= '0;
    end else begin
      for (int s = SEGMENTS - 1; s >= 0; s--) begin
        if (free_mask[s]) begin
          next_free <= 5'(s);
        end
      end
    end
  end

  // IN-FLIGHT TABLE
  logic [TRACKED-1:0]                  track_valid;
  logic [TRACKED-1:0]                  track_open;
  logic [TRACKED-1:0][4:0]             track_segment;
  logic [TRACKED-1:0][IN_FLIGHT_W-1:0] track_count;
  logic                                track_room;
  logic [$clog2(TRACKED)-1:0]          track_free;

  always_comb begin
    track_room = 1'b0;
    track_free = '0;
    for (int i = TRACKED - 1; i >= 0; i--) begin
      if (!track_valid[i]) begin
        track_room = 1'b1;
        track_free = ($clog2(TRACKED))'(i);
      end
    end
  end

  // ROOM
  logic       room_one;
  logic       room_two;
  logic       free_one;
  logic       free_two;
  logic       can_open;
  logic       can_open_padded;
  logic       can_open_alone;
  logic       can_open_alone_padded;
  logic [4:0] effective_drop;

  assign room_one = head_valid;
  assign room_two = head_valid && head_offset != 7'd127;
  assign free_one = free_count != '0;
  assign free_two = free_count > 6'd1;
  assign can_open = track_room && free_settled;
  // A two-word record that finds one word left needs a pad, and only one pad can wait for the store.
  assign can_open_padded = can_open && !(head_valid && pad_valid);
  assign can_open_alone = can_open && release_settled;
  assign can_open_alone_padded = can_open_padded && release_settled;

  // THRESHOLDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      effective_drop <= 5'd1;
    end else begin
      effective_drop <= drop_mark < low_water ? drop_mark : low_water;
    end
  end

  // The free count still holds a segment opened in the cycle before. The drop
  // test takes it off, so that it sees the free segments at the start of the
  // cycle, as the opens do.
  logic below_drop;

  assign below_drop = opened ? {1'b0, free_count} <= {2'b0, effective_drop} : {1'b0, free_count} < {2'b0, effective_drop};

  // SET AND COPY SIZES
  logic [2:0] set_size;
  logic [2:0] copy_size;
  logic [2:0] pair_size;
  logic       set_fits;
  logic       copy_fits;

  assign set_size = set_alloc_two_word ? 3'd2 : 3'd1;
  assign copy_size = copy_two_word ? 3'd2 : 3'd1;
  assign pair_size = set_size + copy_size;
  assign set_fits = set_alloc_two_word ? room_two : room_one;
  assign copy_fits = copy_two_word ? room_two : room_one;

  // HEAD OFFSET SUMS
  // Offsets after one to four words, and the compares against the segment end
  // for each count, all taken from flops ahead of the grant.
  logic [4:0][6:0] offset_plus;
  logic [5:0]      below_end;       // head valid, and more than w words left
  logic [4:1]      ends_at;         // exactly w words left

  always_comb begin
    for (int w = 0; w <= 4; w++) begin
      offset_plus[w] = head_offset + 7'(w);
    end
    for (int w = 1; w <= 4; w++) begin
      ends_at[w] = head_offset == 7'(SEGMENT_WORDS - w);
    end
    for (int w = 0; w <= 5; w++) begin
      below_end[w] = head_valid && {1'b0, head_offset} < 8'(SEGMENT_WORDS - w);
    end
  end

  // PLACEMENT
  // Every outcome is found from flops both with and without a SET, and the
  // SET's handshake only chooses between them, because it comes late through
  // the dispatch credit select.
  logic        set_room;
  logic        set_offer_one;
  logic        set_offer_two;
  logic        set_fire;
  logic [11:0] place_one;
  logic [11:0] place_two;
  logic        copy_asks;
  logic        copy_room;
  logic        copy_behind_fits;
  logic        grant_alone;
  logic        grant_with_set;
  logic [11:0] copy_alone_pointer;
  logic [11:0] copy_with_set_pointer;

  assign place_one = room_one ? {head_segment, head_offset} : {next_free, 7'd0};
  assign place_two = room_two ? {head_segment, head_offset} : {next_free, 7'd0};

  assign set_room = set_alloc_two_word ? (room_two || (free_two && can_open_padded)) : (room_one || (free_two && can_open));
  assign set_alloc_ready = set_alloc_two_word ? set_offer_two : set_offer_one;
  assign set_alloc_pointer = set_alloc_two_word ? place_two : place_one;
  assign set_fire = set_alloc_valid && set_alloc_ready;

  assign copy_asks = copy_request && !below_drop;
  assign copy_room = copy_two_word ? (room_two || (free_one && can_open_alone_padded)) : (room_one || (free_one && can_open_alone));
  assign copy_behind_fits = below_end[pair_size - 3'd1];
  assign grant_alone = copy_asks && copy_room;
  assign grant_with_set = copy_asks && (!set_fits || copy_behind_fits);
  assign copy_alone_pointer = copy_two_word ? place_two : place_one;
  assign copy_with_set_pointer = set_fits ? {head_segment, offset_plus[set_size]} : {next_free, 4'd0, set_size};

  assign copy_drop = copy_request && below_drop;
  assign copy_grant = set_fire ? grant_with_set : grant_alone;
  assign copy_pointer = set_fire ? copy_with_set_pointer : copy_alone_pointer;

  // ALLOCATION
  logic [2:0] words_alone;
  logic [2:0] words_with_set;
  logic       opens_alone;
  logic       fills_alone;
  logic       fills_with_set;
  logic [6:0] offset_alone;
  logic [6:0] offset_with_set;
  logic       alloc_go;
  logic [2:0] alloc_words;
  logic [4:0] alloc_segment;
  logic       alloc_fills;
  logic       alloc_pads;
  logic       alloc_opens;

  assign words_alone = grant_alone ? copy_size : 3'd0;
  assign words_with_set = grant_with_set ? pair_size : set_size;
  assign opens_alone = grant_alone && !copy_fits;
  assign fills_alone = grant_alone && copy_fits && ends_at[copy_size];
  assign fills_with_set = set_fits && ends_at[words_with_set];
  assign offset_alone = opens_alone ? 7'(copy_size) : offset_plus[words_alone];
  assign offset_with_set = set_fits ? offset_plus[words_with_set] : 7'(words_with_set);

  assign alloc_go = set_fire || grant_alone;
  assign alloc_words = set_fire ? words_with_set : words_alone;
  assign alloc_segment = set_fire ? set_alloc_pointer[11:7] : copy_alone_pointer[11:7];
  assign alloc_opens = set_fire ? !set_fits : opens_alone;
  assign alloc_fills = set_fire ? fills_with_set : fills_alone;
  assign alloc_pads = alloc_opens && head_valid;

  // COPY WAIT CHECK
  // Cycles in which a SET placed in the head leaves a waiting copy too few
  // words. A copy of c words sees at most c of them before it is placed.
  logic [1:0] copy_waits;
  logic       copy_pushed_out;

  assign copy_pushed_out = set_fire && copy_asks && set_fits && !copy_behind_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_waits <= '0;
    end else if (copy_request && !copy_grant && !copy_drop) begin
      copy_waits <= copy_waits + 2'(copy_pushed_out);
    end else begin
      copy_waits <= '0;
    end
  end

  // CHECKS
  // The assertions judge the state only once a reset has acted. A netlist
  // simulation may start every register at random, and the synchronized reset
  // can then read high for its first cycles, before any state is defined.
  // The flag is for simulation alone: synthesis defines SYNTHESIS and ignores
  // the assertions.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!set_fire || set_room);
      assert (!(copy_grant && copy_drop));
      assert (!(set_fire && copy_grant) || copy_pointer == set_alloc_pointer + 12'(set_size));
      assert (!(set_fire && copy_grant) || copy_pointer[11:7] == set_alloc_pointer[11:7]);
      assert (!copy_pushed_out || copy_waits < 2'(copy_size));
      assert (!alloc_go || (alloc_words != 3'd0 && alloc_words <= 3'd4));
      assert (!alloc_go || alloc_opens || {1'b0, head_offset} + 8'(alloc_words) <= 8'(SEGMENT_WORDS));
      assert (!alloc_opens || free_mask[next_free]);
      assert (below_drop == ($countones(free_mask) < int'(effective_drop)));
    end
  end
`endif

  // SET OFFERS
  // Each offer is the room of the cycle after, found from the head as it will
  // be after this cycle's placements, the copy's included. A pad still waiting
  // counts as present, which can hold a two-word SET back one cycle. Opening a
  // head needs a settled lowest free segment, and an open is not settled in
  // the next cycle. A release is, because a SET opens only with two segments
  // free, so the lowest one of the cycle before is still free.
  logic [5:0] free_count_next;
  logic       open_next;
  logic       track_room_next;
  logic       offer_one_alone;
  logic       offer_two_alone;
  logic       offer_one_with_set;
  logic       offer_two_with_set;

  assign free_count_next = free_count - 6'(opened) + 6'(release_done);
  assign track_room_next = |(~track_valid | track_full);
  assign open_next = free_count_next > 6'd1 && track_room_next;

  assign offer_one_alone = opens_alone || below_end[words_alone] || open_next;
  assign offer_two_alone = opens_alone || below_end[words_alone + 3'd1] || (open_next && !(below_end[words_alone] && pad_valid));
  assign offer_one_with_set = !set_fits || below_end[words_with_set] || open_next;
  assign offer_two_with_set = !set_fits || below_end[words_with_set + 3'd1] || (open_next && !(below_end[words_with_set] && pad_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_offer_one <= 1'b0;
      set_offer_two <= 1'b0;
    end else begin
      set_offer_one <= set_fire ? offer_one_with_set : offer_one_alone;
      set_offer_two <= set_fire ? offer_two_with_set : offer_two_alone;
    end
  end

  // CLEANING CONTROL
  logic       pass_valid;
  logic [4:0] pass_index;

  // A victim with more than 126 live words may give back no word at all, since
  // its copies can also leave a pad in the head. It is cleaned only while its
  // records would be dropped or a SET waits for a segment, so that a store full
  // of live records is not copied round for ever.
  logic gains;
  logic set_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_waiting <= 1'b0;
    end else begin
      set_waiting <= set_alloc_valid && !set_room;
    end
  end

  // The pass keeps the live words of its choice, so that no 32-way select of
  // the counts lies ahead of the start.
  logic [WORDS_W-1:0] pass_words;
  logic [4:0]         low_water_q;
  logic [4:0]         clean_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_water_q <= 5'd2;
    end else begin
      low_water_q <= low_water;
    end
  end

  assign gains = pass_words <= WORDS_W'(SEGMENT_WORDS - 2) || below_drop || set_waiting;
  assign clean_start = ready && !busy && {1'b0, free_count} <= {2'b0, low_water_q} && pass_valid && full_mask[pass_index] && gains;
  assign clean_index = pass_index;
  assign clean_victim = pass_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      victim <= '0;
      release_clear <= 1'b0;
    end else begin
      release_clear <= clean_release;
      if (clean_start) begin
        busy <= 1'b1;
        victim <= clean_index;
      end else if (release_done) begin
        busy <= 1'b0;
      end
    end
  end

  // HEAD, PAD AND SEGMENT MASKS

  always_ff @(posedge clk) begin
    if (alloc_opens) begin
      head_segment <= next_free;
    end
    head_offset <= set_fire ? offset_with_set : offset_alone;

    if (alloc_pads) begin
      pad_pointer <= {head_segment, 7'd127};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      free_mask <= '1;
      full_mask <= '0;
      free_count <= 6'(SEGMENTS);
      pad_valid <= 1'b0;
    end else begin
      if (alloc_opens) begin
        head_valid <= 1'b1;
        free_mask[next_free] <= 1'b0;
      end else if (alloc_fills) begin
        head_valid <= 1'b0;
      end

      if (alloc_pads) begin
        pad_valid <= 1'b1;
      end else if (pad_done) begin
        pad_valid <= 1'b0;
      end

      for (int i = 0; i < TRACKED; i++) begin
        if (track_full[i]) begin
          full_mask[track_segment[i]] <= 1'b1;
        end
      end

      if (clean_start) begin
        full_mask[clean_index] <= 1'b0;
      end

      if (release_done) begin
        free_mask[victim] <= 1'b1;
      end

      free_count <= free_count_next;
    end
  end

  // The count follows an open a cycle late, a cycle in which no head can open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
      free_settled <= 1'b0;
      release_settled <= 1'b0;
    end else begin
      opened <= alloc_opens;
      free_settled <= !alloc_opens;
      release_settled <= !release_done;
    end
  end

  // IN-FLIGHT SET RECORDS
  logic            pending_set;
  logic [4:0]      pending_set_segment;
  logic [1:0]      written_valid;
  logic [1:0][4:0] written_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_set <= 1'b0;
      written_valid <= '0;
    end else begin
      pending_set <= set_fire;
      written_valid <= set_written_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_set_segment <= set_alloc_pointer[11:7];
    written_segment[0] <= set_written_pointer[0][11:7];
    written_segment[1] <= set_written_pointer[1][11:7];
  end

  // A closed segment becomes full once no SET record or pad is left to write into it.
  always_comb begin
    for (int i = 0; i < TRACKED; i++) begin
      track_full[i] = track_valid[i] && !track_open[i] && track_count[i] == '0
                      && !(pending_set && pending_set_segment == track_segment[i])
                      && !(pad_valid && pad_pointer[11:7] == track_segment[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKED; i++) begin
      if (!rst_n) begin
        track_valid[i] <= 1'b0;
        track_open[i] <= 1'b0;
      end else if (alloc_opens && track_free == ($clog2(TRACKED))'(i)) begin
        track_valid[i] <= 1'b1;
        track_open[i] <= 1'b1;
      end else begin
        if (track_full[i]) begin
          track_valid[i] <= 1'b0;
        end
        if ((alloc_fills || alloc_pads) && track_open[i]) begin
          track_open[i] <= 1'b0;
        end
      end
    end
  end

  // A count only moves while its entry is valid, and an entry closes with a
  // count of zero, so a count needs no clear when its entry opens.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKED; i++) begin
      if (alloc_opens && track_free == ($clog2(TRACKED))'(i)) begin
        track_segment[i] <= next_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKED; i++) begin
      if (!rst_n) begin
        track_count[i] <= '0;
      end else begin
        track_count[i] <= track_count[i]
                          + IN_FLIGHT_W'(track_valid[i] && pending_set && pending_set_segment == track_segment[i])
                          - IN_FLIGHT_W'(track_valid[i] && written_valid[0] && written_segment[0] == track_segment[i])
                          - IN_FLIGHT_W'(track_valid[i] && written_valid[1] && written_segment[1] == track_segment[i]);
      end
    end
  end

  // LIVE WORDS
  // A shard channel gives one result a cycle, so a SET free and a freeing
  // fix-up result of one shard never meet and share one event.
  logic [SHARDS-1:0]      free_valid;
  logic [SHARDS-1:0][4:0] free_segment;
  logic [SHARDS-1:0]      free_two_word;

  always_comb begin
    for (int i = 0; i < SHARDS; i++) begin
      free_valid[i] = freed_valid[i] || fix_free_valid[i];
      free_segment[i] = freed_valid[i] ? freed_pointer[i][11:7] : fix_free_segment[i];
      free_two_word[i] = freed_valid[i] ? freed_two_word[i] : fix_free_two_word[i];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((freed_valid & fix_free_valid) == '0);
    end
  end
`endif

  kvc_log_live u_live (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc_valid    (alloc_go),
    .alloc_segment  (alloc_segment),
    .alloc_words    (alloc_words),
    .free_valid     (free_valid),
    .free_segment   (free_segment),
    .free_two_word  (free_two_word),
    .clear_valid    (release_clear),
    .clear_segment  (victim),
    .clear_done     (release_done),
    .live_words     (live_words)
  );

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      live_bytes[s*LIVE_BYTES_W +: LIVE_BYTES_W] = {live_words[s], 5'd0};
    end
  end

  assign free_segments = free_count;

  // VICTIM CHOICE
  // One segment is compared a cycle, lowest number first, and a pass keeps
  // the full segment with the fewest live words. Each segment's count and
  // state are registered before the compare, so they are a cycle old there.
  // The index runs one ahead of the compare, so passes end on the same
  // cycles as without the register.
  logic [4:0]         scan_index;
  logic [4:0]         scan_at;
  logic               scan_full;
  logic [WORDS_W-1:0] scan_words;
  logic               best_valid;
  logic [WORDS_W-1:0] best_words;
  logic [4:0]         best_index;
  logic               take;

  assign take = scan_full && (!best_valid || scan_words < best_words);

  always_ff @(posedge clk) begin
    scan_words <= live_words[scan_index];
    best_words <= take ? scan_words : best_words;
    best_index <= take ? scan_at : best_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index <= 5'd1;
      scan_at <= '0;
      scan_full <= 1'b0;
      best_valid <= 1'b0;
      pass_valid <= 1'b0;
      pass_index <= '0;
      pass_words <= '0;
    end else begin
      scan_index <= scan_index + 5'd1;
      scan_at <= scan_index;
      scan_full <= full_mask[scan_index];
      if (scan_at == 5'(SEGMENTS - 1)) begin
        pass_valid <= best_valid || scan_full;
        pass_index <= take ? scan_at : best_index;
        pass_words <= take ? scan_words : best_words;
        best_valid <= 1'b0;
      end else if (take) begin
        best_valid <= 1'b1;
      end
    end
  end

endmodule
