// Value store macro wrapper: one 39-bit lane of 2048 rows, disabled during scan shift.
module kvc_value_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [10:0]  address,
  input  logic [38:0]  write_data,
  output logic [38:0]  read_data   // valid in the cycle after a read
);

  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
