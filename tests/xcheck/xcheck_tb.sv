// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Four-state reset check of the control outputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  reg          core_clk = 1'b0;
  reg          axil_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          axil_rst_n = 1'b0;
  reg          in_tvalid = 1'b0;
  reg  [511:0] in_tdata = 512'b0;
  reg  [49:0]  in_tuser = 50'b0;
  reg          rel_ready = 1'b1;
  reg          axil_awvalid = 1'b0;
  reg  [11:0]  axil_awaddr = 12'b0;
  reg          axil_wvalid = 1'b0;
  reg  [31:0]  axil_wdata = 32'b0;
  reg  [3:0]   axil_wstrb = 4'hf;
  reg          axil_bready = 1'b1;
  reg          axil_arvalid = 1'b0;
  reg  [11:0]  axil_araddr = 12'b0;
  reg          axil_rready = 1'b1;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'b0;

  wire         in_tready;
  wire         rel_valid;
  wire [127:0] rel_data;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire [1:0]   axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire [7:0]   scan_out;

  rob_top dut (
    .core_clk     (core_clk),
    .axil_clk     (axil_clk),
    .core_rst_n   (core_rst_n),
    .axil_rst_n   (axil_rst_n),
    .in_tvalid    (in_tvalid),
    .in_tready    (in_tready),
    .in_tdata     (in_tdata),
    .in_tuser     (in_tuser),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_data     (rel_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #0.5555 core_clk = ~core_clk;
  always #1.111 axil_clk = ~axil_clk;

  // ---------------------------------------------------------------------------
  // Control outputs, checked in every core cycle after reset
  // ---------------------------------------------------------------------------

  wire [8:0] control = {in_tready, rel_valid, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid,
                        ^axil_bresp, ^axil_rresp};

  integer cycle;
  integer errors = 0;
  integer beats = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && axil_rst_n && cycle > 8) begin
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("XCHECK unknown control output in cycle %0d: %b", cycle, control);
        end
      end
      if (rel_valid === 1'b1 && ^rel_data[15:0] === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK unknown release header in cycle %0d", cycle);
      end
      if (rel_valid === 1'b1) begin
        beats = beats + 1;
      end
    end
  end

  // In-sequence G-PDU headers for a few windows, one per cycle while ready
  task send_packet(input integer window, input integer seq);
    begin
      in_tdata = 512'b0;
      in_tdata[7:0]   = 8'h32;
      in_tdata[15:8]  = 8'hff;
      in_tdata[23:16] = 8'd0;
      in_tdata[31:24] = 8'd40;
      in_tdata[71:64] = seq[15:8];
      in_tdata[79:72] = seq[7:0];
      in_tdata[103:96] = 8'h45;
      in_tuser = {window[9:0], 16'd48, 24'(window * 1000 + seq)};
      in_tvalid = 1'b1;
    end
  endtask

  initial begin
    cycle = 0;
    repeat (8) @(posedge axil_clk);
    #0.1;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      @(posedge core_clk);
      #0.1;
      in_tvalid = 1'b0;
      if (cycle > 150 && cycle < 400 && in_tready === 1'b1) begin
        send_packet(cycle % 16, cycle / 16);
      end
      if (cycle == 420) begin
        axil_araddr  = 12'h800;
        axil_arvalid = 1'b1;
      end
      if (axil_arvalid && axil_arready === 1'b1 && axil_clk) begin
        axil_arvalid = 1'b0;
      end
    end
    if (beats == 0) begin
      $display("XCHECK FAIL: no release beat seen");
      $finish;
    end
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    end else begin
      $display("XCHECK PASS: %0d cycles, %0d beats, no unknown control output", cycle, beats);
    end
    $finish;
  end

endmodule
