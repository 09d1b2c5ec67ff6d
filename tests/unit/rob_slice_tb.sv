// -----------------------------------------------------------------------------
// rob_slice_tb.sv
// Unit bench of the reorder slice at its ports
// -----------------------------------------------------------------------------

module rob_slice_tb #(
  parameter int DEPTH = 16
);

  import rob_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;
  int   cycle;

  always #1 clk = ~clk;

  logic                pkt_valid;
  logic [PKT_BITS-1:0] pkt_data;
  logic                pkt_credit;
  logic                rls_valid;
  logic [RLS_BITS-1:0] rls_data;
  logic                rls_credit;
  logic                reg_valid;
  logic                reg_write;
  logic [5:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_rvalid;
  logic [31:0]         reg_rdata;
  logic                wheel_tick;
  logic [3:0]          scan_out;

  rob_slice #(
    .INGRESS_DEPTH (DEPTH)
  ) dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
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
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  int errors;

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  typedef struct {
    int seq;
    int kind;
    bit run;
    int run_id;
    int handle;
  } entry_t;

  typedef struct {
    int count;
    int kind;
    bit run;
    int seq;
    int handle [4];
  } beat_t;

  bit     ref_live   [WINDOWS];
  int     ref_base   [WINDOWS];
  bit     ref_held   [WINDOWS][16];
  int     ref_kind   [WINDOWS][16];
  int     ref_handle [WINDOWS][16];
  beat_t  expected   [WINDOWS][$];
  entry_t entries    [$];
  int     run_id;
  int     last_emitted;

  int     ref_packets;
  int     ref_held_count;
  int     ref_released;
  int     ref_flushes;
  int     ref_expiries;
  int     ref_duplicates;
  int     ref_late;

  function automatic bit holds_any(int w);
    for (int r = 0; r < 16; r++) begin
      if (ref_held[w][r]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void emit(int seq, int kind, bit run, int id, int handle);
    entry_t e;
    e.seq        = seq & 16'hFFFF;
    e.kind       = kind;
    e.run        = run;
    e.run_id     = id;
    e.handle     = handle;
    last_emitted = seq;
    entries.push_back(e);
  endfunction

  function automatic void emit_run(int w, int first, int last, int kind);
    for (int s = first; s <= last; s++) begin
      emit(s, kind, 1'b1, run_id, ref_handle[w][s & 15]);
      ref_held[w][s & 15] = 1'b0;
    end
    run_id++;
  endfunction

  function automatic void scan(int w, bit release_all, int base_kind);
    int b;
    bit open;
    int run_first;
    b            = ref_base[w];
    open         = 1'b0;
    run_first    = 0;
    last_emitted = b;
    for (int p = 1; p <= 16; p++) begin
      int s;
      int r;
      int k;
      s = b + p;
      r = s & 15;
      if (!ref_held[w][r]) begin
        if (!release_all) break;
        if (open) begin
          emit_run(w, run_first, s - 1, KIND_INCOMPLETE);
          open = 1'b0;
        end
        continue;
      end
      k = ref_kind[w][r];
      if (k == FRAG_NONE) begin
        if (open) begin
          emit_run(w, run_first, s - 1, KIND_INCOMPLETE);
          open = 1'b0;
        end
        emit(s, base_kind, 1'b0, -1, ref_handle[w][r]);
        ref_held[w][r] = 1'b0;
      end else if (k == FRAG_FIRST) begin
        if (open) begin
          emit_run(w, run_first, s - 1, KIND_INCOMPLETE);
        end
        open      = 1'b1;
        run_first = s;
      end else if (open) begin
        if (k == FRAG_LAST) begin
          emit_run(w, run_first, s, base_kind);
          open = 1'b0;
        end
      end else begin
        emit_run(w, s, s, KIND_INCOMPLETE);
      end
    end
    if (open && release_all) begin
      emit_run(w, run_first, b + 16, KIND_INCOMPLETE);
      open = 1'b0;
    end
    ref_base[w] = (open ? run_first - 1 : last_emitted) & 16'hFFFF;
  endfunction

  function automatic void hold(int w, int s, int frag, int handle);
    ref_held[w][s & 15]   = 1'b1;
    ref_kind[w][s & 15]   = frag;
    ref_handle[w][s & 15] = handle;
  endfunction

  function automatic int first_gap(int w);
    for (int p = 1; p <= 16; p++) begin
      if (!ref_held[w][(ref_base[w] + p) & 15]) return p;
    end
    return 17;
  endfunction

  function automatic void in_window(int w, int s, int frag, int handle, int d);
    bit at_gap;
    at_gap = d == first_gap(w);
    hold(w, s, frag, handle);
    if (at_gap) begin
      scan(w, 1'b0, KIND_IN_SEQUENCE);
    end
    if (ref_held[w][s & 15]) ref_held_count++;
  endfunction

  // Entries to beats: a new beat at each boundary and after four handles
  function automatic void flush_entries(int w);
    beat_t beat;
    for (int i = 0; i < entries.size(); i++) begin
      entry_t e;
      bit     start;
      e = entries[i];
      if (i == 0) begin
        start = 1'b1;
      end else begin
        entry_t p;
        p     = entries[i-1];
        start = (e.seq != ((p.seq + 1) & 16'hFFFF)) || (e.run_id != p.run_id) ||
                (e.run_id < 0 && e.kind != p.kind) || beat.count == 4;
      end
      if (start) begin
        if (i != 0) expected[w].push_back(beat);
        beat.count = 0;
        beat.kind  = e.kind;
        beat.run   = e.run;
        beat.seq   = e.seq;
        for (int j = 0; j < 4; j++) beat.handle[j] = 0;
      end
      beat.handle[beat.count] = e.handle;
      beat.count++;
      ref_released++;
    end
    if (entries.size() != 0) expected[w].push_back(beat);
    entries.delete();
  endfunction

  function automatic void ref_packet(int w, int s, int frag, int handle);
    int d;
    ref_packets++;
    if (!ref_live[w]) begin
      ref_live[w] = 1'b1;
      ref_base[w] = (s - 1) & 16'hFFFF;
      for (int r = 0; r < 16; r++) ref_held[w][r] = 1'b0;
    end
    d = (s - ref_base[w]) & 16'hFFFF;
    if (d == 0 || (d <= 16 && ref_held[w][s & 15])) begin
      emit(s, KIND_DUPLICATE, 1'b0, -1, handle);
      ref_duplicates++;
    end else if (d <= 16) begin
      in_window(w, s, frag, handle, d);
    end else if (d >= 65472) begin
      emit(s, KIND_LATE, 1'b0, -1, handle);
      ref_late++;
    end else begin
      ref_flushes++;
      scan(w, 1'b1, KIND_FLUSH);
      ref_base[w] = (s - 1) & 16'hFFFF;
      in_window(w, s, frag, handle, 1);
    end
    flush_entries(w);
  endfunction

  function automatic void ref_timeout(int w);
    if (ref_live[w] && holds_any(w)) begin
      ref_expiries++;
      scan(w, 1'b1, KIND_TIMEOUT);
      flush_entries(w);
    end
  endfunction

  function automatic void ref_timeout_all();
    for (int w = 0; w < WINDOWS; w++) ref_timeout(w);
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------------

  typedef struct {
    int window;
    int seq;
    int frag;
    int handle;
  } packet_t;

  packet_t to_send [$];
  int      pkt_credits;
  int      next_handle;
  int      sent;
  int      first_credit_cycle;
  int      credit_pulses;
  int      send_percent;
  int      last_send_cycle;

  always @(posedge clk) begin
    if (pkt_credit) begin
      pkt_credits++;
      credit_pulses++;
      if (first_credit_cycle < 0) first_credit_cycle = cycle;
    end
  end

  always @(negedge clk) begin
    pkt_valid <= 1'b0;
    if (rst_n && to_send.size() != 0 && pkt_credits > 0 && $urandom_range(99) < send_percent) begin
      packet_t p;
      p = to_send.pop_front();
      pkt_valid   <= 1'b1;
      pkt_data    <= {2'(p.frag), 24'(p.handle), 16'(p.seq), 7'(p.window)};
      pkt_credits--;
      sent++;
      last_send_cycle = cycle;
      ref_packet(p.window, p.seq & 16'hFFFF, p.frag, p.handle);
    end
  end

  task automatic send(int w, int s, int frag);
    packet_t p;
    p.window = w;
    p.seq    = s & 16'hFFFF;
    p.frag   = frag;
    p.handle = next_handle;
    next_handle++;
    to_send.push_back(p);
  endtask

  // ---------------------------------------------------------------------------
  // Release monitor and credits
  // ---------------------------------------------------------------------------

  int  return_at [$];
  int  credit_delay_max;
  int  credit_hold_until;
  int  beats;
  int  handles_out;
  int  last_release_cycle;
  int  timeout_window;
  int  timeout_window_cycle;
  bit  seen [int];

  always @(posedge clk) begin
    cycle++;
    if (rls_valid) begin
      int    w;
      beat_t got;
      beat_t want;
      w         = int'(rls_data[6:0]);
      got.count = int'(rls_data[8:7]) + 1;
      got.kind  = int'(rls_data[11:9]);
      got.run   = rls_data[12];
      got.seq   = int'(rls_data[28:13]);
      for (int j = 0; j < 4; j++) got.handle[j] = int'(rls_data[29 + 24*j +: 24]);
      beats++;
      handles_out += got.count;
      if (got.kind == KIND_TIMEOUT && timeout_window_cycle < 0 && w == timeout_window) begin
        timeout_window_cycle = cycle;
      end
      last_release_cycle = cycle;
      return_at.push_back(cycle + $urandom_range(1, credit_delay_max));
      if (expected[w].size() == 0) begin
        fail($sformatf("unexpected beat w%0d seq %0d count %0d kind %0d", w, got.seq, got.count, got.kind));
      end else begin
        want = expected[w].pop_front();
        if (got != want) begin
          fail($sformatf("w%0d beat seq %0d count %0d kind %0d run %0d h %0h %0h %0h %0h, expected seq %0d count %0d kind %0d run %0d h %0h %0h %0h %0h",
                         w, got.seq, got.count, got.kind, got.run, got.handle[0], got.handle[1], got.handle[2],
                         got.handle[3], want.seq, want.count, want.kind, want.run, want.handle[0], want.handle[1],
                         want.handle[2], want.handle[3]));
        end
      end
      for (int j = 0; j < got.count; j++) begin
        if (seen.exists(got.handle[j])) fail($sformatf("handle %0h released twice", got.handle[j]));
        seen[got.handle[j]] = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    rls_credit <= 1'b0;
    if (return_at.size() != 0 && return_at[0] <= cycle && cycle >= credit_hold_until) begin
      void'(return_at.pop_front());
      rls_credit <= 1'b1;
    end
  end

  // Load seen inside the slice
  int stall_cycles;
  int queue_peak;

  always @(posedge clk) begin
    if (dut.stall) stall_cycles++;
    if (int'(dut.u_ingress_queue.count) > queue_peak) queue_peak = int'(dut.u_ingress_queue.count);
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic reg_access(bit write, int addr, int wdata, output int rdata);
    @(negedge clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr  <= 6'(addr);
    reg_wdata <= 32'(wdata);
    @(negedge clk);
    reg_valid <= 1'b0;
    if (reg_rvalid) fail("read data one cycle early");
    @(negedge clk);
    if (reg_rvalid != !write) fail($sformatf("read valid %0d two cycles after access", reg_rvalid));
    rdata = int'(reg_rdata);
    @(negedge clk);
    if (reg_rvalid || reg_rdata != '0) fail("read data held past one cycle");
  endtask

  task automatic reg_expect(int addr, int want, string name);
    int value;
    reg_access(1'b0, addr, 0, value);
    if (value != want) fail($sformatf("%s reads %0d, expected %0d", name, value, want));
  endtask

  task automatic reg_write_word(int addr, int value);
    int unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  task automatic wait_idle(int quiet);
    while (to_send.size() != 0 || cycle - last_release_cycle < quiet || cycle - last_send_cycle < quiet) begin
      @(posedge clk);
    end
  endtask

  task automatic drain_by_timeout(int ticks, int spacing);
    int value;
    reg_write_word(REG_TIMEOUT, 1);
    ref_timeout_all();
    for (int i = 0; i < ticks; i++) begin
      @(negedge clk);
      wheel_tick <= 1'b1;
      @(negedge clk);
      wheel_tick <= 1'b0;
      repeat (spacing) @(negedge clk);
    end
    wait_idle(300);
    reg_write_word(REG_TIMEOUT, 62);
  endtask

  task automatic check_empty();
    for (int w = 0; w < WINDOWS; w++) begin
      if (expected[w].size() != 0) begin
        fail($sformatf("window %0d still expects %0d beats, first seq %0d", w, expected[w].size(),
                       expected[w][0].seq));
      end
    end
  endtask

  task automatic check_counters();
    reg_expect(REG_PACKETS,    ref_packets,    "PACKETS");
    reg_expect(REG_HELD,       ref_held_count, "HELD");
    reg_expect(REG_RELEASED,   ref_released,   "RELEASED");
    reg_expect(REG_FLUSHES,    ref_flushes,    "FLUSHES");
    reg_expect(REG_EXPIRIES,   ref_expiries,   "EXPIRIES");
    reg_expect(REG_DUPLICATES, ref_duplicates, "DUPLICATES");
    reg_expect(REG_LATE,       ref_late,       "LATE");
  endtask

  localparam int U = 0;
  localparam int F = 1;
  localparam int L = 2;
  localparam int M = 3;

  int next_seq [WINDOWS];

  task automatic random_phase(int packets, int windows, int first_window);
    for (int i = 0; i < packets; i++) begin
      int w;
      int pick;
      int s;
      int frag;
      w    = first_window + $urandom_range(windows - 1);
      pick = $urandom_range(99);
      frag = $urandom_range(99) < 60 ? U : $urandom_range(3);
      if (pick < 55) begin
        s = next_seq[w] + $urandom_range(1, 4);
      end else if (pick < 80) begin
        s = next_seq[w] - $urandom_range(0, 3);
      end else if (pick < 92) begin
        s = next_seq[w] + $urandom_range(12, 20);
      end else if (pick < 97) begin
        s = next_seq[w] - $urandom_range(50, 70);
      end else begin
        s = next_seq[w] + $urandom_range(100, 40000);
      end
      next_seq[w] = s & 16'hFFFF;
      send(w, s, frag);
    end
  endtask

  // In-order latency of a lone packet, port to port
  task automatic measure_latency(int w, int s);
    int start;
    wait_idle(20);
    @(negedge clk);
    start = cycle;
    send(w, s, U);
    wait (rls_valid);
    @(negedge clk);
    $display("in-order latency %0d cycles (pkt_valid at the port to rls_valid at the port)", cycle - start);
    if (cycle - start != 5) fail($sformatf("latency %0d, expected 5", cycle - start));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_directed();
    int value;
    int start;

    // Section 3.3 examples, base 10
    send(0, 10, U);
    send(0, 12, U);
    send(0, 11, U);
    send(1, 10, U);
    send(1, 12, U);
    send(1, 13, F);
    send(1, 11, U);
    send(2, 10, U);
    send(2, 12, U);
    send(2, 13, F);
    send(2, 14, L);
    send(2, 11, U);
    send(3, 10, U);
    send(3, 11, F);
    send(3, 12, M);
    send(3, 13, U);
    send(4, 10, U);
    send(4, 11, F);
    send(4, 12, F);
    send(5, 10, U);
    send(5, 11, F);
    send(5, 13, U);
    send(5, 12, F);

    // Window edge: 16 holds, 17 flushes, 64 behind is late, 65 behind flushes
    send(6, 100, U);
    send(6, 116, U);
    send(6, 117, U);
    send(6, 117 - 64, U);
    send(6, 117 - 65, U);
    send(7, 16'hFFF8, U);
    send(7, 16'h0005, U);
    send(7, 16'hFFFA, F);
    send(7, 16'hFFF9, U);

    // Full window released at once, then a packet at the far end reusing a slot
    send(8, 100, U);
    for (int s = 102; s <= 116; s++) send(8, s, U);
    send(8, 101, U);
    send(8, 132, U);
    send(8, 117, U);

    // Duplicates of held and released numbers
    send(9, 50, U);
    send(9, 53, U);
    send(9, 53, U);
    send(9, 50, U);
    send(9, 52, U);
    send(9, 51, U);

    // Runs: complete, interrupted, lone middle, cut by flush
    send(10, 200, U);
    send(10, 202, F);
    send(10, 203, M);
    send(10, 204, L);
    send(10, 201, U);
    send(10, 206, M);
    send(10, 205, U);
    send(10, 208, F);
    send(10, 209, M);
    send(10, 207, U);
    send(10, 240, U);
    send(11, 300, U);
    send(11, 301, F);
    send(11, 302, M);
    send(11, 303, F);
    send(11, 304, L);
    send(11, 305, U);
    wait_idle(40);

    // Release credits withheld while a full window leaves and the far packet waits
    credit_hold_until = cycle + 200;
    send(12, 100, U);
    for (int s = 102; s <= 115; s++) send(12, s, M);
    send(12, 116, L);
    send(12, 101, F);
    send(12, 132, U);
    send(12, 117, U);
    for (int i = 0; i < 40; i++) send(13, 1000 + i, U);
    wait_idle(300);

    measure_latency(20, 7);

    // Timeout past a gap while another window streams at full rate
    drain_by_timeout(70, 30);
    reg_write_word(REG_TIMEOUT, 1);
    send(30, 500, U);
    send(30, 502, U);
    send(30, 503, F);
    wait_idle(30);
    for (int i = 0; i < 600; i++) send(31, 2000 + i, U);
    fork
      begin
        repeat (100) @(negedge clk);
        for (int i = 0; i < 4; i++) begin
          @(negedge clk);
          wheel_tick <= 1'b1;
          @(negedge clk);
          wheel_tick <= 1'b0;
          repeat (2) @(negedge clk);
        end
      end
    join_none
    start                = cycle;
    timeout_window       = 30;
    timeout_window_cycle = -1;
    ref_timeout_all();
    while (to_send.size() != 0) @(posedge clk);
    $display("600 in-order packets accepted in %0d cycles", last_send_cycle - start);
    if (last_send_cycle - start > 640) fail("in-order stream below one packet per cycle");
    $display("expiry of window 30 served %0d cycles into the stream", timeout_window_cycle - start);
    if (timeout_window_cycle < 0 || timeout_window_cycle > last_send_cycle) fail("expiry waited for the stream to end");
    wait_idle(100);
    reg_write_word(REG_TIMEOUT, 62);

    // Registers
    reg_expect(REG_STATUS, 1, "STATUS");
    reg_expect(REG_TIMEOUT, 62, "TIMEOUT");
    reg_expect(REG_SLIDES, 0, "SLIDES");
    reg_expect(10, 0, "word 10");
    reg_expect(63, 0, "word 63");
    reg_write_word(REG_STATUS, 0);
    reg_expect(REG_STATUS, 1, "STATUS after write");
    check_counters();
    reg_write_word(REG_DUPLICATES, 32'h1234_5678);
    reg_expect(REG_DUPLICATES, 32'h1234_5678, "DUPLICATES after write");
    ref_duplicates = 32'h1234_5678;

    // A write wins over the increment of the same cycle
    reg_write_word(REG_PACKETS, 0);
    ref_packets = 0;
    fork
      begin
        @(negedge clk);
        reg_valid <= 1'b1;
        reg_write <= 1'b1;
        reg_addr  <= REG_PACKETS;
        reg_wdata <= 32'd100;
        @(negedge clk);
        reg_valid <= 1'b0;
      end
    join_none
    send(40, 1, U);
    wait_idle(20);
    reg_access(1'b0, REG_PACKETS, 0, value);
    if (value != 100 && value != 101) fail($sformatf("PACKETS after write %0d", value));
    ref_packets = value;
    reg_write_word(REG_TIMEOUT, 0);
    reg_expect(REG_TIMEOUT, 0, "TIMEOUT 0");
    reg_write_word(REG_TIMEOUT, 62);
  endtask

  task automatic test_random();
    credit_delay_max = 4;
    random_phase(3000, 4, 60);
    wait_idle(50);
    credit_delay_max = 30;
    send_percent     = 70;
    random_phase(3000, 40, 0);
    wait_idle(50);
    credit_delay_max = 3;
    send_percent     = 100;
    random_phase(4000, 128, 0);
    wait_idle(50);
    drain_by_timeout(70, 30);
    random_phase(2000, 3, 100);
    wait_idle(50);
    drain_by_timeout(70, 30);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string test;
    int    seed;
    int    reset_end;
    errors             = 0;
    cycle              = 0;
    stall_cycles       = 0;
    queue_peak         = 0;
    sent               = 0;
    beats              = 0;
    handles_out        = 0;
    pkt_credits        = 0;
    credit_pulses      = 0;
    first_credit_cycle = -1;
    next_handle        = 24'h10_0000;
    run_id             = 0;
    send_percent       = 100;
    credit_delay_max   = 3;
    credit_hold_until  = 0;
    last_send_cycle    = 0;
    last_release_cycle = 0;
    ref_packets        = 0;
    ref_held_count     = 0;
    ref_released       = 0;
    ref_flushes        = 0;
    ref_expiries       = 0;
    ref_duplicates     = 0;
    ref_late           = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      ref_live[w] = 1'b0;
      next_seq[w] = $urandom_range(16'hFFFF);
    end
    if (!$value$plusargs("test=%s", test)) test = "directed";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    pkt_valid  = 1'b0;
    pkt_data   = '0;
    rls_credit = 1'b0;
    reg_valid  = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    wheel_tick = 1'b0;
    rst_n      = 1'b0;
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    reset_end = cycle;

    // Credits after reset
    reg_expect(REG_STATUS, 0, "STATUS during wheel clear");
    if (test == "directed") begin
      wait (credit_pulses == DEPTH);
      repeat (3) @(negedge clk);
      $display("first ingress credit at rising edge %0d after reset ends, %0d credits",
               first_credit_cycle - reset_end, credit_pulses);
      reg_expect(REG_STATUS, 1, "STATUS after credits");
      if (credit_pulses != DEPTH) fail($sformatf("%0d credits after reset", credit_pulses));
      reg_expect(REG_TIMEOUT, 8, "TIMEOUT reset");
      reg_write_word(REG_TIMEOUT, 62);
      test_directed();
    end else begin
      test_random();
    end

    wait_idle(100);
    check_empty();
    if (credit_pulses - DEPTH != sent) fail($sformatf("%0d packets sent, %0d credits returned", sent,
                                                      credit_pulses - DEPTH));
    $display("rob_slice_tb %s depth %0d: %0d packets, %0d beats, %0d handles, %0d stall cycles, queue peak %0d, %0d errors",
             test, DEPTH, sent, beats, handles_out, stall_cycles, queue_peak, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
