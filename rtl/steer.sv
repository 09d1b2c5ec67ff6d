// -----------------------------------------------------------------------------
// steer.sv
// Slice selection with per-slice ingress credits
// -----------------------------------------------------------------------------

module steer
  import rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   head_valid,
  input  logic                   head_sequenced,
  input  logic [GLOBAL_BITS-1:0] head_window,
  input  logic [SEQ_BITS-1:0]    head_seq,
  input  logic [HANDLE_BITS-1:0] head_handle,
  input  logic [1:0]             head_frag,
  output logic                   head_pop,

  input  logic [SLICES-1:0]      pkt_credit,
  output logic [SLICES-1:0]      pkt_valid,
  output logic [PKT_BITS-1:0]    pkt_data,

  input  logic                   bypass_credit,
  output logic                   bypass_valid,
  output logic [GLOBAL_BITS-1:0] bypass_window,
  output logic [HANDLE_BITS-1:0] bypass_handle
);

  localparam int BYPASS_BITS = 3;

  logic [CREDIT_BITS-1:0] credit_count [SLICES];
  logic [BYPASS_BITS-1:0] bypass_count;

  logic [2:0]             slice;
  logic                   send_slice;
  logic                   send_bypass;

  logic [GLOBAL_BITS-1:0] window_q;
  logic [SEQ_BITS-1:0]    seq_q;
  logic [HANDLE_BITS-1:0] handle_q;
  logic [1:0]             frag_q;

  // ---------------------------------------------------------------------------
  // Head decision
  // ---------------------------------------------------------------------------

  assign slice       = head_window[2:0];
  assign send_slice  = head_valid && head_sequenced && (credit_count[slice] != '0);
  assign send_bypass = head_valid && !head_sequenced && (bypass_count != '0);
  assign head_pop    = send_slice || send_bypass;

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------

  // A slice returns its credits only after its own reset has finished, so every
  // counter starts empty. The bypass buffer is ready at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= '0;
      end
      bypass_count <= BYPASS_BITS'(BYPASS_DEPTH);
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= credit_count[s]
                         + CREDIT_BITS'(pkt_credit[s])
                         - CREDIT_BITS'(send_slice && slice == 3'(s));
      end
      bypass_count <= bypass_count
                    + BYPASS_BITS'(bypass_credit)
                    - BYPASS_BITS'(send_bypass);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid    <= '0;
      bypass_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        pkt_valid[s] <= send_slice && slice == 3'(s);
      end
      bypass_valid <= send_bypass;
    end
  end

  always_ff @(posedge clk) begin
    window_q <= head_window;
    seq_q    <= head_seq;
    handle_q <= head_handle;
    frag_q   <= head_frag;
  end

  assign pkt_data      = {frag_q, handle_q, seq_q, window_q[GLOBAL_BITS-1:3]};
  assign bypass_window = window_q;
  assign bypass_handle = handle_q;

endmodule
