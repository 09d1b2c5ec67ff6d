// -----------------------------------------------------------------------------
// release_merge.sv
// Landing buffers and round-robin release merge
// -----------------------------------------------------------------------------

module release_merge
  import rob_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,

  input  logic [SLICES-1:0]               beat_valid,
  input  logic [SLICES-1:0][RLS_BITS-1:0] beat_data,
  output logic [SLICES-1:0]               beat_credit,

  input  logic                            bypass_valid,
  input  logic [GLOBAL_BITS-1:0]          bypass_window,
  input  logic [HANDLE_BITS-1:0]          bypass_handle,
  output logic                            bypass_credit,

  output logic                            rel_valid,
  input  logic                            rel_ready,
  output logic [REL_BITS-1:0]             rel_data,

  output logic                            released,
  output logic                            released_bypass
);

  localparam int SOURCES     = SLICES + 1;
  localparam int BYPASS      = SLICES;
  localparam int BYPASS_BITS = GLOBAL_BITS + HANDLE_BITS;
  localparam int OUTPUT_BITS = 3;

  logic [SOURCES-1:0]              head_valid;
  logic [SLICES-1:0][RLS_BITS-1:0] slice_head;
  logic [BYPASS_BITS-1:0]          bypass_head;
  logic [SOURCES-1:0]              request;
  logic [SOURCES-1:0]              grant;
  logic [SOURCES-1:0]              grant_masked;
  logic [SOURCES-1:0]              grant_any;
  logic [SOURCES-1:0]              priority_mask;
  logic [OUTPUT_BITS-1:0]          output_credit;
  logic [REL_BITS-1:0]             merge_beat;

  logic                            merge_valid;
  logic [REL_BITS-1:0]             merge_data;
  logic                            transport_valid;
  logic [REL_BITS-1:0]             transport_data;

  // ---------------------------------------------------------------------------
  // Landing buffers
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_landing
    flop_fifo #(
      .WIDTH (RLS_BITS),
      .DEPTH (LANDING_DEPTH)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (beat_valid[s]),
      .in_data    (beat_data[s]),
      .pop        (grant[s]),
      .head_valid (head_valid[s]),
      .head_data  (slice_head[s]),
      .fill       ()
    );
  end

  flop_fifo #(
    .WIDTH (BYPASS_BITS),
    .DEPTH (BYPASS_DEPTH)
  ) u_bypass (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (bypass_valid),
    .in_data    ({bypass_window, bypass_handle}),
    .pop        (grant[BYPASS]),
    .head_valid (head_valid[BYPASS]),
    .head_data  (bypass_head),
    .fill       ()
  );

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------

  // The mask holds the sources after the last grant. The lowest request above
  // the mask wins, else the lowest request overall.
  assign request      = (output_credit != '0) ? head_valid : '0;
  assign grant_masked = (request & priority_mask) & ~((request & priority_mask) - 1'b1);
  assign grant_any    = request & ~(request - 1'b1);
  assign grant        = ((request & priority_mask) != '0) ? grant_masked : grant_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (grant != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat select
  // ---------------------------------------------------------------------------

  always_comb begin
    merge_beat = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        merge_beat |= {slice_head[s][RLS_BITS-1:LOCAL_BITS],
                       slice_head[s][LOCAL_BITS-1:0],
                       3'(s)};
      end
    end
    // Bypass beat, every other field 0
    if (grant[BYPASS]) begin
      merge_beat[GLOBAL_BITS-1:0]              |= bypass_head[BYPASS_BITS-1:HANDLE_BITS];
      merge_beat[REL_KIND_LO +: 3]             |= KIND_BYPASS;
      merge_beat[REL_HANDLE_LO +: HANDLE_BITS] |= bypass_head[HANDLE_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Merge and output transport registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid     <= 1'b0;
      transport_valid <= 1'b0;
      beat_credit     <= '0;
      bypass_credit   <= 1'b0;
    end else begin
      merge_valid     <= (grant != '0);
      transport_valid <= merge_valid;
      beat_credit     <= grant[SLICES-1:0];
      bypass_credit   <= grant[BYPASS];
    end
  end

  always_ff @(posedge clk) begin
    merge_data     <= merge_beat;
    transport_data <= merge_data;
  end

  // ---------------------------------------------------------------------------
  // Output credits
  // ---------------------------------------------------------------------------

  // Room in the output FIFO and the pin register. A beat takes five cycles from
  // its grant until its pop is counted here again, so five credits keep up one
  // beat per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_credit <= OUTPUT_BITS'(OUTPUT_DEPTH + 1);
    end else begin
      output_credit <= output_credit
                     + OUTPUT_BITS'(released)
                     - OUTPUT_BITS'(grant != '0);
    end
  end

  release_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .beat_valid      (transport_valid),
    .beat_data       (transport_data),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_data        (rel_data),
    .released        (released),
    .released_bypass (released_bypass)
  );

endmodule
