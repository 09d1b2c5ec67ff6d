// -----------------------------------------------------------------------------
// sram_context.sv
// Context bank wrapper, 32 words of 46 bits
// -----------------------------------------------------------------------------

module sram_context
  import rob_pkg::*;
(
  input  logic                clk,

  input  logic                read,
  input  logic [4:0]          read_addr,
  output logic [CTX_BITS-1:0] read_data,

  input  logic                write,
  input  logic [4:0]          write_addr,
  input  logic [CTX_BITS-1:0] write_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({CTX_BITS{1'b1}})
  );

endmodule
