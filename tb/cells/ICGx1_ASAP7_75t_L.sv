// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv
// Clock gate model for standalone bench runs
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
