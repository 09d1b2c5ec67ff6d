// -----------------------------------------------------------------------------
// top_system_tb.sv
// Unit bench of rob_top: resets, register access, latency
// -----------------------------------------------------------------------------

module top_system_tb;

  import rob_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  logic         core_clk;
  logic         axil_clk;
  logic         core_rst_n;
  logic         axil_rst_n;
  logic         in_tvalid;
  logic         in_tready;
  logic [511:0] in_tdata;
  logic [49:0]  in_tuser;
  logic         rel_valid;
  logic         rel_ready;
  logic [127:0] rel_data;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rob_top dut (.*);

  // Both clocks rise in the same statement, so every axil_clk edge is a
  // core_clk edge as in the design.
  initial begin
    core_clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #556 core_clk = 1'b1; axil_clk = 1'b1;
      #556 core_clk = 1'b0;
      #556 core_clk = 1'b1;
      #556 core_clk = 1'b0; axil_clk = 1'b0;
    end
  end

  int errors;

  task automatic fail(string text);
    $display("BENCH FAIL %s", text);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  int last_latency;

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp);
    @(negedge axil_clk);
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_awaddr  = addr;
    axil_wdata   = data;
    axil_wstrb   = $urandom;
    while (!(axil_awready && axil_wready)) @(negedge axil_clk);
    @(negedge axil_clk);
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b1;
    last_latency = 1;
    while (!axil_bvalid) begin
      @(negedge axil_clk);
      last_latency++;
    end
    resp = axil_bresp;
    @(negedge axil_clk);
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge axil_clk);
    axil_arvalid = 1'b1;
    axil_araddr  = addr;
    while (!axil_arready) @(negedge axil_clk);
    @(negedge axil_clk);
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    last_latency = 1;
    while (!axil_rvalid) begin
      @(negedge axil_clk);
      last_latency++;
    end
    data = axil_rdata;
    resp = axil_rresp;
    @(negedge axil_clk);
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    logic [1:0]  resp;
    axil_read(addr, data, resp);
    if (data !== value || resp !== 2'b00) begin
      fail($sformatf("%s read %h resp %0d, expected %h", name, data, resp, value));
    end
  endtask

  task automatic write_okay(logic [11:0] addr, logic [31:0] value);
    logic [1:0] resp;
    axil_write(addr, value, resp);
    if (resp !== 2'b00) fail($sformatf("write %h resp %0d", addr, resp));
  endtask

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------

  function automatic logic [511:0] gtpu_header(int seq, bit good);
    logic [7:0] b [64];
    logic [511:0] data;
    for (int i = 0; i < 64; i++) b[i] = 8'($urandom);
    b[0]  = 8'h32;
    b[1]  = good ? 8'hFF : 8'h01;
    b[2]  = 8'd0;
    b[3]  = 8'd92;
    b[8]  = 8'(seq >> 8);
    b[9]  = 8'(seq);
    b[12] = 8'h45;
    b[18] = 8'h40;
    b[19] = 8'h00;
    for (int i = 0; i < 64; i++) data[8*i +: 8] = b[i];
    return data;
  endfunction

  task automatic send(int window, int seq, int handle, bit good);
    @(negedge core_clk);
    in_tvalid = 1'b1;
    in_tdata  = gtpu_header(seq, good);
    in_tuser  = {10'(window), 16'd100, 24'(handle)};
    while (!in_tready) @(negedge core_clk);
    @(posedge core_clk);
    #1;
    in_tvalid = 1'b0;
  endtask

  task automatic wait_release(output int cycles, output logic [127:0] beat);
    cycles = 1;
    while (!(rel_valid && rel_ready)) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 200) break;
    end
    beat = rel_data;
  endtask

  int released_beats;
  int released_handles;
  bit read_accepted;

  always @(posedge axil_clk) read_accepted <= axil_arvalid && axil_arready;

  always @(posedge core_clk) begin
    if (rel_valid && rel_ready) begin
      released_beats   <= released_beats + 1;
      released_handles <= released_handles + int'(rel_data[11:10]) + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets change at a falling edge of axil_clk and last exactly the
  // specified minimum of four axil_clk cycles.
  task automatic pulse_reset(bit core, bit axil);
    @(negedge axil_clk);
    if (core) core_rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    repeat (4) @(negedge axil_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  task automatic check_ready_rise();
    int cycles;
    cycles = 0;
    @(posedge axil_clk);
    while (!in_tready) begin
      @(posedge core_clk);
      cycles++;
      #1;
    end
    $display("in_tready rose %0d core cycles after the first edge with core_rst_n high", cycles);
    if (cycles > 8) fail("in_tready late after reset");
  endtask

  task automatic wait_credits();
    logic [31:0] data;
    logic [1:0]  resp;
    for (int s = 0; s < SLICES; s++) begin
      data = 0;
      for (int tries = 0; tries < 100 && !data[0]; tries++) begin
        axil_read(12'(32'h800 + 32'h100 * s), data, resp);
      end
      if (!data[0]) fail($sformatf("slice %0d never reported ready", s));
    end
    repeat (10) @(negedge core_clk);
  endtask

  // A core reset during traffic: in_tready and rel_valid low while the core is
  // in reset, and an access cut by the reset ends with SLVERR.
  task automatic core_reset_in_traffic();
    bit seen_low;

    fork
      begin
        for (int n = 0; n < 60; n++) send(8 * n + 3, 1000 + n, n, 1'b1);
      end
      begin
        // A slice read accepted one cycle before the core reset arrives
        repeat (16) @(negedge core_clk);
        @(negedge axil_clk);
        axil_arvalid = 1'b1;
        axil_araddr  = 12'h804;
        while (!axil_arready) @(negedge axil_clk);
        @(negedge axil_clk);
        axil_arvalid = 1'b0;
        axil_rready  = 1'b1;
        core_rst_n   = 1'b0;
        repeat (4) @(negedge axil_clk);
        core_rst_n = 1'b1;
      end
      begin
        while (!(axil_rvalid && axil_rready)) @(negedge axil_clk);
        if (axil_rresp !== 2'b10 || axil_rdata !== 32'd0) begin
          fail($sformatf("read cut by core reset gave resp %0d data %h", axil_rresp, axil_rdata));
        end
        @(negedge axil_clk);
        axil_rready = 1'b0;
      end
      begin
        seen_low = 0;
        repeat (80) begin
          @(posedge core_clk);
          #1;
          if (!dut.core_reset_n) begin
            seen_low = 1;
            if (in_tready || rel_valid) fail("port active while the core is in reset");
          end
          if (!dut.core_reset_axil_n && (axil_arready || axil_awready)) begin
            fail("register bus ready during core reset");
          end
        end
        if (!seen_low) fail("core reset not seen");
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0]  data;
    logic [1:0]   resp;
    logic [127:0] beat;
    int           cycles;
    int           accept_cycle;
    int           start;

    errors         = 0;
    released_beats   = 0;
    released_handles = 0;
    core_rst_n     = 1'b0;
    axil_rst_n     = 1'b0;
    in_tvalid      = 1'b0;
    in_tdata       = '0;
    in_tuser       = '0;
    rel_ready      = 1'b1;
    axil_awvalid   = 1'b0;
    axil_wvalid    = 1'b0;
    axil_awaddr    = '0;
    axil_wdata     = '0;
    axil_wstrb     = '0;
    axil_bready    = 1'b0;
    axil_arvalid   = 1'b0;
    axil_araddr    = '0;
    axil_rready    = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Both resets at the minimum length, then an access in the first cycle
    repeat (6) @(negedge axil_clk);
    axil_arvalid = 1'b1;
    axil_araddr  = 12'h000;
    core_rst_n   = 1'b1;
    axil_rst_n   = 1'b1;
    fork
      check_ready_rise();
      begin
        accept_cycle = 0;
        @(posedge axil_clk);
        #1;
        while (!read_accepted) begin
          @(posedge axil_clk);
          accept_cycle++;
          #1;
        end
        $display("first read accepted in axil cycle %0d after the reset", accept_cycle);
        if (accept_cycle > 2) fail("first access late");
        @(negedge axil_clk);
        axil_arvalid = 1'b0;
        axil_rready  = 1'b1;
        while (!axil_rvalid) @(negedge axil_clk);
        if (axil_rdata !== ROB_ID) fail("first read");
        @(negedge axil_clk);
        axil_rready = 1'b0;
      end
    join

    // Top registers
    expect_read(12'h000, ROB_ID, "ID");
    $display("top register read: response %0d axil cycles after the address", last_latency);
    expect_read(12'h004, 32'h0000_03FF, "TICK_PERIOD reset");
    expect_read(12'h014, 32'h0, "SCRATCH reset");
    write_okay(12'h014, 32'hA5A5_0F0F);
    $display("top register write: response %0d axil cycles after the address", last_latency);
    expect_read(12'h014, 32'hA5A5_0F0F, "SCRATCH");
    write_okay(12'h004, 32'hFFFF_0031);
    expect_read(12'h004, 32'h0000_0031, "TICK_PERIOD");
    write_okay(12'h000, 32'h1234_5678);
    expect_read(12'h000, ROB_ID, "ID after write");
    expect_read(12'h018, 32'h0, "unmapped 0x018");
    expect_read(12'h0FC, 32'h0, "unmapped 0x0FC");
    write_okay(12'h400, 32'hFFFF_FFFF);
    expect_read(12'h400, 32'h0, "unmapped 0x400");
    expect_read(12'h016, 32'hA5A5_0F0F, "SCRATCH unaligned");

    // Slice registers
    wait_credits();
    for (int s = 0; s < SLICES; s++) begin
      write_okay(12'(32'h804 + 32'h100 * s), 32'(s + 2));
    end
    $display("slice register write: response %0d axil cycles after the address", last_latency);
    for (int s = 0; s < SLICES; s++) begin
      expect_read(12'(32'h804 + 32'h100 * s), 32'(s + 2), $sformatf("slice %0d TIMEOUT", s));
    end
    $display("slice register read: response %0d axil cycles after the address", last_latency);
    if (last_latency > 16) fail("slice access over 16 cycles");

    // In-sequence latency into every slice, and a bypass beat
    for (int s = 0; s < SLICES; s++) begin
      fork
        send(8 * (40 + s) + s, 500 + s, 32'h1000 + s, 1'b1);
        begin
          @(negedge core_clk);
          while (!(in_tvalid && in_tready)) @(negedge core_clk);
          @(negedge core_clk);
          wait_release(cycles, beat);
        end
      join
      $display("slice %0d in-order latency %0d cycles", s, cycles);
      if (cycles > 20) fail("latency over 20 cycles");
      if (cycles != 17) fail($sformatf("latency %0d, planned 17", cycles));
      if (beat[9:0] != 10'(8 * (40 + s) + s) || beat[11:10] != 2'd0 ||
          beat[14:12] != KIND_IN_SEQUENCE || beat[31:16] != 16'(500 + s) ||
          beat[55:32] != 24'(32'h1000 + s)) begin
        fail($sformatf("slice %0d beat %h", s, beat));
      end
    end

    fork
      send(777, 42, 32'h00BEEF, 1'b0);
      begin
        @(negedge core_clk);
        while (!(in_tvalid && in_tready)) @(negedge core_clk);
        @(negedge core_clk);
        wait_release(cycles, beat);
      end
    join
    $display("bypass latency %0d cycles", cycles);
    if (beat !== {72'd0, 24'h00BEEF, 16'd0, 1'b0, KIND_BYPASS, 2'd0, 10'd777}) begin
      fail($sformatf("bypass beat %h", beat));
    end
    repeat (4) @(negedge core_clk);
    expect_read(12'h008, 32'd9, "IN_PACKETS");
    expect_read(12'h00C, 32'd1, "BYPASS_PACKETS");
    expect_read(12'h010, 32'd9, "REL_BEATS");
    write_okay(12'h008, 32'd100);
    expect_read(12'h008, 32'd100, "IN_PACKETS written");

    // One window of the far slice at one packet per cycle
    start = released_beats;
    fork
      for (int n = 0; n < 1500; n++) send(7, 2000 + n, n, 1'b1);
      begin
        repeat (300) @(negedge core_clk);
        start = released_beats;
        repeat (1000) @(negedge core_clk);
        $display("sustained %0d beats in 1000 cycles", released_beats - start);
        if (released_beats - start < 999) fail("one-window stream below one per cycle");
      end
    join
    repeat (40) @(negedge core_clk);

    // Release stalls: no handle lost
    start = released_handles;
    fork
      for (int n = 0; n < 300; n++) send(8 * (n % 64) + (n % 8), 100 + n / 64, n, n % 5 != 0);
      repeat (1500) begin
        @(negedge core_clk);
        rel_ready = $urandom_range(0, 3) != 0;
      end
    join
    rel_ready = 1'b1;
    repeat (100) @(negedge core_clk);
    if (released_handles - start != 300) begin
      fail($sformatf("%0d of 300 handles released", released_handles - start));
    end

    // Core reset alone in traffic
    write_okay(12'h014, 32'h5555_AAAA);
    core_reset_in_traffic();
    expect_read(12'h014, 32'h0, "SCRATCH after core reset");
    wait_credits();

    // Register bus reset alone during an access and during traffic
    write_okay(12'h014, 32'h600D_600D);
    fork
      for (int n = 0; n < 50; n++) send(8 * n + 5, 3000 + n, n, 1'b1);
      begin
        repeat (10) @(negedge core_clk);
        @(negedge axil_clk);
        axil_arvalid = 1'b1;
        axil_araddr  = 12'h810;
        @(negedge axil_clk);
        pulse_reset(1'b0, 1'b1);
        axil_arvalid = 1'b0;
      end
      begin
        repeat (80) begin
          @(negedge core_clk);
          if (!axil_rst_n) begin
            @(negedge axil_clk);
            if (axil_arready || axil_rvalid || axil_bvalid || axil_awready || axil_rdata != 0) begin
              fail("register bus output high during its reset");
            end
          end
        end
      end
    join
    expect_read(12'h014, 32'h600D_600D, "SCRATCH kept over a bus reset");
    repeat (100) @(negedge core_clk);

    // Both resets together
    pulse_reset(1'b1, 1'b1);
    check_ready_rise();
    expect_read(12'h014, 32'h0, "SCRATCH after both resets");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
