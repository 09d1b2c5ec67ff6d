// -----------------------------------------------------------------------------
// reset_pipeline.sv
// Reset capture and distribution to core logic and slices
// -----------------------------------------------------------------------------

module reset_pipeline
  import rob_pkg::*;
(
  input  logic              axil_clk,
  input  logic              core_clk,
  input  logic              axil_rst_n,
  input  logic              core_rst_n,

  output logic              axil_reset_n,
  output logic              core_reset_axil_n,
  output logic              core_port_reset_n,
  output logic              core_reset_n,
  output logic [SLICES-1:0] slice_reset_n
);

  logic              core_retime_n;
  logic [SLICES-1:0] slice_stage_n;

  // ---------------------------------------------------------------------------
  // Capture on axil_clk
  // ---------------------------------------------------------------------------

  always_ff @(posedge axil_clk) begin
    axil_reset_n      <= axil_rst_n;
    core_reset_axil_n <= core_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Core pipeline
  // ---------------------------------------------------------------------------

  // The port flops (in_tready, rel_valid) take the stage before the core logic,
  // so they are low in every cycle in which the logic behind them is in reset.
  always_ff @(posedge core_clk) begin
    core_retime_n     <= core_reset_axil_n;
    core_port_reset_n <= core_retime_n;
    core_reset_n      <= core_port_reset_n;
  end

  // ---------------------------------------------------------------------------
  // Slice transport and boundary stages
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    slice_stage_n <= {SLICES{core_port_reset_n}};
    slice_reset_n <= slice_stage_n;
  end

endmodule
