// -----------------------------------------------------------------------------
// top_steer_tb.sv
// Unit bench of the skid buffer, steer and ingress credits
// -----------------------------------------------------------------------------

module top_steer_tb;

  import rob_pkg::*;

  localparam int QUEUE_DEPTH = 8;
  localparam int HEAD_BITS   = 53;

  logic clk = 1'b0;
  logic rst_n;
  logic port_rst_n;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Ingress handshake and a four-stage delay for the ingress register and parser
  // ---------------------------------------------------------------------------

  logic                 in_tvalid;
  logic                 in_tready;
  logic [HEAD_BITS-1:0] in_beat;
  logic [3:0]           stage_valid;
  logic [HEAD_BITS-1:0] stage_beat [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_tvalid && in_tready};
    end
    stage_beat[0] <= in_beat;
    stage_beat[1] <= stage_beat[0];
    stage_beat[2] <= stage_beat[1];
    stage_beat[3] <= stage_beat[2];
  end

  // ---------------------------------------------------------------------------
  // Devices
  // ---------------------------------------------------------------------------

  logic                   head_valid;
  logic                   head_pop;
  logic                   head_sequenced;
  logic [GLOBAL_BITS-1:0] head_window;
  logic [SEQ_BITS-1:0]    head_seq;
  logic [HANDLE_BITS-1:0] head_handle;
  logic [1:0]             head_frag;
  logic [SLICES-1:0]      pkt_credit;
  logic [SLICES-1:0]      pkt_valid;
  logic [PKT_BITS-1:0]    pkt_data;
  logic                   bypass_credit;
  logic                   bypass_valid;
  logic [GLOBAL_BITS-1:0] bypass_window;
  logic [HANDLE_BITS-1:0] bypass_handle;

  skid_buffer #(
    .WIDTH (HEAD_BITS)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .in_valid   (stage_valid[3]),
    .in_data    (stage_beat[3]),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  ({head_sequenced, head_window, head_seq, head_handle, head_frag}),
    .in_tready  (in_tready)
  );

  steer u_steer (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_sequenced (head_sequenced),
    .head_window    (head_window),
    .head_seq       (head_seq),
    .head_handle    (head_handle),
    .head_frag      (head_frag),
    .head_pop       (head_pop),
    .pkt_credit     (pkt_credit),
    .pkt_valid      (pkt_valid),
    .pkt_data       (pkt_data),
    .bypass_credit  (bypass_credit),
    .bypass_valid   (bypass_valid),
    .bypass_window  (bypass_window),
    .bypass_handle  (bypass_handle)
  );

  // ---------------------------------------------------------------------------
  // Slice and bypass models
  // ---------------------------------------------------------------------------

  // A packet in the steer register in cycle c reaches the slice queue in c+3
  // (transport, boundary, slice port). A pop sends pkt_credit, which the top
  // boundary register hands to steer two cycles after the pop.
  int            errors;
  bit            slice_hold [SLICES];
  int            initial_credits [SLICES];
  logic [63:0]   arrive_line [SLICES];
  logic [63:0]   credit_line [SLICES];
  int            queue_fill [SLICES];
  int            bypass_fill;
  int            bypass_hold;
  logic [3:0]    bypass_line;
  int            sent_count;
  int            bypass_count;
  int            cycle;

  logic [HANDLE_BITS-1:0] expected_slice [SLICES][$];
  logic [HANDLE_BITS-1:0] expected_bypass [$];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        arrive_line[s]     <= '0;
        credit_line[s]     <= '0;
        queue_fill[s]      <= 0;
        initial_credits[s] <= QUEUE_DEPTH;
      end
      bypass_fill <= 0;
      bypass_line <= '0;
      pkt_credit  <= '0;
      bypass_credit <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        int  fill;
        bit  pop;
        fill = queue_fill[s] + int'(arrive_line[s][2]);
        pop  = !slice_hold[s] && fill > 0;
        if (fill > QUEUE_DEPTH) begin
          $display("BENCH FAIL slice %0d queue overflow", s);
          errors++;
        end
        queue_fill[s]  <= fill - int'(pop);
        arrive_line[s] <= {arrive_line[s][62:0], pkt_valid[s]};
        credit_line[s] <= {credit_line[s][62:0], pop};
        pkt_credit[s]  <= credit_line[s][0];
        if (initial_credits[s] > 0 && cycle > 60 + 3 * s) begin
          pkt_credit[s]      <= 1'b1;
          initial_credits[s] <= initial_credits[s] - 1;
        end
      end

      begin
        int  fill;
        bit  pop;
        fill = bypass_fill + int'(bypass_valid);
        pop  = (bypass_hold == 0) && fill > 0;
        if (fill > BYPASS_DEPTH) begin
          $display("BENCH FAIL bypass buffer overflow");
          errors++;
        end
        bypass_fill   <= fill - int'(pop);
        bypass_credit <= pop;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order and overflow checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (u_skid.fill == 4'(SKID_DEPTH) && stage_valid[3] && !head_pop) begin
        $display("BENCH FAIL skid overflow");
        errors++;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (pkt_valid[s]) begin
          sent_count <= sent_count + 1;
          if (expected_slice[s].size() == 0 ||
              pkt_data[PKT_HANDLE_LO +: HANDLE_BITS] != expected_slice[s][0]) begin
            $display("BENCH FAIL slice %0d got handle %h out of order", s,
                     pkt_data[PKT_HANDLE_LO +: HANDLE_BITS]);
            errors++;
          end else begin
            void'(expected_slice[s].pop_front());
          end
        end
      end
      if (bypass_valid) begin
        bypass_count <= bypass_count + 1;
        if (expected_bypass.size() == 0 || bypass_handle != expected_bypass[0]) begin
          $display("BENCH FAIL bypass got handle %h out of order", bypass_handle);
          errors++;
        end else begin
          void'(expected_bypass.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int handle_next;

  // Inputs change at the falling edge, so in_tready is settled when it is read.
  task automatic offer(int window, bit sequenced);
    logic [HANDLE_BITS-1:0] handle;
    handle = HANDLE_BITS'(handle_next);
    @(negedge clk);
    in_tvalid = 1'b1;
    in_beat   = {sequenced, 10'(window), 16'(handle_next), handle, 2'($urandom)};
    while (!in_tready) @(negedge clk);
    if (sequenced) expected_slice[window % SLICES].push_back(handle);
    else           expected_bypass.push_back(handle);
    handle_next++;
    @(posedge clk);
    #1;
    in_tvalid = 1'b0;
  endtask

  task automatic drain();
    int wait_cycles = 0;
    bit busy = 1;
    while (busy && wait_cycles < 2000) begin
      @(posedge clk);
      wait_cycles++;
      busy = expected_bypass.size() != 0;
      for (int s = 0; s < SLICES; s++) busy |= expected_slice[s].size() != 0;
    end
    if (busy) begin
      $display("BENCH FAIL packets lost or stuck");
      errors++;
    end
  endtask

  initial begin
    int start_count;
    int ready_rise;

    errors      = 0;
    cycle       = 0;
    sent_count  = 0;
    bypass_count = 0;
    handle_next = 1;
    bypass_hold = 0;
    in_tvalid   = 1'b0;
    in_beat     = '0;
    for (int s = 0; s < SLICES; s++) slice_hold[s] = 1'b0;
    rst_n      = 1'b0;
    port_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    port_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    ready_rise = 0;
    while (!in_tready) begin
      @(posedge clk);
      ready_rise++;
    end
    if (ready_rise != 0) begin
      $display("BENCH FAIL in_tready rose %0d cycles after the core reset", ready_rise);
      errors++;
    end

    // Packets wait in the skid until the slices return their first credits
    fork
      for (int n = 0; n < 40; n++) offer($urandom_range(0, 1023), 1'b1);
      begin
        repeat (30) @(posedge clk);
        if (handle_next - 1 != SKID_DEPTH || u_skid.fill != 4'(SKID_DEPTH)) begin
          $display("BENCH FAIL %0d packets taken before the first credit", handle_next - 1);
          errors++;
        end
      end
    join
    drain();

    // One slice at one packet per cycle on eight credits
    @(posedge clk);
    start_count = sent_count;
    fork
      for (int n = 0; n < 1000; n++) offer(8 * $urandom_range(0, 127) + 7, 1'b1);
      begin
        repeat (20) @(posedge clk);
        start_count = sent_count;
        repeat (900) @(posedge clk);
        if (sent_count - start_count < 899) begin
          $display("BENCH FAIL one-slice rate %0d in 900 cycles", sent_count - start_count);
          errors++;
        end
        $display("one-slice rate %0d packets in 900 cycles", sent_count - start_count);
      end
    join
    drain();

    // Bypass stream at full rate
    fork
      for (int n = 0; n < 300; n++) offer($urandom_range(0, 1023), 1'b0);
      begin
        repeat (20) @(posedge clk);
        start_count = bypass_count;
        repeat (200) @(posedge clk);
        if (bypass_count - start_count < 199) begin
          $display("BENCH FAIL bypass rate %0d in 200 cycles", bypass_count - start_count);
          errors++;
        end
      end
    join
    drain();

    // Random traffic with slice and bypass stalls
    fork
      for (int n = 0; n < 4000; n++) begin
        if ($urandom_range(0, 7) == 0) repeat ($urandom_range(1, 4)) @(posedge clk);
        offer($urandom_range(0, 1023), $urandom_range(0, 5) != 0);
      end
      begin
        while (handle_next < 4800) begin
          @(posedge clk);
          slice_hold[$urandom_range(0, SLICES - 1)] = $urandom_range(0, 1);
          bypass_hold = $urandom_range(0, 2) == 0 ? 1 : 0;
          repeat ($urandom_range(0, 20)) @(posedge clk);
        end
        for (int s = 0; s < SLICES; s++) slice_hold[s] = 1'b0;
        bypass_hold = 0;
      end
    join
    drain();

    repeat (10) @(posedge clk);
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
