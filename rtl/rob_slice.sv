// -----------------------------------------------------------------------------
// rob_slice.sv
// Reorder slice of 128 windows
// -----------------------------------------------------------------------------

module rob_slice
  import rob_pkg::*;
#(
  parameter int INGRESS_DEPTH = 8
) (
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                pkt_valid,
  input  logic [PKT_BITS-1:0] pkt_data,
  output logic                pkt_credit,

  output logic                rls_valid,
  output logic [RLS_BITS-1:0] rls_data,
  input  logic                rls_credit,

  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [5:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_rvalid,
  output logic [31:0]         reg_rdata,

  input  logic                wheel_tick,

  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // The port registers take the reset straight from the port, so a transfer
  // in the first cycle after reset is kept. Everything else uses the
  // registered copy.
  logic                rst_n;
  logic                pkt_valid_q;
  logic [PKT_BITS-1:0] pkt_data_q;
  logic                rls_credit_q;
  logic                reg_valid_q;
  logic                reg_write_q;
  logic [5:0]          reg_addr_q;
  logic [31:0]         reg_wdata_q;
  logic                wheel_tick_q;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pkt_valid_q  <= 1'b0;
      rls_credit_q <= 1'b0;
      reg_valid_q  <= 1'b0;
      wheel_tick_q <= 1'b0;
    end else begin
      pkt_valid_q  <= pkt_valid;
      rls_credit_q <= rls_credit;
      reg_valid_q  <= reg_valid;
      wheel_tick_q <= wheel_tick;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pkt_valid) begin
      pkt_data_q <= pkt_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_valid) begin
      reg_write_q <= reg_write;
      reg_addr_q  <= reg_addr;
      reg_wdata_q <= reg_wdata;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Ingress queue and event select
  // ---------------------------------------------------------------------------

  logic                   head_valid;
  logic [PKT_BITS-1:0]    head_data;
  logic                   pop;
  logic                   wheel_cleared;
  logic                   credits_returned;
  logic                   stall;

  logic                   expiry_valid;
  logic [LOCAL_BITS-1:0]  expiry_window;
  logic                   expiry_retract;
  logic                   take;
  logic [BUCKET_BITS-1:0] wheel_bucket;

  logic                   sel_valid;
  logic                   sel_packet;
  logic [LOCAL_BITS-1:0]  sel_window;
  logic [SEQ_BITS-1:0]    sel_seq;
  logic [HANDLE_BITS-1:0] sel_handle;
  logic [1:0]             sel_frag;
  logic [BUCKET_BITS-1:0] sel_bucket;

  ingress_queue #(
    .DEPTH (INGRESS_DEPTH)
  ) u_ingress_queue (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .in_valid         (pkt_valid_q),
    .in_data          (pkt_data_q),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .pop              (pop),
    .wheel_cleared    (wheel_cleared),
    .credit           (pkt_credit),
    .credits_returned (credits_returned)
  );

  event_select u_event_select (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (pop),
    .expiry_valid  (expiry_valid),
    .expiry_window (expiry_window),
    .wheel_bucket  (wheel_bucket),
    .withdraw      (expiry_retract),
    .take          (take),
    .sel_valid     (sel_valid),
    .sel_packet    (sel_packet),
    .sel_window    (sel_window),
    .sel_seq       (sel_seq),
    .sel_handle    (sel_handle),
    .sel_frag      (sel_frag),
    .sel_bucket    (sel_bucket)
  );

  // ---------------------------------------------------------------------------
  // Window update and context store
  // ---------------------------------------------------------------------------

  logic                   ctx_read;
  logic [LOCAL_BITS-1:0]  ctx_read_window;
  logic                   ctx_read_bypass;
  logic [CTX_BITS-1:0]    ctx_read_data;
  logic                   ctx_write;
  logic [LOCAL_BITS-1:0]  ctx_write_window;
  logic [CTX_BITS-1:0]    ctx_write_data;

  logic [BUCKET_BITS-1:0] timeout_span;
  logic                   arm_valid;
  logic [LOCAL_BITS-1:0]  arm_window;
  logic [BUCKET_BITS-1:0] arm_bucket;

  logic                   rec_push;
  logic [LOCAL_BITS-1:0]  rec_window;
  logic [SEQ_BITS-1:0]    rec_base;
  scan_parts_t            rec_scan;
  logic [FRAG_MAP_BITS-1:0] rec_kinds;
  logic [2:0]             rec_kind;
  logic                   rec_direct;
  logic [3:0]             rec_direct_offset;
  logic                   rec_tail;
  logic [2:0]             rec_tail_kind;
  logic                   rec_tail_run;
  logic                   rec_write;
  logic [SEQ_BITS-1:0]    rec_seq;
  logic [HANDLE_BITS-1:0] rec_handle;
  logic [1:0]             rec_frag;

  logic                   count_packet;
  logic                   count_held;
  logic [2:0]             count_released;
  logic                   count_flush;
  logic                   count_expiry;
  logic                   count_duplicate;
  logic                   count_late;

  window_update u_window_update (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .sel_valid         (sel_valid),
    .sel_packet        (sel_packet),
    .sel_window        (sel_window),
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
    .arm_valid         (arm_valid),
    .arm_window        (arm_window),
    .arm_bucket        (arm_bucket),
    .rec_push          (rec_push),
    .rec_window        (rec_window),
    .rec_base          (rec_base),
    .rec_scan          (rec_scan),
    .rec_kinds         (rec_kinds),
    .rec_kind          (rec_kind),
    .rec_direct        (rec_direct),
    .rec_direct_offset (rec_direct_offset),
    .rec_tail          (rec_tail),
    .rec_tail_kind     (rec_tail_kind),
    .rec_tail_run      (rec_tail_run),
    .rec_write         (rec_write),
    .rec_seq           (rec_seq),
    .rec_handle        (rec_handle),
    .rec_frag          (rec_frag),
    .count_packet      (count_packet),
    .count_held        (count_held),
    .count_flush       (count_flush),
    .count_expiry      (count_expiry),
    .count_duplicate   (count_duplicate),
    .count_late        (count_late)
  );

  context_store u_context_store (
    .clk          (core_clk),
    .read         (ctx_read),
    .read_window  (ctx_read_window),
    .read_bypass  (ctx_read_bypass),
    .read_data    (ctx_read_data),
    .write        (ctx_write),
    .write_window (ctx_write_window),
    .write_data   (ctx_write_data)
  );

  // ---------------------------------------------------------------------------
  // Timer wheel
  // ---------------------------------------------------------------------------

  timer_wheel u_timer_wheel (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .tick          (wheel_tick_q),
    .arm_valid     (arm_valid),
    .arm_window    (arm_window),
    .arm_bucket    (arm_bucket),
    .disarm_valid  (ctx_write & ~ctx_write_data[CTX_STATE_LO + CTX_ARMED]),
    .disarm_window (ctx_write_window),
    .disarm_bucket (ctx_write_data[CTX_BUCKET_LO +: BUCKET_BITS]),
    .expiry_valid  (expiry_valid),
    .expiry_window (expiry_window),
    .take          (take),
    .retract       (expiry_retract),
    .bucket        (wheel_bucket),
    .cleared       (wheel_cleared)
  );

  // ---------------------------------------------------------------------------
  // Release sequencer and slot store
  // ---------------------------------------------------------------------------

  logic [SLOT_BANKS-1:0]                     slot_enable;
  logic [SLOT_BANKS-1:0]                     slot_write;
  logic [SLOT_BANKS-1:0][SLOT_ADDR_BITS-1:0] slot_addr;
  logic [SLOT_BITS-1:0]                      slot_write_data;
  logic [SLOT_BANKS-1:0][SLOT_BITS-1:0]      slot_read_data;

  release_sequencer u_release_sequencer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .rec_push          (rec_push),
    .rec_window        (rec_window),
    .rec_base          (rec_base),
    .rec_scan          (rec_scan),
    .rec_kinds         (rec_kinds),
    .rec_kind          (rec_kind),
    .rec_direct        (rec_direct),
    .rec_direct_offset (rec_direct_offset),
    .rec_tail          (rec_tail),
    .rec_tail_kind     (rec_tail_kind),
    .rec_tail_run      (rec_tail_run),
    .rec_write         (rec_write),
    .rec_seq           (rec_seq),
    .rec_handle        (rec_handle),
    .rec_frag          (rec_frag),
    .full              (stall),
    .slot_enable       (slot_enable),
    .slot_write        (slot_write),
    .slot_addr         (slot_addr),
    .slot_write_data   (slot_write_data),
    .slot_read_data    (slot_read_data),
    .credit            (rls_credit_q),
    .rls_valid         (rls_valid),
    .rls_data          (rls_data),
    .count_released    (count_released)
  );

  slot_store u_slot_store (
    .clk        (core_clk),
    .enable     (slot_enable),
    .write      (slot_write),
    .addr       (slot_addr),
    .write_data (slot_write_data),
    .read_data  (slot_read_data)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  slice_regs u_slice_regs (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .access          (reg_valid_q),
    .write           (reg_write_q),
    .addr            (reg_addr_q),
    .wdata           (reg_wdata_q),
    .rvalid          (reg_rvalid),
    .rdata           (reg_rdata),
    .ready           (credits_returned),
    .timeout_span    (timeout_span),
    .count_packet    (count_packet),
    .count_held      (count_held),
    .count_released  (count_released),
    .count_flush     (count_flush),
    .count_expiry    (count_expiry),
    .count_duplicate (count_duplicate),
    .count_late      (count_late)
  );

endmodule
