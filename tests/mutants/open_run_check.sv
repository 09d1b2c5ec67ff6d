// -----------------------------------------------------------------------------
// open_run_check.sv
// Held run below every arrival filling a gap
// -----------------------------------------------------------------------------

module open_run_check
  import rob_pkg::*;
#(
  parameter bit TWO_WINDOWS = 1'b0,
  parameter bit ANY_DISTANCE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sel_valid,
  input  logic                   sel_packet,
  input  logic [LOCAL_BITS-1:0]  sel_window,
  input  logic [SEQ_BITS-1:0]    sel_seq,
  input  logic [HANDLE_BITS-1:0] sel_handle,
  input  logic [1:0]             sel_frag,
  input  logic [BUCKET_BITS-1:0] sel_bucket,
  input  logic                   stall,
  input  logic [BUCKET_BITS-1:0] wheel_bucket,
  input  logic [BUCKET_BITS-1:0] timeout_span
);

  logic                  ctx_read;
  logic [LOCAL_BITS-1:0] ctx_read_window;
  logic                  ctx_read_bypass;
  logic [CTX_BITS-1:0]   ctx_read_data;
  logic                  ctx_write;
  logic [LOCAL_BITS-1:0] ctx_write_window;
  logic [CTX_BITS-1:0]   ctx_write_data;

  logic [LOCAL_BITS-1:0] window;

  // Two windows of one context bank stand for every other window when
  // TWO_WINDOWS is set, which keeps the state to two contexts and map rows.
  assign window = TWO_WINDOWS ? {4'(sel_window[0]), 3'd5} : sel_window;

  window_update u_window_update (
    .clk               (clk),
    .rst_n             (rst_n),
    .sel_valid         (sel_valid),
    .sel_packet        (sel_packet),
    .sel_window        (window),
    .sel_seq           (sel_seq),
    .sel_handle        (sel_handle),
    .sel_frag          (sel_frag),
    .sel_bucket        (sel_bucket),
    .stall             (stall),
    .ctx_read          (ctx_read),
    .ctx_read_window   (ctx_read_window),
    .ctx_read_bypass   (ctx_read_bypass),
    .ctx_read_data     (ctx_read_data),
    .ctx_write         (ctx_write),
    .ctx_write_window  (ctx_write_window),
    .ctx_write_data    (ctx_write_data),
    .wheel_bucket      (wheel_bucket),
    .timeout_span      (timeout_span),
    .arm_valid         (),
    .arm_window        (),
    .arm_bucket        (),
    .rec_push          (),
    .rec_window        (),
    .rec_base          (),
    .rec_scan          (),
    .rec_kinds         (),
    .rec_kind          (),
    .rec_direct        (),
    .rec_direct_offset (),
    .rec_tail          (),
    .rec_tail_kind     (),
    .rec_tail_run      (),
    .rec_write         (),
    .rec_seq           (),
    .rec_handle        (),
    .rec_frag          (),
    .count_packet      (),
    .count_held        (),
    .count_flush       (),
    .count_expiry      (),
    .count_duplicate   (),
    .count_late        ()
  );

  context_store u_context_store (
    .clk          (clk),
    .read         (ctx_read),
    .read_window  (ctx_read_window),
    .read_bypass  (ctx_read_bypass),
    .read_data    (ctx_read_data),
    .write        (ctx_write),
    .write_window (ctx_write_window),
    .write_data   (ctx_write_data)
  );

  // Power-on reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // An arrival that fills the gap above the base, at distance 2 or more, as
  // a middle fragment with middles above it, finds a first fragment held
  // above the base below it. The self-test drops the distance bound, and a
  // middle at distance 1 then opens nothing below it.
  always_comb begin
    if (started && u_window_update.fire && u_window_update.take_gap && u_window_update.gap_choice.middles &&
        (ANY_DISTANCE || !u_window_update.base_rel[WINDOW_SPAN-1])) begin
      assert (u_window_update.open_lower);
    end
  end

endmodule
