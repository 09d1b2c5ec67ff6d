// -----------------------------------------------------------------------------
// xcheck_slice_tb.sv
// Four-state reset check of the slice control outputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_slice_tb;

  // ---------------------------------------------------------------------------
  // Clock, reset and ports
  // ---------------------------------------------------------------------------

  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          pkt_valid = 1'b0;
  reg  [48:0]  pkt_data = 49'b0;
  reg          rls_credit = 1'b0;
  reg          reg_valid = 1'b0;
  reg          reg_write = 1'b0;
  reg  [5:0]   reg_addr = 6'b0;
  reg  [31:0]  reg_wdata = 32'b0;
  reg          wheel_tick = 1'b0;

  wire         pkt_credit;
  wire         rls_valid;
  wire [124:0] rls_data;
  wire         reg_rvalid;
  wire [31:0]  reg_rdata;
  wire [3:0]   scan_out;

  rob_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data),
    .pkt_credit (pkt_credit),
    .rls_valid  (rls_valid),
    .rls_data   (rls_data),
    .rls_credit (rls_credit),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (reg_rvalid),
    .reg_rdata  (reg_rdata),
    .wheel_tick (wheel_tick),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  always #0.5555 core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Checks in every cycle after reset
  // ---------------------------------------------------------------------------

  integer cycle = 0;
  integer errors = 0;
  integer beats = 0;
  integer timeouts = 0;
  integer credits = 0;
  integer owed = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (^{pkt_credit, rls_valid, reg_rvalid} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("XCHECK unknown control output in cycle %0d: credit %b valid %b rvalid %b", cycle, pkt_credit,
                   rls_valid, reg_rvalid);
        end
      end
      if (rls_valid === 1'b1) begin
        beats = beats + 1;
        if (^rls_data[28:0] === 1'bx || ^rls_data[52:29] === 1'bx) begin
          errors = errors + 1;
          $display("XCHECK unknown release header or first handle in cycle %0d", cycle);
        end
        if (rls_data[11:9] == 3'd1) begin
          timeouts = timeouts + 1;
        end
      end
      if (reg_rvalid === 1'b1 && ^reg_rdata === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK unknown read data in cycle %0d", cycle);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus: gaps in several windows, so that every wheel row is visited
  // ---------------------------------------------------------------------------

  initial begin
    repeat (6) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
      @(posedge core_clk);
      if (pkt_credit === 1'b1) begin
        credits = credits + 1;
      end
      if (rls_valid === 1'b1) begin
        owed = owed + 1;
      end
      #0.1;
      pkt_valid  = 1'b0;
      reg_valid  = 1'b0;
      rls_credit = 1'b0;
      wheel_tick = (cycle % 5) == 0;
      if (cycle == 2) begin
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr  = 6'd1;
        reg_wdata = 32'd1;
      end else if (cycle % 97 == 0) begin
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = cycle % 10;
      end
      if (credits > 0 && cycle < 2000 && (cycle % 3) == 0) begin
        pkt_valid = 1'b1;
        // Sixteen windows, every other number, so each one holds behind a gap
        pkt_data  = {2'b00, 24'(cycle), 16'((cycle / 48) * 2), 7'((cycle / 3) % 16)};
        credits   = credits - 1;
      end
      if (owed > 0) begin
        rls_credit = 1'b1;
        owed = owed - 1;
      end
    end
    if (beats == 0 || timeouts == 0) begin
      $display("XCHECK FAIL: %0d beats and %0d timeouts, the run did not reach the wheel", beats, timeouts);
    end else if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown values", errors);
    end else begin
      $display("XCHECK PASS: %0d cycles, %0d beats, %0d timeouts, no unknown control output", cycle, beats, timeouts);
    end
    $finish;
  end

endmodule
