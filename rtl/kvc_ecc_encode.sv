// Hsiao SEC-DED check bits for one 32-bit store lane.
module kvc_ecc_encode
  import kvc_ecc_pkg::*;
(
  input  logic [31:0] data,
  output logic [38:0] word   // check bits in 38:32
);

  logic [6:0] check;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROW_MASK[row]);
    end
  end

  assign word = {check, data};

endmodule
