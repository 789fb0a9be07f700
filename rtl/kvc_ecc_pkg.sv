// Hsiao (39,32) check matrix shared by the store lane encoder and decoder.
package kvc_ecc_pkg;

  localparam logic [6:0] DATA_COLUMN [32] = '{
    7'h0B, 7'h13, 7'h23, 7'h43, 7'h0D, 7'h15, 7'h25, 7'h45,
    7'h29, 7'h49, 7'h31, 7'h51, 7'h61, 7'h0E, 7'h16, 7'h26,
    7'h46, 7'h1A, 7'h2A, 7'h4A, 7'h32, 7'h52, 7'h1C, 7'h2C,
    7'h4C, 7'h34, 7'h54, 7'h64, 7'h38, 7'h58, 7'h68, 7'h70
  };

  typedef logic [6:0][31:0] row_masks_t;

  function automatic row_masks_t row_masks();
    row_masks_t masks;
    for (int row = 0; row < 7; row++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        masks[row][bit_index] = DATA_COLUMN[bit_index][row];
      end
    end
    return masks;
  endfunction

  localparam row_masks_t ROW_MASK = row_masks();

endpackage
