// -----------------------------------------------------------------------------
// slice_regs.sv
// Slice status, timeout and event counters
// -----------------------------------------------------------------------------

module slice_regs
  import rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Access from the port registers
  input  logic                   access,
  input  logic                   write,
  input  logic [5:0]             addr,
  input  logic [31:0]            wdata,
  output logic                   rvalid,
  output logic [31:0]            rdata,

  // Status and timeout
  input  logic                   ready,
  output logic [BUCKET_BITS-1:0] timeout_span,

  // Counter increments
  input  logic                   count_packet,
  input  logic                   count_held,
  input  logic [2:0]             count_released,
  input  logic                   count_flush,
  input  logic                   count_expiry,
  input  logic                   count_duplicate,
  input  logic                   count_late
);

  localparam int COUNTERS = 7;

  // ---------------------------------------------------------------------------
  // Counters, word addresses 2 to 8
  // ---------------------------------------------------------------------------

  logic [31:0] counter [COUNTERS];
  logic [31:0] step    [COUNTERS];

  assign step[0] = 32'(count_packet);
  assign step[1] = 32'(count_held);
  assign step[2] = 32'(count_released);
  assign step[3] = 32'(count_flush);
  assign step[4] = 32'(count_expiry);
  assign step[5] = 32'(count_duplicate);
  assign step[6] = 32'(count_late);

  // A write takes precedence over that cycle's increment
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (access && write && addr == REG_PACKETS + 6'(index)) begin
        counter[index] <= wdata;
      end else begin
        counter[index] <= counter[index] + step[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timeout
  // ---------------------------------------------------------------------------

  logic [BUCKET_BITS-1:0] timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= TIMEOUT_RESET;
    end else if (access && write && addr == REG_TIMEOUT) begin
      timeout <= wdata[BUCKET_BITS-1:0];
    end
  end

  // Arm distance is the effective timeout plus one, with 0 acting as 1 and 63 as 62
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_span <= TIMEOUT_RESET + 1'b1;
    end else if (timeout == '0) begin
      timeout_span <= 6'd2;
    end else if (&timeout) begin
      timeout_span <= 6'd63;
    end else begin
      timeout_span <= timeout + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (addr == REG_STATUS) begin
      read_word = 32'(ready);
    end else if (addr == REG_TIMEOUT) begin
      read_word = 32'(timeout);
    end else if (addr >= REG_PACKETS && addr <= REG_LATE) begin
      read_word = counter[3'(addr - REG_PACKETS)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      rdata  <= '0;
    end else begin
      rvalid <= access & ~write;
      rdata  <= (access && !write) ? read_word : '0;
    end
  end

endmodule
