// -----------------------------------------------------------------------------
// timer_wheel.sv
// 64-bucket timeout wheel with row drain
// -----------------------------------------------------------------------------

module timer_wheel
  import rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Tick and arm
  input  logic                   tick,
  input  logic                   arm_valid,
  input  logic [LOCAL_BITS-1:0]  arm_window,
  input  logic [BUCKET_BITS-1:0] arm_bucket,

  // Disarm: a context write that leaves its window unarmed, with the bucket
  // that the context names
  input  logic                   disarm_valid,
  input  logic [LOCAL_BITS-1:0]  disarm_window,
  input  logic [BUCKET_BITS-1:0] disarm_bucket,

  // Expiry
  output logic                   expiry_valid,
  output logic [LOCAL_BITS-1:0]  expiry_window,
  input  logic                   take,
  output logic                   retract,
  output logic [BUCKET_BITS-1:0] bucket,
  output logic                   cleared
);

  localparam int BANKS      = 2;
  localparam int ROW_BITS   = WINDOWS / BANKS;
  localparam int TICK_BITS  = 4;
  localparam int SLOTS      = 2;
  localparam int SLOT_BITS  = LOCAL_BITS - 1;

  typedef enum logic [1:0] {
    CLEAR,
    IDLE,
    CAPTURE,
    DRAIN
  } state_t;

  state_t                 state;
  logic [BUCKET_BITS-1:0] clear_row;
  logic [TICK_BITS-1:0]   ticks;
  logic [WINDOWS-1:0]     pending;
  logic [BANKS-1:0]       clear_due;
  logic                   advance;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // Bank is window bit 6, row is the bucket, bit is window bits 5:0
  logic [BANKS-1:0][ROW_BITS-1:0] row_data;
  logic [BANKS-1:0]               arm_bank;
  logic [BANKS-1:0]               clear_bank;
  logic [BANKS-1:0]               unarm_bank;
  logic [BANKS-1:0][SLOT_BITS-1:0] unarm_bit;

  assign advance = (state == IDLE) & (ticks != '0);

  // ---------------------------------------------------------------------------
  // Entries of unarmed windows
  // ---------------------------------------------------------------------------

  // A window keeps its entry in the row of its bucket until that row drains.
  // Armed holds one bit for each window from its arm to the first context
  // write that leaves it unarmed, and a row hands out only the entries of
  // armed windows, so that an emptied window costs its row no update cycle.
  // The entry itself is cleared too, so that it cannot reach the window
  // update once the window has armed again for another bucket: each bank
  // keeps up to SLOTS such clears and writes the oldest in a cycle without
  // an arm, a row clear or a row read. A clear that finds both places taken
  // is dropped. An arm of a window for the row of its clear drops or cancels
  // that clear, so that a clear never follows a newer arm of its row; an arm
  // for another row leaves the clear of the old row to be written.
  logic                   request_valid;
  logic [LOCAL_BITS-1:0]  request_window;
  logic [BUCKET_BITS-1:0] request_bucket;
  logic [WINDOWS-1:0]     armed;
  logic                   request_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= disarm_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_window <= disarm_window;
    request_bucket <= disarm_bucket;
  end

  assign request_live = request_valid & armed[request_window] &
                        ~(arm_valid & (arm_window == request_window) &
                          (arm_bucket == request_bucket));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      for (int window = 0; window < WINDOWS; window++) begin
        if (arm_valid && arm_window == LOCAL_BITS'(window)) begin
          armed[window] <= 1'b1;
        end else if (request_valid && request_window == LOCAL_BITS'(window)) begin
          armed[window] <= 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                   write;
    logic [BUCKET_BITS-1:0] write_row;
    logic [ROW_BITS-1:0]    write_data;
    logic [ROW_BITS-1:0]    write_mask;

    logic [SLOTS-1:0]                  slot_valid;
    logic [SLOTS-1:0][SLOT_BITS-1:0]   slot_window;
    logic [SLOTS-1:0][BUCKET_BITS-1:0] slot_bucket;
    logic                              oldest;
    logic [SLOTS-1:0]                  served;
    logic [SLOTS-1:0]                  cancel;
    logic [SLOTS-1:0]                  remain;
    logic                              pick;
    logic                              enqueue;
    logic                              enqueue_slot;
    logic                              known;

    // Arms never wait, so a clear of the same bank takes a later cycle
    assign arm_bank[bank]   = arm_valid & (arm_window[LOCAL_BITS-1] == 1'(bank));
    assign clear_bank[bank] = (state == CLEAR) | (clear_due[bank] & ~arm_bank[bank]);

    // Oldest waiting clear first
    assign pick             = (&slot_valid) ? oldest : ~slot_valid[0];
    assign unarm_bank[bank] = ~arm_bank[bank] & ~clear_bank[bank] & ~advance & (|slot_valid);
    assign unarm_bit[bank]  = slot_window[pick];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign cancel[slot] = arm_bank[bank] & slot_valid[slot] &
                            (slot_window[slot] == arm_window[SLOT_BITS-1:0]) &
                            (slot_bucket[slot] == arm_bucket);
      assign served[slot] = unarm_bank[bank] & (pick == 1'(slot));
      assign remain[slot] = slot_valid[slot] & ~served[slot] & ~cancel[slot];
    end

    // A request takes a place freed in its own cycle; a clear of the same
    // window and row that already waits stands for it
    assign known        = (slot_valid[0] & (slot_window[0] == request_window[SLOT_BITS-1:0]) &
                           (slot_bucket[0] == request_bucket)) |
                          (slot_valid[1] & (slot_window[1] == request_window[SLOT_BITS-1:0]) &
                           (slot_bucket[1] == request_bucket));
    assign enqueue      = request_live & (request_window[LOCAL_BITS-1] == 1'(bank)) & ~known &
                          ~(&remain);
    assign enqueue_slot = remain[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_valid[slot] <= remain[slot] | (enqueue & (enqueue_slot == 1'(slot)));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (enqueue) begin
        oldest                    <= ~enqueue_slot;
        slot_window[enqueue_slot] <= request_window[SLOT_BITS-1:0];
        slot_bucket[enqueue_slot] <= request_bucket;
      end
    end

    always_comb begin
      if (arm_bank[bank]) begin
        write      = 1'b1;
        write_row  = arm_bucket;
        write_data = '1;
        write_mask = ROW_BITS'(1) << arm_window[LOCAL_BITS-2:0];
      end else if (clear_bank[bank]) begin
        write      = 1'b1;
        write_row  = (state == CLEAR) ? clear_row : bucket;
        write_data = '0;
        write_mask = '1;
      end else begin
        write      = unarm_bank[bank];
        write_row  = slot_bucket[pick];
        write_data = '0;
        write_mask = unarm_bank[bank] ? ROW_BITS'(1) << unarm_bit[bank] : '0;
      end
    end

    sram_wheel u_sram (
      .clk        (clk),
      .read       (advance),
      .read_addr  (bucket + 1'b1),
      .read_data  (row_data[bank]),
      .write      (write),
      .write_addr (write_row),
      .write_data (write_data),
      .write_mask (write_mask)
    );
  end

  // ---------------------------------------------------------------------------
  // Row sequence
  // ---------------------------------------------------------------------------

  // An arm always targets at least two buckets ahead, so no arm meets the
  // row being read or cleared, and arms issued before a read reach it first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= CLEAR;
      clear_row <= '0;
      bucket    <= '0;
      clear_due <= '0;
      cleared   <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          clear_row <= clear_row + 1'b1;
          if (&clear_row) begin
            state   <= IDLE;
            cleared <= 1'b1;
          end
        end
        IDLE: begin
          if (advance) begin
            bucket <= bucket + 1'b1;
            state  <= CAPTURE;
          end
        end
        CAPTURE: begin
          clear_due <= '1;
          state     <= DRAIN;
        end
        default: begin
          clear_due <= clear_due & ~clear_bank;
          if (clear_due == '0 && pending == '0 && !expiry_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Ticks
  // ---------------------------------------------------------------------------

  // A tick that comes while a row drains is dropped. Keeping it would move the
  // wheel on early after the drain, and a timer armed during the drain, counted
  // from the lagging bucket, would then expire early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks <= '0;
    end else if (cleared) begin
      if (tick && state == IDLE && !advance && !(&ticks)) begin
        ticks <= ticks + 1'b1;
      end else if (!tick && advance) begin
        ticks <= ticks - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Expiry hand-off
  // ---------------------------------------------------------------------------

  logic [WINDOWS-1:0]    live_pending;
  logic [WINDOWS-1:0]    lowest;
  logic [LOCAL_BITS-1:0] lowest_index;

  assign live_pending = pending & armed;
  assign lowest       = live_pending & (~live_pending + 1'b1);

  // A waiting expiry of a window that is no longer armed is withdrawn, and
  // the next one takes its place; the expiry select restarts its wait count
  assign retract = expiry_valid & ~take & ~armed[expiry_window];

  always_comb begin
    lowest_index = '0;
    for (int index = 0; index < WINDOWS; index++) begin
      lowest_index = lowest_index | (LOCAL_BITS'(index) & {LOCAL_BITS{lowest[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      expiry_valid <= 1'b0;
    end else if (state == CAPTURE) begin
      pending      <= {row_data[1], row_data[0]};
    end else if (!expiry_valid || take || retract) begin
      pending      <= live_pending & ~lowest;
      expiry_valid <= |live_pending;
    end else begin
      pending      <= live_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!expiry_valid || take || retract) begin
      expiry_window <= lowest_index;
    end
  end

endmodule
