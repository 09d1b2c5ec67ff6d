// -----------------------------------------------------------------------------
// sram_slot.sv
// Slot bank wrapper, 256 words of 32 bits
// -----------------------------------------------------------------------------

module sram_slot
  import rob_pkg::*;
(
  input  logic                      clk,
  input  logic                      enable,
  input  logic                      write,
  input  logic [SLOT_ADDR_BITS-1:0] addr,
  input  logic [SLOT_BITS-1:0]      write_data,
  output logic [SLOT_BITS-1:0]      read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
