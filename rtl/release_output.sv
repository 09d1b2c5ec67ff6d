// -----------------------------------------------------------------------------
// release_output.sv
// Release output FIFO and pin registers
// -----------------------------------------------------------------------------

module release_output
  import rob_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,

  input  logic                beat_valid,
  input  logic [REL_BITS-1:0] beat_data,

  output logic                rel_valid,
  input  logic                rel_ready,
  output logic [REL_BITS-1:0] rel_data,

  output logic                released,
  output logic                released_bypass
);

  logic                head_valid;
  logic [REL_BITS-1:0] head_data;
  logic                advance;
  logic                load;

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------

  // The merge only issues a beat for which the FIFO and the pin register have
  // room, so nothing upstream waits on rel_ready. It moves the read side alone.
  flop_fifo #(
    .WIDTH (REL_BITS),
    .DEPTH (OUTPUT_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (beat_valid),
    .in_data    (beat_data),
    .pop        (load),
    .head_valid (head_valid),
    .head_data  (head_data),
    .fill       ()
  );

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  assign advance = !rel_valid || rel_ready;
  assign load    = advance && head_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rel_valid <= 1'b0;
    end else if (advance) begin
      rel_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_data <= '0;
    end else if (load) begin
      rel_data <= head_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released        <= 1'b0;
      released_bypass <= 1'b0;
    end else begin
      released        <= rel_valid && rel_ready;
      released_bypass <= rel_valid && rel_ready && rel_data[REL_KIND_LO +: 3] == KIND_BYPASS;
    end
  end

endmodule
