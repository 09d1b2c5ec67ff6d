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
  input  logic                  read_bypass,
  output logic [CTX_BITS-1:0]   read_data,

  input  logic                  write,
  input  logic [LOCAL_BITS-1:0] write_window,
  input  logic [CTX_BITS-1:0]   write_data
);

  localparam int BANKS = 4;

  logic [BANKS-1:0][CTX_BITS-1:0] bank_data;
  logic [BANKS-1:0]               read_bank;
  logic                           read_taken;
  logic [BANKS-1:0]               read_select;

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

  // Read data select, one-hot from registers so that only an AND-OR follows
  // the bank outputs. The data reads zero when the window update takes this
  // read from one of its write-back registers.
  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= BANKS'(1) << read_window[1:0];
    end
  end

  always_ff @(posedge clk) begin
    read_taken <= read_bypass;
  end

  assign read_select = read_bank & {BANKS{~read_taken}};

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_data = read_data | (bank_data[bank] & {CTX_BITS{read_select[bank]}});
    end
  end

endmodule
