// Hsiao SEC-DED check and single-bit correction of one 39-bit store lane.
module kvc_ecc_decode
  import kvc_ecc_pkg::*;
(
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [38:0] recomputed;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;

  kvc_ecc_encode u_encode (
    .data (word[31:0]),
    .word (recomputed)
  );

  assign syndrome = recomputed[38:32] ^ word[38:32];

  // LOCATE
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = syndrome == DATA_COLUMN[bit_index];
    end
  end

  assign check_bit_error = (syndrome != 7'd0) & ((syndrome & (syndrome - 7'd1)) == 7'd0);

  // CORRECT
  // Even-weight syndromes and odd ones that match no column both mean two or more flipped bits.
  assign data = word[31:0] ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 7'd0) & ~corrected;

endmodule
