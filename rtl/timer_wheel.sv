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

  assign advance = (state == IDLE) & (ticks != '0);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                   write;
    logic [BUCKET_BITS-1:0] write_row;
    logic [ROW_BITS-1:0]    write_data;
    logic [ROW_BITS-1:0]    write_mask;

    // Arms never wait, so a clear of the same bank takes a later cycle
    assign arm_bank[bank]   = arm_valid & (arm_window[LOCAL_BITS-1] == 1'(bank));
    assign clear_bank[bank] = (state == CLEAR) | (clear_due[bank] & ~arm_bank[bank]);

    always_comb begin
      if (arm_bank[bank]) begin
        write      = 1'b1;
        write_row  = arm_bucket;
        write_data = '1;
        write_mask = ROW_BITS'(1) << arm_window[LOCAL_BITS-2:0];
      end else begin
        write      = clear_bank[bank];
        write_row  = (state == CLEAR) ? clear_row : bucket;
        write_data = '0;
        write_mask = '1;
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

  logic [WINDOWS-1:0]    lowest;
  logic [LOCAL_BITS-1:0] lowest_index;

  assign lowest = pending & (~pending + 1'b1);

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
    end else if (!expiry_valid || take) begin
      pending      <= pending & ~lowest;
      expiry_valid <= |pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!expiry_valid || take) begin
      expiry_window <= lowest_index;
    end
  end

endmodule
