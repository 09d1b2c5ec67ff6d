// -----------------------------------------------------------------------------
// slot_store.sv
// Held packet slots, one bank per residue
// -----------------------------------------------------------------------------

module slot_store
  import rob_pkg::*;
(
  input  logic                                     clk,
  input  logic [SLOT_BANKS-1:0]                     enable,
  input  logic [SLOT_BANKS-1:0]                     write,
  input  logic [SLOT_BANKS-1:0][SLOT_ADDR_BITS-1:0] addr,
  input  logic [SLOT_BITS-1:0]                      write_data,
  output logic [SLOT_BANKS-1:0][SLOT_BITS-1:0]      read_data
);

  for (genvar bank = 0; bank < SLOT_BANKS; bank++) begin : g_bank
    sram_slot u_sram (
      .clk        (clk),
      .enable     (enable[bank]),
      .write      (write[bank]),
      .addr       (addr[bank]),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

endmodule
