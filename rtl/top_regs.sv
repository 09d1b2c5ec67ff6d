// -----------------------------------------------------------------------------
// top_regs.sv
// Top registers and event counters
// -----------------------------------------------------------------------------

module top_regs
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic        in_packet,
  input  logic        bypass_beat,
  input  logic        release_beat,

  output logic [15:0] tick_period
);

  logic [31:0] in_packets;
  logic [31:0] bypass_packets;
  logic [31:0] release_beats;
  logic [31:0] scratch;

  // ---------------------------------------------------------------------------
  // Writes, counters
  // ---------------------------------------------------------------------------

  // A write to a counter wins over an event in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_period    <= TICK_RESET;
      in_packets     <= '0;
      bypass_packets <= '0;
      release_beats  <= '0;
      scratch        <= '0;
    end else begin
      if (write && addr == TOP_TICK_PERIOD) begin
        tick_period <= wdata[15:0];
      end

      if (write && addr == TOP_IN_PACKETS) begin
        in_packets <= wdata;
      end else if (in_packet) begin
        in_packets <= in_packets + 1'b1;
      end

      if (write && addr == TOP_BYPASS) begin
        bypass_packets <= wdata;
      end else if (bypass_beat) begin
        bypass_packets <= bypass_packets + 1'b1;
      end

      if (write && addr == TOP_REL_BEATS) begin
        release_beats <= wdata;
      end else if (release_beat) begin
        release_beats <= release_beats + 1'b1;
      end

      if (write && addr == TOP_SCRATCH) begin
        scratch <= wdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------

  always_comb begin
    case (addr)
      TOP_ID:          rdata = ROB_ID;
      TOP_TICK_PERIOD: rdata = {16'd0, tick_period};
      TOP_IN_PACKETS:  rdata = in_packets;
      TOP_BYPASS:      rdata = bypass_packets;
      TOP_REL_BEATS:   rdata = release_beats;
      TOP_SCRATCH:     rdata = scratch;
      default:         rdata = '0;
    endcase
  end

endmodule
