// -----------------------------------------------------------------------------
// window_update_tb.sv
// Unit bench of the window update and context store
// -----------------------------------------------------------------------------

module window_update_tb;

  import rob_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  logic                   sel_valid;
  logic                   sel_packet;
  logic [LOCAL_BITS-1:0]  sel_window;
  logic [SEQ_BITS-1:0]    sel_seq;
  logic [HANDLE_BITS-1:0] sel_handle;
  logic [1:0]             sel_frag;
  logic [BUCKET_BITS-1:0] sel_bucket;
  logic                   stall;
  logic [BUCKET_BITS-1:0] wheel_bucket;
  logic [BUCKET_BITS-1:0] timeout_span;

  logic                   ctx_read;
  logic [LOCAL_BITS-1:0]  ctx_read_window;
  logic                   ctx_read_bypass;
  logic [CTX_BITS-1:0]    ctx_read_data;
  logic                   ctx_write;
  logic [LOCAL_BITS-1:0]  ctx_write_window;
  logic [CTX_BITS-1:0]    ctx_write_data;

  logic                   arm_valid;
  logic [LOCAL_BITS-1:0]  arm_window;
  logic [BUCKET_BITS-1:0] arm_bucket;

  logic                   rec_push;
  logic [LOCAL_BITS-1:0]  rec_window;
  logic [SEQ_BITS-1:0]    rec_base;
  scan_parts_t            rec_scan;
  logic [31:0]            rec_kinds;
  logic [2:0]             rec_kind;
  logic                   rec_direct;
  logic [3:0]             rec_direct_offset;
  logic                   rec_tail;
  logic [2:0]             rec_tail_kind;
  logic                   rec_tail_run;
  logic                   rec_write;
  logic [SEQ_BITS-1:0]    rec_seq;
  logic [HANDLE_BITS-1:0] rec_handle;
  logic [1:0]             rec_frag;
  logic [5:0]             counts;

  window_update dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .sel_valid         (sel_valid),
    .sel_packet        (sel_packet),
    .sel_window        (sel_window),
    .sel_seq           (sel_seq),
    .sel_handle        (sel_handle),
    .sel_frag          (sel_frag),
    .sel_bucket        (sel_bucket),
    .stall             (stall),
    .ctx_read          (ctx_read),
    .ctx_read_window   (ctx_read_window),
    .ctx_read_bypass   (ctx_read_bypass),
    .ctx_read_data     (ctx_read_data),
    .ctx_write         (ctx_write),
    .ctx_write_window  (ctx_write_window),
    .ctx_write_data    (ctx_write_data),
    .wheel_bucket      (wheel_bucket),
    .timeout_span      (timeout_span),
    .arm_valid         (arm_valid),
    .arm_window        (arm_window),
    .arm_bucket        (arm_bucket),
    .rec_push          (rec_push),
    .rec_window        (rec_window),
    .rec_base          (rec_base),
    .rec_scan          (rec_scan),
    .rec_kinds         (rec_kinds),
    .rec_kind          (rec_kind),
    .rec_direct        (rec_direct),
    .rec_direct_offset (rec_direct_offset),
    .rec_tail          (rec_tail),
    .rec_tail_kind     (rec_tail_kind),
    .rec_tail_run      (rec_tail_run),
    .rec_write         (rec_write),
    .rec_seq           (rec_seq),
    .rec_handle        (rec_handle),
    .rec_frag          (rec_frag),
    .count_packet      (counts[0]),
    .count_held        (counts[1]),
    .count_flush       (counts[2]),
    .count_expiry      (counts[3]),
    .count_duplicate   (counts[4]),
    .count_late        (counts[5])
  );

  context_store u_context (
    .clk          (clk),
    .read         (ctx_read),
    .read_window  (ctx_read_window),
    .read_bypass  (ctx_read_bypass),
    .read_data    (ctx_read_data),
    .write        (ctx_write),
    .write_window (ctx_write_window),
    .write_data   (ctx_write_data)
  );

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  typedef struct {
    int  seq;
    int  kind;
    bit  run;
    bit  start;
    int  run_id;
  } entry_t;

  typedef struct {
    bit  packet;
    int  window;
    int  seq;
    int  handle;
    int  frag;
    int  bucket;
  } event_t;

  bit  ref_live   [WINDOWS];
  int  ref_base   [WINDOWS];
  bit  ref_held   [WINDOWS][16];
  int  ref_kind   [WINDOWS][16];
  int  ref_bucket [WINDOWS];

  entry_t expect_entries [$];
  int     next_run_id;
  int     last_emitted;
  bit     expect_write;
  int     expect_write_seq;
  bit     expect_arm;
  int     expect_arm_bucket;
  bit     expect_push;
  bit [5:0] expect_counts;

  function automatic bit holds_any(int w);
    for (int r = 0; r < 16; r++) begin
      if (ref_held[w][r]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void emit(int seq, int kind, bit run, int run_id);
    entry_t e;
    e.seq    = seq & 16'hFFFF;
    e.kind   = kind;
    e.run    = run;
    e.run_id = run_id;
    e.start  = 1'b0;
    expect_entries.push_back(e);
    last_emitted = seq;
  endfunction

  function automatic void emit_run(int w, int first, int last, int kind);
    for (int s = first; s <= last; s++) begin
      emit(s, kind, 1'b1, next_run_id);
      ref_held[w][s & 15] = 1'b0;
    end
    next_run_id++;
  endfunction

  // Scan from base+1: to the first gap (in-window) or over all held (release all)
  function automatic void scan(int w, bit release_all, int base_kind);
    int  b;
    bit  open;
    int  run_first;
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
        emit(s, base_kind, 1'b0, -1);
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

  function automatic void insert(int w, int s, int frag);
    ref_held[w][s & 15] = 1'b1;
    ref_kind[w][s & 15] = frag;
  endfunction

  function automatic int first_gap(int w);
    for (int p = 1; p <= 16; p++) begin
      if (!ref_held[w][(ref_base[w] + p) & 15]) return p;
    end
    return 17;
  endfunction

  function automatic void arm_check(int w, bit held_before);
    if (!held_before && holds_any(w)) begin
      expect_arm        = 1'b1;
      expect_arm_bucket = (int'(wheel_bucket) + int'(timeout_span)) & 63;
      ref_bucket[w]     = expect_arm_bucket;
    end
  endfunction

  function automatic void in_window(int w, int s, int frag, int d);
    if (d == first_gap(w)) begin
      insert(w, s, frag);
      scan(w, 1'b0, KIND_IN_SEQUENCE);
      if (ref_held[w][s & 15]) begin
        expect_write     = 1'b1;
        expect_write_seq = s;
      end
    end else begin
      insert(w, s, frag);
      expect_write     = 1'b1;
      expect_write_seq = s;
    end
  endfunction

  function automatic void reference(event_t ev);
    int  w;
    bit  held_before;
    w = ev.window;
    expect_entries.delete();
    expect_write  = 1'b0;
    expect_arm    = 1'b0;
    expect_push   = 1'b0;
    expect_counts = '0;
    held_before        = ref_live[w] && holds_any(w);
    if (ev.packet) begin
      int d;
      expect_push      = 1'b1;
      expect_counts[0] = 1'b1;
      if (!ref_live[w]) begin
        ref_live[w] = 1'b1;
        ref_base[w] = (ev.seq - 1) & 16'hFFFF;
        for (int r = 0; r < 16; r++) ref_held[w][r] = 1'b0;
      end
      d = (ev.seq - ref_base[w]) & 16'hFFFF;
      if (d == 0 || (d <= 16 && ref_held[w][ev.seq & 15])) begin
        emit(ev.seq, KIND_DUPLICATE, 1'b0, -1);
        expect_counts[4] = 1'b1;
      end else if (d <= 16) begin
        in_window(w, ev.seq, ev.frag, d);
      end else if (d >= 65472) begin
        emit(ev.seq, KIND_LATE, 1'b0, -1);
        expect_counts[5] = 1'b1;
      end else begin
        scan(w, 1'b1, KIND_FLUSH);
        expect_counts[2] = 1'b1;
        ref_base[w] = (ev.seq - 1) & 16'hFFFF;
        in_window(w, ev.seq, ev.frag, 1);
      end
      expect_counts[1] = expect_write;
      arm_check(w, held_before);
    end else if (ref_live[w] && held_before && ref_bucket[w] == ev.bucket) begin
      expect_push      = 1'b1;
      expect_counts[3] = 1'b1;
      scan(w, 1'b1, KIND_TIMEOUT);
    end
    for (int i = 0; i < expect_entries.size(); i++) begin
      entry_t e;
      entry_t p;
      e = expect_entries[i];
      if (i == 0) begin
        e.start = 1'b1;
      end else begin
        p = expect_entries[i-1];
        e.start = (e.seq != ((p.seq + 1) & 16'hFFFF)) || (e.run_id != p.run_id) ||
                  (e.run_id < 0 && e.kind != p.kind);
      end
      expect_entries[i] = e;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Record decode and compare
  // ---------------------------------------------------------------------------

  int errors;
  int checked;
  string last_text;

  function automatic string kind_text(int kind, bit run);
    string letters;
    letters = "SFTLDIBX";
    kind_text = {string'(letters[kind]), run ? "R" : ""};
  endfunction

  function automatic string entries_text(entry_t list [$]);
    string text;
    text = "";
    for (int i = 0; i < list.size(); i++) begin
      if (list[i].start) begin
        if (i != 0) text = {text, "] "};
        text = {text, kind_text(list[i].kind, list[i].run), "[", $sformatf("%0d", list[i].seq)};
      end else begin
        text = {text, " ", $sformatf("%0d", list[i].seq)};
      end
    end
    if (list.size() != 0) text = {text, "]"};
    return text;
  endfunction

  function automatic void compare(event_t ev);
    entry_t        got [$];
    string         got_text;
    string         want_text;
    scan_offsets_t offsets;
    run_masks_t    masks;
    offsets = expand_scan(rec_scan, rec_base[3:0]);
    masks   = run_masks(offsets.region, rec_kinds, offsets.released);
    for (int p = 0; p < 16; p++) begin
      if (offsets.released[p]) begin
        entry_t e;
        e.seq    = (int'(rec_base) + p + 1) & 16'hFFFF;
        e.kind   = masks.incomplete[p] ? KIND_INCOMPLETE : int'(rec_kind);
        e.run    = masks.run[p];
        e.start  = masks.start[p];
        e.run_id = 0;
        got.push_back(e);
        if (rec_direct && rec_direct_offset == p && e.seq != int'(ev.seq)) begin
          $error("direct offset %0d names %0d, not the arrival %0d", p, e.seq, ev.seq);
          errors++;
        end
      end
    end
    if (rec_tail) begin
      entry_t e;
      e.seq    = int'(rec_seq);
      e.kind   = int'(rec_tail_kind);
      e.run    = rec_tail_run;
      e.start  = 1'b1;
      e.run_id = 0;
      got.push_back(e);
    end
    got_text  = entries_text(got);
    want_text = entries_text(expect_entries);
    last_text = got_text;
    checked++;
    if (got_text != want_text || rec_push != expect_push || rec_write != expect_write ||
        (expect_write && rec_seq != 16'(expect_write_seq)) ||
        (rec_push && (rec_window != 7'(ev.window) || rec_handle != 24'(ev.handle)))) begin
      $error("event %s w%0d s%0d f%0d: got push %0d write %0d %s, expected push %0d write %0d %s",
             ev.packet ? "packet" : "expiry", ev.window, ev.seq, ev.frag,
             rec_push, rec_write, got_text, expect_push, expect_write, want_text);
      errors++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Event driver and checker
  // ---------------------------------------------------------------------------

  event_t to_send  [$];
  event_t accepted [$];
  bit     arm_due;
  int     arm_due_bucket;
  int     arm_due_window;
  bit [5:0] counts_due;
  int     stall_percent;
  int     bubble_percent;

  always @(posedge clk) begin
    if (rst_n) begin
      if (arm_valid != arm_due || (arm_due && (arm_bucket != 6'(arm_due_bucket) || arm_window != 7'(arm_due_window)))) begin
        $error("arm got %0d w%0d b%0d, expected %0d w%0d b%0d", arm_valid, arm_window, arm_bucket,
               arm_due, arm_due_window, arm_due_bucket);
        errors++;
      end
      if (counts != counts_due) begin
        $error("counter pulses %b, expected %b", counts, counts_due);
        errors++;
      end
      arm_due    = 1'b0;
      counts_due = '0;
      if (dut.fire) begin
        event_t ev;
        ev = accepted.pop_front();
        reference(ev);
        compare(ev);
        arm_due        = expect_arm;
        arm_due_bucket = expect_arm_bucket;
        arm_due_window = ev.window;
        counts_due     = expect_counts;
      end
      if (sel_valid && !stall) begin
        accepted.push_back(to_send.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    stall <= ($urandom_range(99) < stall_percent);
    if ($urandom_range(99) < 2) begin
      wheel_bucket <= 6'($urandom_range(3));
    end
    if (to_send.size() != 0 && $urandom_range(99) >= bubble_percent) begin
      sel_valid  <= 1'b1;
      sel_packet <= to_send[0].packet;
      sel_window <= 7'(to_send[0].window);
      sel_seq    <= 16'(to_send[0].seq);
      sel_handle <= 24'(to_send[0].handle);
      sel_frag   <= 2'(to_send[0].frag);
      sel_bucket <= 6'(to_send[0].bucket);
    end else begin
      sel_valid  <= 1'b0;
      sel_packet <= 1'b0;
    end
  end

  task automatic send(bit packet, int w, int s, int frag, int bucket = 0);
    event_t ev;
    ev.packet = packet;
    ev.window = w;
    ev.seq    = s & 16'hFFFF;
    ev.handle = $urandom_range(24'hFFFFFF);
    ev.frag   = frag;
    ev.bucket = bucket;
    to_send.push_back(ev);
  endtask

  task automatic drain();
    while (to_send.size() != 0 || accepted.size() != 0) @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Directed examples (interface specification, section 3.3)
  // ---------------------------------------------------------------------------

  localparam int U = 0;
  localparam int F = 1;
  localparam int L = 2;
  localparam int M = 3;

  task automatic example(int w, int held_seq [$], int held_frag [$], int arrival, int arrival_frag,
                         string want, int want_base);
    send(1'b1, w, 10, U);
    for (int i = 0; i < held_seq.size(); i++) send(1'b1, w, held_seq[i], held_frag[i]);
    send(1'b1, w, arrival, arrival_frag);
    drain();
    if (last_text != want || ref_base[w] != want_base || dut.older_context[15:0] != 16'(want_base)) begin
      $error("example w%0d: released %s base %0d, expected %s base %0d", w, last_text,
             dut.older_context[15:0], want, want_base);
      errors++;
    end
  endtask

  task automatic examples(int first_window);
    example(first_window + 0, '{12},         '{U},       11, U, "S[11 12]",               12);
    example(first_window + 1, '{12, 13},     '{U, F},    11, U, "S[11 12]",               12);
    example(first_window + 2, '{12, 13, 14}, '{U, F, L}, 11, U, "S[11 12] SR[13 14]",     14);
    example(first_window + 3, '{11, 12},     '{F, M},    13, U, "IR[11 12] S[13]",        13);
    example(first_window + 4, '{11},         '{F},       12, F, "IR[11]",                 11);
    example(first_window + 5, '{11, 13},     '{F, U},    12, F, "IR[11] IR[12] S[13]",    13);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  int next_seq [8];

  task automatic random_traffic(int events, int windows);
    for (int i = 0; i < events; i++) begin
      int w;
      int pick;
      int s;
      int frag;
      w    = 100 + $urandom_range(windows - 1);
      pick = $urandom_range(99);
      frag = $urandom_range(99) < 60 ? U : $urandom_range(3);
      if (pick < 5) begin
        send(1'b0, w, 0, 0, $urandom_range(9, 12));
        continue;
      end else if (pick < 60) begin
        s = next_seq[w - 100] + $urandom_range(1, 5);
      end else if (pick < 80) begin
        s = next_seq[w - 100] - $urandom_range(0, 3);
      end else if (pick < 90) begin
        s = next_seq[w - 100] + $urandom_range(14, 20);
      end else if (pick < 95) begin
        s = next_seq[w - 100] - $urandom_range(60, 70);
      end else begin
        s = next_seq[w - 100] + $urandom_range(30000, 40000);
      end
      next_seq[w - 100] = s;
      send(1'b1, w, s, frag);
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors         = 0;
    checked        = 0;
    arm_due        = 1'b0;
    counts_due     = '0;
    next_run_id    = 0;
    stall_percent  = 0;
    bubble_percent = 0;
    sel_valid      = 1'b0;
    sel_packet     = 1'b0;
    stall          = 1'b0;
    wheel_bucket   = 6'd0;
    timeout_span   = 6'd9;
    for (int w = 0; w < WINDOWS; w++) ref_live[w] = 1'b0;
    for (int w = 0; w < 8; w++) next_seq[w] = 16'hFFF0 + w;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Examples spaced, back to back, and with stalls
    bubble_percent = 60;
    examples(0);
    bubble_percent = 0;
    examples(8);
    stall_percent = 40;
    examples(16);

    // Same-window packets through both bypass registers, stalled and not
    stall_percent = 0;
    random_traffic(3000, 2);
    stall_percent = 30;
    random_traffic(3000, 2);
    stall_percent = 50;
    bubble_percent = 30;
    random_traffic(3000, 5);
    stall_percent = 10;
    bubble_percent = 0;
    random_traffic(3000, 8);

    $display("window_update_tb: %0d events checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
