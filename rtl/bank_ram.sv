// One accumulator RAM behind the 32 x 46 register-file macro
module bank_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [15:0] write_data
);

  logic [45:0] macro_read_data;

  // Only bits 15:0 hold a sum, so the other data and mask bits are tied low
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({30'd0, write_data}),
    .wmask_in  ({30'd0, 16'hffff})
  );

  logic unused_read_bits;

  assign read_data = macro_read_data[15:0];
  assign unused_read_bits = ^macro_read_data[45:16];

endmodule
