// -----------------------------------------------------------------------------
// event_select.sv
// Packet or timer expiry choice for the window update
// -----------------------------------------------------------------------------

module event_select
  import rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stall,

  // Ingress queue head
  input  logic                   head_valid,
  input  logic [PKT_BITS-1:0]    head_data,
  output logic                   pop,

  // Timer wheel expiry
  input  logic                   expiry_valid,
  input  logic [LOCAL_BITS-1:0]  expiry_window,
  input  logic [BUCKET_BITS-1:0] wheel_bucket,
  input  logic                   withdraw,
  output logic                   take,

  // Selected event
  output logic                   sel_valid,
  output logic                   sel_packet,
  output logic [LOCAL_BITS-1:0]  sel_window,
  output logic [SEQ_BITS-1:0]    sel_seq,
  output logic [HANDLE_BITS-1:0] sel_handle,
  output logic [1:0]             sel_frag,
  output logic [BUCKET_BITS-1:0] sel_bucket
);

  localparam int AGE_BITS = $clog2(EXPIRY_WAIT) + 1;

  logic [AGE_BITS-1:0] age;
  logic                overdue;
  logic                pick_expiry;

  // Expiry age: each expiry counts its own wait from the cycle the wheel
  // offers it, so the count restarts when an expiry is taken and when the
  // wheel withdraws one without a take
  assign overdue     = age[AGE_BITS-1];
  assign pick_expiry = expiry_valid & (~head_valid | overdue);

  always_ff @(posedge clk) begin
    if (!rst_n || take || withdraw) begin
      age <= '0;
    end else if (expiry_valid && !overdue) begin
      age <= age + 1'b1;
    end
  end

  // Selection
  assign sel_valid  = head_valid | expiry_valid;
  assign sel_packet = ~pick_expiry;
  assign sel_window = pick_expiry ? expiry_window : head_data[PKT_WINDOW_LO +: LOCAL_BITS];
  assign sel_seq    = head_data[PKT_SEQ_LO +: SEQ_BITS];
  assign sel_handle = head_data[PKT_HANDLE_LO +: HANDLE_BITS];
  assign sel_frag   = head_data[PKT_FRAG_LO +: 2];
  assign sel_bucket = wheel_bucket;

  assign pop  = ~stall & head_valid & ~pick_expiry;
  assign take = ~stall & pick_expiry;

endmodule
