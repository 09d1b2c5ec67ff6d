// -----------------------------------------------------------------------------
// timer_wheel_check.sv
// Current wheel row stays empty outside its drain
// -----------------------------------------------------------------------------

module timer_wheel_check
  import rob_pkg::*;
#(
  parameter bit FREE_ARM_BUCKET = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tick,
  input  logic                   arm_valid,
  input  logic [LOCAL_BITS-1:0]  arm_window,
  input  logic [BUCKET_BITS-1:0] free_bucket,
  input  logic                   take,
  input  logic                   reg_access,
  input  logic                   reg_write,
  input  logic [5:0]             reg_addr,
  input  logic [31:0]            reg_wdata
);

  logic [BUCKET_BITS-1:0] timeout_span;
  logic [BUCKET_BITS-1:0] arm_bucket;
  logic [BUCKET_BITS-1:0] bucket;
  logic                   cleared;

  // Arm distance from the slice's own registers
  slice_regs u_slice_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .access          (reg_access),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .rvalid          (),
    .rdata           (),
    .ready           (1'b0),
    .timeout_span    (timeout_span),
    .count_packet    (1'b0),
    .count_held      (1'b0),
    .count_released  (3'd0),
    .count_flush     (1'b0),
    .count_expiry    (1'b0),
    .count_duplicate (1'b0),
    .count_late      (1'b0)
  );

  // The window update registers the wheel's bucket plus the arm distance in
  // the cycle of its decision and sends the arm one cycle later. The self-test
  // lets the arm name any bucket instead.
  always_ff @(posedge clk) begin
    arm_bucket <= FREE_ARM_BUCKET ? free_bucket : bucket + timeout_span;
  end

  // No packet reaches the window update before the wheel is cleared, since
  // the slice returns its ingress credits only then.
  always_comb begin
    assume (!arm_valid || cleared);
  end

  timer_wheel u_timer_wheel (
    .clk           (clk),
    .rst_n         (rst_n),
    .tick          (tick),
    .arm_valid     (arm_valid),
    .arm_window    (arm_window),
    .arm_bucket    (arm_bucket),
    .expiry_valid  (),
    .expiry_window (),
    .take          (take),
    .bucket        (bucket),
    .cleared       (cleared)
  );

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // Wheel states: 0 clear, 1 idle, 2 capture, 3 drain. Outside the capture
  // cycle and the drain before its clear, a clear of the current row in
  // bank 1 writes zeros over zeros, since no arm names the current bucket.
  logic [1:0] state;
  logic       started = 1'b0;

  assign state = u_timer_wheel.state;

  // The arm distance register loads in every cycle, from the first one on
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assert (cleared == (state != 2'd0));
    assert (state != 2'd0 || bucket == '0);
    assert (!started || timeout_span >= 6'd2);
    assert (state == 2'd0 || arm_bucket != bucket);
  end

  for (genvar row = 0; row < 64; row++) begin : g_row
    logic [63:0] bank_row;

    assign bank_row = u_timer_wheel.g_bank[1].u_sram.u_macro.mem[row];

    always_comb begin
      if (state == 2'd0) begin
        if (row < u_timer_wheel.clear_row) begin
          assert (bank_row == '0);
        end
      end else if (row == bucket && (state == 2'd1 || (state == 2'd3 && !u_timer_wheel.clear_due[1]))) begin
        assert (bank_row == '0);
      end
    end
  end

endmodule
