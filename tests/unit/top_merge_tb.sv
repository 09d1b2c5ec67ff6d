// -----------------------------------------------------------------------------
// top_merge_tb.sv
// Unit bench of the release merge and output stage
// -----------------------------------------------------------------------------

module top_merge_tb;

  import rob_pkg::*;

  localparam int SOURCES = SLICES + 1;

  logic clk = 1'b0;
  logic rst_n;
  logic port_rst_n;

  always #5 clk = ~clk;

  logic [SLICES-1:0]               beat_valid;
  logic [SLICES-1:0][RLS_BITS-1:0] beat_data;
  logic [SLICES-1:0]               beat_credit;
  logic                            bypass_valid;
  logic [GLOBAL_BITS-1:0]          bypass_window;
  logic [HANDLE_BITS-1:0]          bypass_handle;
  logic                            bypass_credit;
  logic                            rel_valid;
  logic                            rel_ready;
  logic [REL_BITS-1:0]             rel_data;
  logic                            released;
  logic                            released_bypass;

  release_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_credit     (beat_credit),
    .bypass_valid    (bypass_valid),
    .bypass_window   (bypass_window),
    .bypass_handle   (bypass_handle),
    .bypass_credit   (bypass_credit),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_data        (rel_data),
    .released        (released),
    .released_bypass (released_bypass)
  );

  // ---------------------------------------------------------------------------
  // Source models
  // ---------------------------------------------------------------------------

  // A slice spends a credit when it issues a beat, which reaches the merge three
  // cycles later. A beat_credit pulse is usable again three cycles later (feeder
  // boundary, slice port register, counter).
  int                   errors;
  bit                   active [SOURCES];
  int                   credit [SOURCES];
  int                   issued [SOURCES];
  int                   received [SOURCES];
  logic [3:0]           issue_line [SLICES];
  logic [RLS_BITS-1:0]  issue_data [SLICES][4];
  logic [3:0]           return_line [SLICES];
  logic [REL_BITS-1:0]  issued_beat [SOURCES][int];
  int                   rel_count;
  int                   bypass_beats;
  int                   pulse_count;
  int                   pulse_bypass_count;

  function automatic logic [REL_BITS-1:0] release_beat(int source, int number);
    logic [REL_BITS-1:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom};
    if (source == SLICES) begin
      beat                                   = '0;
      beat[GLOBAL_BITS-1:0]                  = 10'($urandom);
      beat[REL_KIND_LO +: 3]                 = KIND_BYPASS;
      beat[REL_HANDLE_LO +: HANDLE_BITS]     = HANDLE_BITS'(number);
    end else begin
      beat[2:0]                              = 3'(source);
      beat[REL_KIND_LO +: 3]                 = 3'($urandom_range(0, 5));
      beat[REL_SEQ_LO +: SEQ_BITS]           = SEQ_BITS'(number);
    end
    return beat;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SOURCES; s++) begin
        credit[s] <= (s == SLICES) ? BYPASS_DEPTH : LANDING_DEPTH;
      end
      for (int s = 0; s < SLICES; s++) begin
        issue_line[s]  <= '0;
        return_line[s] <= '0;
      end
      beat_valid   <= '0;
      bypass_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic [REL_BITS-1:0] beat;
        bit                  issue;
        issue = active[s] && credit[s] > 0;
        beat  = release_beat(s, issued[s]);
        if (issue) begin
          issued[s] <= issued[s] + 1;
          issued_beat[s][issued[s]] = beat;
        end
        credit[s]        <= credit[s] - int'(issue) + int'(return_line[s][1]);
        return_line[s]   <= {return_line[s][2:0], beat_credit[s]};
        issue_line[s]    <= {issue_line[s][2:0], issue};
        issue_data[s][0] <= {beat[REL_BITS-1:GLOBAL_BITS], beat[GLOBAL_BITS-1:3]};
        issue_data[s][1] <= issue_data[s][0];
        issue_data[s][2] <= issue_data[s][1];
        beat_valid[s]    <= issue_line[s][1];
        beat_data[s]     <= issue_data[s][1];
      end

      begin
        logic [REL_BITS-1:0] beat;
        bit                  issue;
        issue = active[SLICES] && credit[SLICES] > 0;
        beat  = release_beat(SLICES, issued[SLICES]);
        if (issue) begin
          issued[SLICES] <= issued[SLICES] + 1;
          issued_beat[SLICES][issued[SLICES]] = beat;
        end
        credit[SLICES] <= credit[SLICES] - int'(issue) + int'(bypass_credit);
        bypass_valid   <= issue;
        bypass_window  <= beat[GLOBAL_BITS-1:0];
        bypass_handle  <= beat[REL_HANDLE_LO +: HANDLE_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release checks
  // ---------------------------------------------------------------------------

  logic [3:0] landing_count [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_peek
    assign landing_count[s] = dut.g_landing[s].u_buffer.count;
  end

  logic                held_valid;
  logic [REL_BITS-1:0] held_data;
  int                  window_sources [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!rel_valid || rel_data != held_data)) begin
        $display("BENCH FAIL release beat changed while rel_ready was low");
        errors++;
      end
      held_valid <= rel_valid && !rel_ready;
      held_data  <= rel_data;

      if (released) pulse_count <= pulse_count + 1;
      if (released_bypass) pulse_bypass_count <= pulse_bypass_count + 1;

      for (int s = 0; s < SLICES; s++) begin
        if (landing_count[s] > 4'(LANDING_DEPTH)) begin
          $display("BENCH FAIL landing buffer %0d overflow", s);
          errors++;
        end
      end
      if (dut.u_output.u_fifo.count > 3'(OUTPUT_DEPTH)) begin
        $display("BENCH FAIL output FIFO overflow");
        errors++;
      end

      if (rel_valid && rel_ready) begin
        int source;
        source = (rel_data[REL_KIND_LO +: 3] == KIND_BYPASS) ? SLICES : int'(rel_data[2:0]);
        rel_count <= rel_count + 1;
        if (source == SLICES) bypass_beats <= bypass_beats + 1;
        received[source] <= received[source] + 1;
        window_sources.push_back(source);
        if (received[source] >= issued[source] ||
            rel_data != issued_beat[source][received[source]]) begin
          $display("BENCH FAIL source %0d beat %h out of order", source, rel_data);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  task automatic set_active(bit [SOURCES-1:0] mask);
    @(negedge clk);
    for (int s = 0; s < SOURCES; s++) active[s] = mask[s];
  endtask

  task automatic drain();
    int  wait_cycles = 0;
    bit  busy = 1;
    set_active('0);
    rel_ready = 1'b1;
    while (busy && wait_cycles < 500) begin
      @(posedge clk);
      wait_cycles++;
      busy = 0;
      for (int s = 0; s < SOURCES; s++) busy |= received[s] != issued[s];
    end
    if (busy) begin
      $display("BENCH FAIL beats lost or stuck");
      errors++;
    end
    repeat (5) @(posedge clk);
  endtask

  initial begin
    int start;

    errors             = 0;
    rel_count          = 0;
    bypass_beats       = 0;
    pulse_count        = 0;
    pulse_bypass_count = 0;
    held_valid         = 1'b0;
    rel_ready          = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      active[s]   = 1'b0;
      issued[s]   = 0;
      received[s] = 0;
    end
    rst_n      = 1'b0;
    port_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    port_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // One slice alone keeps one beat per cycle on twelve credits
    for (int s = 0; s < SLICES; s++) begin
      set_active(SOURCES'(1) << s);
      repeat (20) @(posedge clk);
      start = rel_count;
      repeat (200) @(posedge clk);
      if (rel_count - start < 199) begin
        $display("BENCH FAIL slice %0d alone gave %0d beats in 200 cycles", s, rel_count - start);
        errors++;
      end
      drain();
    end

    set_active(SOURCES'(1) << SLICES);
    repeat (20) @(posedge clk);
    start = rel_count;
    repeat (200) @(posedge clk);
    if (rel_count - start < 199) begin
      $display("BENCH FAIL bypass alone gave %0d beats in 200 cycles", rel_count - start);
      errors++;
    end
    drain();

    // Fairness: every source once in every nine beats while all are backlogged
    set_active('1);
    repeat (60) @(posedge clk);
    window_sources.delete();
    repeat (900) @(posedge clk);
    for (int n = 0; n + SOURCES <= window_sources.size(); n += SOURCES) begin
      bit [SOURCES-1:0] seen = '0;
      for (int k = 0; k < SOURCES; k++) seen[window_sources[n + k]] = 1'b1;
      if (seen != '1) begin
        $display("BENCH FAIL round %0d served sources %b", n / SOURCES, seen);
        errors++;
        break;
      end
    end
    if (window_sources.size() < 899) begin
      $display("BENCH FAIL merge gave %0d beats in 900 cycles", window_sources.size());
      errors++;
    end

    // Long stall: landing buffers fill and the slices run out of credits
    @(negedge clk);
    rel_ready = 1'b0;
    repeat (200) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      if (landing_count[s] != 4'(LANDING_DEPTH)) begin
        $display("BENCH FAIL landing buffer %0d holds %0d during the stall", s,
                 landing_count[s]);
        errors++;
      end
    end
    @(negedge clk);
    rel_ready = 1'b1;
    repeat (100) @(posedge clk);

    // Random rel_ready with random sources
    for (int n = 0; n < 3000; n++) begin
      @(negedge clk);
      rel_ready = $urandom_range(0, 2) != 0;
      if ($urandom_range(0, 30) == 0) begin
        for (int s = 0; s < SOURCES; s++) active[s] = $urandom_range(0, 1);
      end
    end
    drain();

    if (pulse_count != rel_count || pulse_bypass_count != bypass_beats) begin
      $display("BENCH FAIL transfer pulses %0d/%0d against %0d/%0d beats", pulse_count,
               pulse_bypass_count, rel_count, bypass_beats);
      errors++;
    end
    $display("%0d beats released, %0d bypass", rel_count, bypass_beats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
