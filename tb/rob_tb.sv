// -----------------------------------------------------------------------------
// rob_tb.sv
// Self-checking top-level testbench of the reorder engine
// -----------------------------------------------------------------------------

module rob_tb;

  import rob_tests_pkg::*;

  rob_bench_if bus ();
  rob_bench    bench;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  rob_top dut (
    .core_clk     (bus.core_clk),
    .axil_clk     (bus.axil_clk),
    .core_rst_n   (bus.core_rst_n),
    .axil_rst_n   (bus.axil_rst_n),
    .in_tvalid    (bus.in_tvalid),
    .in_tready    (bus.in_tready),
    .in_tdata     (bus.in_tdata),
    .in_tuser     (bus.in_tuser),
    .rel_valid    (bus.rel_valid),
    .rel_ready    (bus.rel_ready),
    .rel_data     (bus.rel_data),
    .axil_awvalid (bus.axil_awvalid),
    .axil_awready (bus.axil_awready),
    .axil_awaddr  (bus.axil_awaddr),
    .axil_wvalid  (bus.axil_wvalid),
    .axil_wready  (bus.axil_wready),
    .axil_wdata   (bus.axil_wdata),
    .axil_wstrb   (bus.axil_wstrb),
    .axil_bvalid  (bus.axil_bvalid),
    .axil_bready  (bus.axil_bready),
    .axil_bresp   (bus.axil_bresp),
    .axil_arvalid (bus.axil_arvalid),
    .axil_arready (bus.axil_arready),
    .axil_araddr  (bus.axil_araddr),
    .axil_rvalid  (bus.axil_rvalid),
    .axil_rready  (bus.axil_rready),
    .axil_rdata   (bus.axil_rdata),
    .axil_rresp   (bus.axil_rresp),
    .scan_en      (bus.scan_en),
    .scan_in      (bus.scan_in),
    .scan_out     (bus.scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks change in one statement group, so their rising edges share a
  // time step and every axil_clk edge is also a core_clk edge. The delays are
  // time literals, so any time unit with 1 ps precision gives the period.
  initial begin
    real     period_ns;
    realtime high_time;
    realtime low_time;

    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 500.0) / 1000.0 * 1ns;
    low_time  = period_ns * 1ns - high_time;

    bus.core_clk   = 1'b0;
    bus.axil_clk   = 1'b0;
    bus.cycle      = 0;
    bus.axil_cycle = 0;
    forever begin
      #(low_time);
      bus.cycle++;
      if (bus.cycle % 2 == 1)
        bus.axil_cycle++;
      bus.core_clk = 1'b1;
      bus.axil_clk = (bus.cycle % 2 == 1);
      #(high_time);
      bus.core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers, monitors and the test
  // ---------------------------------------------------------------------------

  always @(posedge bus.core_clk)
    if (bench != null)
      bench.core_step();

  always @(posedge bus.axil_clk)
    if (bench != null)
      bench.axil_step();

  initial begin
    bench = new(bus);
    bench.run();
  end

  // ---------------------------------------------------------------------------
  // Engine inputs
  // ---------------------------------------------------------------------------

  // Only this process writes the engine's inputs, with nonblocking
  // assignments right after the bench's request, so they change in the
  // time step of the clock edge that the bench acted on.
  initial begin
    wait (bench != null);
    forever begin
      bus.core_rst_n   <= bench.inputs.core_rst_n;
      bus.axil_rst_n   <= bench.inputs.axil_rst_n;
      bus.in_tvalid    <= bench.inputs.in_tvalid;
      bus.in_tdata     <= bench.inputs.in_tdata;
      bus.in_tuser     <= bench.inputs.in_tuser;
      bus.rel_ready    <= bench.inputs.rel_ready;
      bus.axil_awvalid <= bench.inputs.axil_awvalid;
      bus.axil_awaddr  <= bench.inputs.axil_awaddr;
      bus.axil_wvalid  <= bench.inputs.axil_wvalid;
      bus.axil_wdata   <= bench.inputs.axil_wdata;
      bus.axil_wstrb   <= bench.inputs.axil_wstrb;
      bus.axil_bready  <= bench.inputs.axil_bready;
      bus.axil_arvalid <= bench.inputs.axil_arvalid;
      bus.axil_araddr  <= bench.inputs.axil_araddr;
      bus.axil_rready  <= bench.inputs.axil_rready;
      bus.scan_en      <= bench.inputs.scan_en;
      bus.scan_in      <= bench.inputs.scan_in;
      @(bench.inputs_changed);
    end
  end

endmodule
