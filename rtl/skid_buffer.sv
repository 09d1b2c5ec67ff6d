// -----------------------------------------------------------------------------
// skid_buffer.sv
// Parser output buffer and ingress ready
// -----------------------------------------------------------------------------

module skid_buffer
  import rob_pkg::*;
#(
  parameter int WIDTH = 53
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,

  output logic             in_tready
);

  // Six beats can still arrive after the fill is sampled: the parser output,
  // two parser stages, the ingress register, the beat accepted in this cycle and
  // the one accepted while the new in_tready is registered.
  localparam int IN_FLIGHT = 6;
  localparam int READY_MAX = SKID_DEPTH - IN_FLIGHT;

  logic [3:0] fill;

  flop_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (SKID_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .fill       (fill)
  );

  // ---------------------------------------------------------------------------
  // Ingress ready
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= (fill <= 4'(READY_MAX));
    end
  end

endmodule
