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
  logic [WINDOWS-1:0]             drop;

  assign advance = (state == IDLE) & (ticks != '0);

  // ---------------------------------------------------------------------------
  // Entries of unarmed windows
  // ---------------------------------------------------------------------------

  // A window keeps its entry in the row of its bucket until that row drains.
  // When a context write leaves the window unarmed, the entry is cleared
  // with a masked write, so that the row no longer hands it out as an
  // expiry. The request is registered, and only a window that armed since
  // its last clear asks for one (entered). Each bank keeps up to SLOTS
  // requests. An arm's write takes a request for its own row as well, and a
  // cycle without an arm, a row clear or a row read writes the oldest. A
  // request that finds both places taken is dropped, and its entry costs one
  // update cycle when the row comes due. An arm of a window cancels the
  // window's waiting request, so that a clear never follows a newer arm.
  logic                   request_valid;
  logic [LOCAL_BITS-1:0]  request_window;
  logic [BUCKET_BITS-1:0] request_bucket;
  logic [WINDOWS-1:0]     entered;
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

  assign request_live = request_valid & entered[request_window] &
                        ~(arm_valid & (arm_window == request_window));

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                   write;
    logic [BUCKET_BITS-1:0] write_row;
    logic [ROW_BITS-1:0]    write_data;
    logic [ROW_BITS-1:0]    write_mask;

    logic [SLOTS-1:0]                  slot_valid;
    logic [SLOTS-1:0][SLOT_BITS-1:0]   slot_window;
    logic [SLOTS-1:0][BUCKET_BITS-1:0] slot_bucket;
    logic                              oldest;
    logic [SLOTS-1:0]                  match;
    logic [SLOTS-1:0]                  served;
    logic [SLOTS-1:0]                  cancel;
    logic [SLOTS-1:0]                  remain;
    logic                              pick;
    logic                              port_free;
    logic                              with_arm;
    logic                              enqueue;
    logic                              enqueue_slot;
    logic                              known;

    // Arms never wait, so a clear of the same bank takes a later cycle
    assign arm_bank[bank]   = arm_valid & (arm_window[LOCAL_BITS-1] == 1'(bank));
    assign clear_bank[bank] = (state == CLEAR) | (clear_due[bank] & ~arm_bank[bank]);

    // An arm takes a waiting clear of its own row; a free cycle takes the
    // older clear, so that none waits behind newer ones
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign match[slot]  = slot_valid[slot] & (slot_bucket[slot] == arm_bucket) &
                            (slot_window[slot] != arm_window[SLOT_BITS-1:0]);
      assign cancel[slot] = arm_bank[bank] & slot_valid[slot] &
                            (slot_window[slot] == arm_window[SLOT_BITS-1:0]);
      assign served[slot] = unarm_bank[bank] & (pick == 1'(slot));
      assign remain[slot] = slot_valid[slot] & ~served[slot] & ~cancel[slot];
    end

    always_comb begin
      if (arm_bank[bank]) begin
        pick = ~match[0];
      end else if (&slot_valid) begin
        pick = oldest;
      end else begin
        pick = ~slot_valid[0];
      end
    end

    assign port_free        = ~arm_bank[bank] & ~clear_bank[bank] & ~advance;
    assign with_arm         = arm_bank[bank] & (|match);
    assign unarm_bank[bank] = (port_free & (|slot_valid)) | with_arm;
    assign unarm_bit[bank]  = slot_window[pick];

    // A request takes a place that is freed in its own cycle
    assign known        = (slot_valid[0] & (slot_window[0] == request_window[SLOT_BITS-1:0])) |
                          (slot_valid[1] & (slot_window[1] == request_window[SLOT_BITS-1:0]));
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
        write_data = ROW_BITS'(1) << arm_window[LOCAL_BITS-2:0];
        write_mask = with_arm ? (write_data | (ROW_BITS'(1) << unarm_bit[bank])) : write_data;
      end else if (clear_bank[bank]) begin
        write      = 1'b1;
        write_row  = (state == CLEAR) ? clear_row : bucket;
        write_data = '0;
        write_mask = '1;
      end else begin
        write      = unarm_bank[bank];
        write_row  = slot_bucket[pick];
        write_data = '0;
        write_mask = ROW_BITS'(1) << unarm_bit[bank];
      end
    end

    // An entry cleared in the row that is being captured or drained leaves
    // the captured copy too (no entry is cleared in the cycle of the read).
    assign drop[bank*ROW_BITS +: ROW_BITS] =
      (unarm_bank[bank] && (state == CAPTURE || state == DRAIN) && slot_bucket[pick] == bucket) ?
        ROW_BITS'(1) << unarm_bit[bank] : '0;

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

  // A window enters on its arm and leaves when its entry is cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered <= '0;
    end else begin
      for (int window = 0; window < WINDOWS; window++) begin
        if (arm_valid && arm_window == LOCAL_BITS'(window)) begin
          entered[window] <= 1'b1;
        end else if (unarm_bank[window / ROW_BITS] &&
                     unarm_bit[window / ROW_BITS] == SLOT_BITS'(window % ROW_BITS)) begin
          entered[window] <= 1'b0;
        end
      end
    end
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
  logic                  retract;

  assign live_pending = pending & ~drop;
  assign lowest       = live_pending & (~live_pending + 1'b1);

  // An expiry waiting for the window update is withdrawn when its entry is
  // cleared, and the next one takes its place
  assign retract = expiry_valid & ~take & drop[expiry_window];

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
      pending      <= {row_data[1], row_data[0]} & ~drop;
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
