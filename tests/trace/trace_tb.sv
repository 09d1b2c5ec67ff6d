// -----------------------------------------------------------------------------
// trace_tb.sv
// Random slice stimulus with a per-cycle port trace
// -----------------------------------------------------------------------------

module trace_tb;

  // ---------------------------------------------------------------------------
  // Clock, reset and dut
  // ---------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pkt_valid = 1'b0;
  logic [48:0]  pkt_data = '0;
  logic         pkt_credit;
  logic         rls_valid;
  logic [124:0] rls_data;
  logic         rls_credit = 1'b0;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_rvalid;
  logic [31:0]  reg_rdata;
  logic         wheel_tick = 1'b0;
  logic [3:0]   scan_out;

  // The depth is pinned, so that a change of the default depth does not move
  // the credit pulses after reset.
  rob_slice #(
    .INGRESS_DEPTH (16)
  ) dut (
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

  always #5 core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Stimulus state
  // ---------------------------------------------------------------------------

  int unsigned seed;
  int unsigned cycles;
  int          credits;
  int          owed_release;
  int unsigned base_seq [8];
  int unsigned cycle;

  // Few windows and short jumps, so that bypasses, runs, flushes and late
  // packets all occur often.
  function automatic logic [48:0] random_packet();
    logic [6:0]  window;
    logic [15:0] seq;
    logic [1:0]  frag;
    int unsigned pick;
    int unsigned slot;
    slot   = $urandom_range(0, 7);
    window = 7'(slot * 9);
    pick   = $urandom_range(0, 99);
    if (pick < 75) begin
      seq = 16'(base_seq[slot] + $urandom_range(0, 5));
      if ($urandom_range(0, 2) == 0) begin
        base_seq[slot] = base_seq[slot] + 1;
      end
    end else if (pick < 88) begin
      seq = 16'(base_seq[slot] + $urandom_range(6, 18));
    end else if (pick < 94) begin
      seq = 16'(base_seq[slot] - $urandom_range(1, 70));
    end else begin
      seq = 16'($urandom_range(0, 65535));
      base_seq[slot] = seq;
    end
    frag = 2'($urandom_range(0, 3));
    if ($urandom_range(0, 1) == 0) begin
      frag = 2'b00;
    end
    return {frag, 24'($urandom), seq, window};
  endfunction

  // ---------------------------------------------------------------------------
  // Drive and trace
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    void'($urandom(seed));
    for (int slot = 0; slot < 8; slot++) begin
      base_seq[slot] = $urandom_range(0, 65535);
    end
    credits      = 0;
    owed_release = 0;
    repeat (4) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      $display("%0d %b %h %b %h %b %b %h %b", cycle, pkt_credit, rls_data, rls_valid, reg_rdata, reg_rvalid,
               scan_out != 4'b0, {pkt_valid, pkt_data}, rls_credit);
      if (pkt_credit) begin
        credits++;
      end
      if (rls_valid) begin
        owed_release++;
      end
      #1;
      pkt_valid  = 1'b0;
      reg_valid  = 1'b0;
      rls_credit = 1'b0;
      wheel_tick = (cycle % 37) == 0;
      // Quiet spells let held windows time out
      if (credits > 0 && (cycle % 2500) < 2000 && $urandom_range(0, 9) < 8) begin
        pkt_valid = 1'b1;
        pkt_data  = random_packet();
        credits--;
      end
      // Release credits come back in bursts, so the sequencer stalls at times
      if (owed_release > 0 && ((cycle / 64) % 4) != 3 && $urandom_range(0, 3) != 0) begin
        rls_credit = 1'b1;
        owed_release--;
      end
      if (cycle == 200) begin
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr  = 6'd1;
        reg_wdata = 32'd2;
      end else if ($urandom_range(0, 63) == 0) begin
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = 6'($urandom_range(0, 10));
      end
    end
    $finish;
  end

endmodule
