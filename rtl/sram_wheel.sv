// -----------------------------------------------------------------------------
// sram_wheel.sv
// Timer wheel bank wrapper, 64 rows of 64 bits
// -----------------------------------------------------------------------------

module sram_wheel (
  input  logic        clk,

  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,

  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
