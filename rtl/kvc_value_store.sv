// Value store: sixteen lane macros in two banks, with lane encoders, read capture and correction.
module kvc_value_store
  import kvc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // ACCESS
  input  logic [1:0]         bank_enable,
  input  logic [1:0]         bank_write,
  input  logic [1:0]         bank_load,          // may write, so load the word register
  input  logic [1:0][10:0]   bank_row,
  input  logic [1:0][255:0]  bank_data,          // encoded here
  input  logic [1:0][311:0]  bank_raw,
  input  logic [1:0][7:0]    bank_keep_raw,      // lanes written from bank_raw as they are
  input  logic [1:0][311:0]  bank_flip,          // XORed into the stored lanes
  input  logic [1:0]         bank_log_read,      // this read belongs to the log manager
  input  logic [1:0]         bank_forward,       // a GET takes the word written in this cycle

  // CORRECTED WORDS
  output logic [1:0][255:0]  read_data,
  output logic [1:0][7:0]    read_corrected,
  output logic [1:0][7:0]    read_uncorrectable,

  // LOG MANAGER READS
  output logic               store_read_done,
  output logic [255:0]       store_read_data,
  output logic [311:0]       store_read_raw,
  output logic [7:0]         store_read_uncorrectable,
  output logic               log_corrected_word,
  output logic               log_uncorrectable_word
);

  // A single flipped bit gives a syndrome of weight 1 (check bit) or one of
  // the 32 data columns, which are every weight-3 syndrome but these three.
  localparam logic [20:0] UNUSED_COLUMNS = {7'h62, 7'h19, 7'h07};

  // One-hot count of the set bits of a pair.
  function automatic logic [2:0] pair_ones(input logic [1:0] bits);
    return {bits[1] & bits[0], bits[1] ^ bits[0], ~bits[1] & ~bits[0]};
  endfunction

  // One-hot count, 0 to 3, of the set bits of two pairs, as sums of products.
  function automatic logic [3:0] ones_of(input logic [3:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low = pair_ones(bits[1:0]);
    high = pair_ones(bits[3:2]);
    ones_of[0] = low[0] & high[0];
    ones_of[1] = (low[1] & high[0]) | (low[0] & high[1]);
    ones_of[2] = (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
    ones_of[3] = (low[2] & high[1]) | (low[1] & high[2]);
  endfunction

  logic [1:0][311:0] captured;
  logic [1:0]        read_issued;
  logic [1:0]        forwarded;
  logic [1:0]        read_captured;

  logic [1:0] access_enable;
  logic [1:0] access_write;
  logic [1:0] access_log_read;
  logic [1:0] access_forward;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [311:0] macro_out;
    logic [311:0] next_word;
    logic [311:0] written_word;
    logic [10:0]  access_row;

    // ENCODERS
    for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
      logic [38:0] encoded;

      kvc_ecc_encode u_encode (
        .data (bank_data[b][32*lane +: 32]),
        .word (encoded)
      );

      assign next_word[39*lane +: 39] = (bank_keep_raw[b][lane] ? bank_raw[b][39*lane +: 39] : encoded) ^ bank_flip[b][39*lane +: 39];
    end

    // ACCESS REGISTER
    // Every macro input comes straight from a flop, so the bank choice and the
    // encoding have the cycle before the access to themselves.
    logic word_clk;

    kvc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (bank_load[b]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      written_word <= next_word;
    end

    always_ff @(posedge clk) begin
      access_row <= bank_row[b];
    end

    // MACROS
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      kvc_value_ram u_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (access_enable[b]),
        .write      (access_write[b]),
        .address    (access_row),
        .write_data (written_word[39*lane +: 39]),
        .read_data  (macro_out[39*lane +: 39])
      );
    end

    // FORWARDED WORD
    logic [311:0] forward_word;
    logic         forward_clk;

    kvc_clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (access_forward[b]),
      .test_enable (scan_en),
      .gated_clk   (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
      forward_word <= written_word;
    end

    // READ CAPTURE
    // The macro output is defined only in the cycle after a read.
    logic         capture_clk;
    logic [311:0] captured_word;

    kvc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_issued[b] | forwarded[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured_word <= forwarded[b] ? forward_word : macro_out;
    end

    assign captured[b] = captured_word;

    // CORRECTION
    // The lane flags are found from the syndrome's weight, which is shallower
    // than the decoder's own 32 column matches.
    logic [255:0] corrected_data;
    logic [7:0]   lane_corrected;
    logic [7:0]   lane_uncorrectable;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
      logic [38:0] recomputed;
      logic [6:0]  syndrome;

      kvc_ecc_decode u_decode (
        .word          (captured_word[39*lane +: 39]),
        .data          (corrected_data[32*lane +: 32]),
        .corrected     (),
        .uncorrectable ()
      );

      kvc_ecc_encode u_syndrome (
        .data (captured_word[39*lane +: 32]),
        .word (recomputed)
      );

      logic [3:0] low_ones;     // one-hot count of syndrome bits 3:0, up to 3
      logic [3:0] high_ones;    // one-hot count of syndrome bits 6:4
      logic       weight_one;
      logic       weight_three;
      logic       unused;
      logic       single;

      assign syndrome = recomputed[38:32] ^ captured_word[39*lane+32 +: 7];
      assign low_ones = ones_of(syndrome[3:0]);
      assign high_ones = ones_of({1'b0, syndrome[6:4]});
      assign weight_one = (low_ones[1] & high_ones[0]) | (low_ones[0] & high_ones[1]);
      assign weight_three = (low_ones[3] & high_ones[0]) | (low_ones[2] & high_ones[1])
                            | (low_ones[1] & high_ones[2]) | (low_ones[0] & high_ones[3]);
      assign unused = (syndrome == UNUSED_COLUMNS[6:0]) | (syndrome == UNUSED_COLUMNS[13:7]) | (syndrome == UNUSED_COLUMNS[20:14]);
      assign single = weight_one | (weight_three & ~unused);
      assign lane_corrected[lane] = single;
      assign lane_uncorrectable[lane] = (syndrome != 7'd0) & ~single;
    end

    logic correct_clk;

    kvc_clock_gate u_correct_gate (
      .clk         (clk),
      .enable      (read_captured[b]),
      .test_enable (scan_en),
      .gated_clk   (correct_clk)
    );

    logic [255:0] held_data;
    logic [7:0]   held_corrected;
    logic [7:0]   held_uncorrectable;

    always_ff @(posedge correct_clk) begin
      held_data <= corrected_data;
      held_corrected <= lane_corrected;
      held_uncorrectable <= lane_uncorrectable;
    end

    assign read_data[b] = held_data;
    assign read_corrected[b] = held_corrected;
    assign read_uncorrectable[b] = held_uncorrectable;
  end

  // READ TRACKING
  logic [1:0] log_issued;
  logic [1:0] log_captured;
  logic       log_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_enable <= 2'b00;
      access_write <= 2'b00;
      access_log_read <= 2'b00;
      access_forward <= 2'b00;
      read_issued <= 2'b00;
      forwarded <= 2'b00;
      read_captured <= 2'b00;
      log_issued <= 2'b00;
      log_captured <= 2'b00;
      store_read_done <= 1'b0;
    end else begin
      access_enable <= bank_enable;
      access_write <= bank_write;
      access_log_read <= bank_log_read;
      access_forward <= bank_forward;
      read_issued <= access_enable & ~access_write;
      forwarded <= access_forward;
      read_captured <= read_issued | forwarded;
      log_issued <= access_log_read;
      log_captured <= log_issued;
      store_read_done <= |log_captured;
    end
  end

  // LOG MANAGER RAW WORD
  logic raw_clk;

  kvc_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (|log_captured),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    store_read_raw <= captured[log_captured[1]];
    log_bank <= log_captured[1];
  end

  assign store_read_data = read_data[log_bank];
  assign store_read_uncorrectable = read_uncorrectable[log_bank];
  assign log_corrected_word = store_read_done & (|read_corrected[log_bank]);
  assign log_uncorrectable_word = store_read_done & (|read_uncorrectable[log_bank]);

endmodule
