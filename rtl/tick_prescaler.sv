// -----------------------------------------------------------------------------
// tick_prescaler.sv
// Timer wheel bucket tick
// -----------------------------------------------------------------------------

module tick_prescaler
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] period,
  output logic        tick
);

  logic [15:0] count;

  // A new period takes effect when the current bucket ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= TICK_RESET;
      tick  <= 1'b0;
    end else if (count == '0) begin
      count <= period;
      tick  <= 1'b1;
    end else begin
      count <= count - 1'b1;
      tick  <= 1'b0;
    end
  end

endmodule
