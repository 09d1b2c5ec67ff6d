// -----------------------------------------------------------------------------
// context_store.sv
// Window context banks, one read and one write
// -----------------------------------------------------------------------------

module context_store
  import rob_pkg::*;
(
  input  logic                  clk,

  input  logic                  read,
  input  logic [LOCAL_BITS-1:0] read_window,
  output logic [CTX_BITS-1:0]   read_data,

  input  logic                  write,
  input  logic [LOCAL_BITS-1:0] write_window,
  input  logic [CTX_BITS-1:0]   write_data
);

  localparam int BANKS = 4;

  logic [BANKS-1:0][CTX_BITS-1:0] bank_data;
  logic [1:0]                     read_bank;

  // Banks by window bits 1:0
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_context u_sram (
      .clk        (clk),
      .read       (read & (read_window[1:0] == 2'(bank))),
      .read_addr  (read_window[LOCAL_BITS-1:2]),
      .read_data  (bank_data[bank]),
      .write      (write & (write_window[1:0] == 2'(bank))),
      .write_addr (write_window[LOCAL_BITS-1:2]),
      .write_data (write_data)
    );
  end

  // Read data select
  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_window[1:0];
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
