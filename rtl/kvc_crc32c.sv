// CRC-32C of a 16-byte key, byte 0 first, reflected, initial value and final XOR all ones.
module kvc_crc32c (
  input  logic [127:0] key,
  output logic [31:0]  crc
);
endmodule
