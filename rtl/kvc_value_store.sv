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

  logic [1:0][311:0] captured;
  logic [1:0]        read_issued;
  logic [1:0]        forwarded;
  logic [1:0]        read_captured;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [311:0] macro_out;
    logic [311:0] written_word;

    // MACROS AND ENCODERS
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [38:0] encoded;
      logic [38:0] stored;

      kvc_ecc_encode u_encode (
        .data (bank_data[b][32*lane +: 32]),
        .word (encoded)
      );

      assign stored = (bank_keep_raw[b][lane] ? bank_raw[b][39*lane +: 39] : encoded) ^ bank_flip[b][39*lane +: 39];
      assign written_word[39*lane +: 39] = stored;

      kvc_value_ram u_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[b]),
        .write      (bank_write[b]),
        .address    (bank_row[b]),
        .write_data (stored),
        .read_data  (macro_out[39*lane +: 39])
      );
    end

    // FORWARDED WORD
    logic [311:0] forward_word;
    logic         forward_clk;

    kvc_clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (bank_forward[b]),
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
    logic [255:0] corrected_data;
    logic [7:0]   lane_corrected;
    logic [7:0]   lane_uncorrectable;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
      kvc_ecc_decode u_decode (
        .word          (captured_word[39*lane +: 39]),
        .data          (corrected_data[32*lane +: 32]),
        .corrected     (lane_corrected[lane]),
        .uncorrectable (lane_uncorrectable[lane])
      );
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
      read_issued <= 2'b00;
      forwarded <= 2'b00;
      read_captured <= 2'b00;
      log_issued <= 2'b00;
      log_captured <= 2'b00;
      store_read_done <= 1'b0;
    end else begin
      read_issued <= bank_enable & ~bank_write;
      forwarded <= bank_forward;
      read_captured <= read_issued | forwarded;
      log_issued <= bank_log_read;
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
