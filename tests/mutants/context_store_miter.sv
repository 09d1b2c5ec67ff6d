// -----------------------------------------------------------------------------
// context_store_miter.sv
// Context store against its bank-3 read-select mutant
// -----------------------------------------------------------------------------

module context_store_miter
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  read,
  input  logic [LOCAL_BITS-1:0] read_window,
  input  logic                  read_bypass,
  input  logic                  write,
  input  logic [LOCAL_BITS-1:0] write_window,
  input  logic [CTX_BITS-1:0]   write_data
);

  logic [CTX_BITS-1:0] design_data;
  logic [CTX_BITS-1:0] mutant_data;

  context_store u_design (
    .clk          (clk),
    .read         (read),
    .read_window  (read_window),
    .read_bypass  (read_bypass),
    .read_data    (design_data),
    .write        (write),
    .write_window (write_window),
    .write_data   (write_data)
  );

  context_store_mutant u_mutant (
    .clk          (clk),
    .read         (read),
    .read_window  (read_window),
    .read_bypass  (read_bypass),
    .read_data    (mutant_data),
    .write        (write),
    .write_window (write_window),
    .write_data   (write_data)
  );

  always_comb begin
    assert (mutant_data == design_data);
  end

endmodule
