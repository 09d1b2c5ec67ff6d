// -----------------------------------------------------------------------------
// timer_wheel_check.sv
// Wheel row clears, bank 1 write enable and waiting clears
// -----------------------------------------------------------------------------

module timer_wheel_check
  import rob_pkg::*;
#(
  parameter bit FREE_ARM_BUCKET = 1'b0,
  parameter bit WRITE_HELD      = 1'b0,
  parameter bit REQUESTS        = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tick,
  input  logic                   arm_valid,
  input  logic [LOCAL_BITS-1:0]  arm_window,
  input  logic [BUCKET_BITS-1:0] free_bucket,
  input  logic                   disarm_valid,
  input  logic [LOCAL_BITS-1:0]  disarm_window,
  input  logic [BUCKET_BITS-1:0] disarm_bucket,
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
  // the slice returns its ingress credits only then. From then on the slice
  // writes one context a cycle, and the arm and the context write of a
  // decision come out together, so an unarmed write can come in any cycle
  // without an arm, for any window and bucket.
  always_comb begin
    assume (!arm_valid || cleared);
    assume (!disarm_valid || cleared);
    assume (!(arm_valid && disarm_valid));
  end

  timer_wheel u_timer_wheel (
    .clk           (clk),
    .rst_n         (rst_n),
    .tick          (tick),
    .arm_valid     (arm_valid),
    .arm_window    (arm_window),
    .arm_bucket    (arm_bucket),
    .disarm_valid  (disarm_valid),
    .disarm_window (disarm_window),
    .disarm_bucket (disarm_bucket),
    .expiry_valid  (),
    .expiry_window (),
    .take          (take),
    .bucket        (bucket),
    .cleared       (cleared)
  );

  // ---------------------------------------------------------------------------
  // Wheel sequence
  // ---------------------------------------------------------------------------

  // Wheel states: 0 clear, 1 idle, 2 capture, 3 drain
  logic [1:0] state;
  logic       started = 1'b0;

  assign state = u_timer_wheel.state;

  // The arm distance register loads in every cycle, from the first one on
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Invariants of the row sequence
  always_comb begin
    assert (cleared == (state != 2'd0));
    assert (state != 2'd0 || bucket == '0);
    assert (state == 2'd0 || started);
    assert (!started || timeout_span >= 6'd2);
    assert (state == 2'd0 || arm_bucket != bucket);
    assert (!u_timer_wheel.advance || arm_bucket != bucket + 1'b1);
    assert (state == 2'd3 || u_timer_wheel.clear_due == '0);
  end

  // A bank that does not write has an empty mask
  always_comb begin
    assert (u_timer_wheel.g_bank[1].u_sram.write || u_timer_wheel.g_bank[1].u_sram.write_mask == '0);
  end

  // ---------------------------------------------------------------------------
  // Current row
  // ---------------------------------------------------------------------------

  // Outside the capture cycle and the drain before its clear, a clear of the
  // current row in bank 1 writes zeros over zeros.
  if (!WRITE_HELD && !REQUESTS) begin : g_rows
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
  end

  // ---------------------------------------------------------------------------
  // Write enable of bank 1
  // ---------------------------------------------------------------------------

  // A second macro takes bank 1's pins with its write enable held at 1. Since
  // the mask is empty in a cycle without a write, both macros keep the same
  // words and read the same data.
  if (WRITE_HELD) begin : g_write_held
    logic [63:0] held_data;

    fakeregfile_64x64 u_held (
      .rclk      (clk),
      .ren_in    (u_timer_wheel.g_bank[1].u_sram.read),
      .raddr_in  (u_timer_wheel.g_bank[1].u_sram.read_addr),
      .rdata_out (held_data),
      .wclk      (clk),
      .wen_in    (1'b1),
      .waddr_in  (u_timer_wheel.g_bank[1].u_sram.write_addr),
      .wdata_in  (u_timer_wheel.g_bank[1].u_sram.write_data),
      .wmask_in  (u_timer_wheel.g_bank[1].u_sram.write_mask)
    );

    always_comb begin
      assert (held_data == u_timer_wheel.g_bank[1].u_sram.read_data);
    end

    for (genvar row = 0; row < 64; row++) begin : g_row
      always_comb begin
        assert (u_held.mem[row] == u_timer_wheel.g_bank[1].u_sram.u_macro.mem[row]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting clears
  // ---------------------------------------------------------------------------

  // A clear and an arm, or two clears, are matched by window and bucket
  // (interface specification, section 3.4). A waiting clear never names the
  // row of its window's current arm, so a live request never finds its own
  // window and row waiting, and known never stops an enqueue. A clear that
  // an armed window asks for takes a free place, and a waiting clear leaves
  // only when it is written or its window arms again for its row.
  if (REQUESTS) begin : g_requests
    logic [WINDOWS-1:0]                  has_armed;
    logic [WINDOWS-1:0][BUCKET_BITS-1:0] last_bucket;
    logic                                asked_valid;
    logic [LOCAL_BITS-1:0]               asked_window;
    logic [BUCKET_BITS-1:0]              asked_bucket;
    logic                                needed;

    // Last arm of each window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_armed <= '0;
      end else if (arm_valid) begin
        has_armed[arm_window] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (arm_valid) begin
        last_bucket[arm_window] <= arm_bucket;
      end
    end

    // An armed context write stores the bucket that goes to the wheel with
    // its arm, and every other context write keeps the bucket it read. So
    // once a window has armed after the reset, its disarm names the bucket
    // of its last arm.
    always_comb begin
      if (disarm_valid && has_armed[disarm_window]) begin
        assume (disarm_bucket == last_bucket[disarm_window]);
      end
    end

    // Clear asked for
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        asked_valid <= 1'b0;
      end else begin
        asked_valid <= disarm_valid;
      end
    end

    always_ff @(posedge clk) begin
      asked_window <= disarm_window;
      asked_bucket <= disarm_bucket;
    end

    assign needed = asked_valid & u_timer_wheel.armed[asked_window] &
                    ~(arm_valid & (arm_window == asked_window) & (arm_bucket == asked_bucket));

    // Invariants of the request stage
    always_comb begin
      assert ((u_timer_wheel.armed & ~has_armed) == '0);
      assert (u_timer_wheel.request_valid == asked_valid);
      if (asked_valid) begin
        assert (u_timer_wheel.request_window == asked_window);
        assert (u_timer_wheel.request_bucket == asked_bucket);
      end
      if (asked_valid && u_timer_wheel.armed[asked_window]) begin
        assert (asked_bucket == last_bucket[asked_window]);
      end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic [1:0]                  slot_valid;
      logic [1:0][5:0]             slot_window;
      logic [1:0][BUCKET_BITS-1:0] slot_bucket;
      logic                        write;
      logic [BUCKET_BITS-1:0]      write_row;
      logic [63:0]                 write_data;
      logic [63:0]                 write_mask;
      logic                        taken_due;
      logic [5:0]                  taken_window;
      logic [BUCKET_BITS-1:0]      taken_bucket;
      logic [1:0]                  kept_due;
      logic [1:0][5:0]             kept_window;
      logic [1:0][BUCKET_BITS-1:0] kept_bucket;

      assign slot_valid  = u_timer_wheel.g_bank[bank].slot_valid;
      assign slot_window = u_timer_wheel.g_bank[bank].slot_window;
      assign slot_bucket = u_timer_wheel.g_bank[bank].slot_bucket;
      assign write       = u_timer_wheel.g_bank[bank].u_sram.write;
      assign write_row   = u_timer_wheel.g_bank[bank].u_sram.write_addr;
      assign write_data  = u_timer_wheel.g_bank[bank].u_sram.write_data;
      assign write_mask  = u_timer_wheel.g_bank[bank].u_sram.write_mask;

      // Clears due in a place one cycle later
      always_ff @(posedge clk) begin
        taken_due    <= rst_n & needed & (asked_window[6] == 1'(bank)) & ~(&slot_valid);
        taken_window <= asked_window[5:0];
        taken_bucket <= asked_bucket;
        for (int place = 0; place < 2; place++) begin
          kept_due[place]    <= rst_n & slot_valid[place] &
                                ~(write & (write_row == slot_bucket[place]) & (write_data == '0) &
                                  (write_mask == 64'(1) << slot_window[place])) &
                                ~(arm_valid & (arm_window == {1'(bank), slot_window[place]}) &
                                  (arm_bucket == slot_bucket[place]));
          kept_window[place] <= slot_window[place];
          kept_bucket[place] <= slot_bucket[place];
        end
      end

      // Waiting clears and the places they take
      always_comb begin
        for (int place = 0; place < 2; place++) begin
          if (slot_valid[place]) begin
            assert (!(u_timer_wheel.armed[{1'(bank), slot_window[place]}] &&
                      last_bucket[{1'(bank), slot_window[place]}] == slot_bucket[place]));
          end
        end
        assert (!(&slot_valid && slot_window[0] == slot_window[1] && slot_bucket[0] == slot_bucket[1]));
        if (u_timer_wheel.request_live && u_timer_wheel.request_window[6] == 1'(bank)) begin
          assert (!u_timer_wheel.g_bank[bank].known);
        end
        if (taken_due) begin
          assert ((slot_valid[0] && slot_window[0] == taken_window && slot_bucket[0] == taken_bucket) ||
                  (slot_valid[1] && slot_window[1] == taken_window && slot_bucket[1] == taken_bucket));
        end
        for (int place = 0; place < 2; place++) begin
          if (kept_due[place]) begin
            assert ((slot_valid[0] && slot_window[0] == kept_window[place] && slot_bucket[0] == kept_bucket[place]) ||
                    (slot_valid[1] && slot_window[1] == kept_window[place] && slot_bucket[1] == kept_bucket[place]));
          end
        end
      end
    end
  end

endmodule
