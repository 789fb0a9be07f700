// CRC-32C of a 16-byte key, byte 0 first, reflected, initial value and final XOR all ones.
module kvc_crc32c (
  input  logic [127:0] key,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  typedef logic [31:0][127:0] matrix_t;

  function automatic logic [31:0] shift_in(input logic [127:0] data, input logic [31:0] start);
    logic [31:0] state;
    state = start;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (state[0] ^ data[bit_index]) begin
        state = (state >> 1) ^ POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  // The CRC is linear in the key, so each output bit is the parity of a fixed set of key bits.
  function automatic matrix_t key_matrix();
    matrix_t matrix;
    logic [31:0] column;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      column = shift_in(128'd1 << bit_index, 32'd0);
      for (int out_index = 0; out_index < 32; out_index++) begin
        matrix[out_index][bit_index] = column[out_index];
      end
    end
    return matrix;
  endfunction

  localparam matrix_t KEY_MATRIX = key_matrix();
  localparam logic [31:0] OFFSET = shift_in(128'd0, 32'hFFFFFFFF) ^ 32'hFFFFFFFF;

  always_comb begin
    for (int out_index = 0; out_index < 32; out_index++) begin
      crc[out_index] = ^(key & KEY_MATRIX[out_index]) ^ OFFSET[out_index];
    end
  end

endmodule
