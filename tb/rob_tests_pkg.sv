// -----------------------------------------------------------------------------
// rob_tests_pkg.sv
// Drivers, checks and tests of the top-level testbench
// -----------------------------------------------------------------------------

package rob_tests_pkg;

  import rob_model_pkg::*;
  import rob_bench_pkg::*;

  class rob_bench;

    virtual rob_bench_if bus;

    // The bench never writes the engine's inputs through the interface
    // handle. Verilator 5.046 does not re-evaluate continuous assignments
    // that read a signal written that way, so the bench sets the requested
    // values here and the top module copies them to the pins on each
    // inputs_changed, in the same time step.
    engine_inputs_t inputs;
    event           inputs_changed;

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [11:0] REG_ID             = 12'h000;
    localparam logic [11:0] REG_TICK_PERIOD    = 12'h004;
    localparam logic [11:0] REG_IN_PACKETS     = 12'h008;
    localparam logic [11:0] REG_BYPASS_PACKETS = 12'h00C;
    localparam logic [11:0] REG_REL_BEATS      = 12'h010;
    localparam logic [11:0] REG_SCRATCH        = 12'h014;

    localparam int WORD_STATUS     = 0;
    localparam int WORD_TIMEOUT    = 1;
    localparam int WORD_PACKETS    = 2;
    localparam int WORD_HELD       = 3;
    localparam int WORD_RELEASED   = 4;
    localparam int WORD_FLUSHES    = 5;
    localparam int WORD_EXPIRIES   = 6;
    localparam int WORD_DUPLICATES = 7;
    localparam int WORD_LATE       = 8;
    localparam int WORD_SLIDES     = 9;

    localparam logic [31:0] ID_VALUE = 32'h524F_4201;
    localparam logic [1:0]  OKAY     = 2'd0;
    localparam logic [1:0]  SLVERR   = 2'd2;
    localparam longint      NEVER    = 64'sh3FFF_FFFF_FFFF_FFFF;

    function logic [11:0] slice_address(int slice, int word);
      return 12'(32'h800 + 32'h100 * slice + 4 * word);
    endfunction


    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------

    rob_scoreboard board;
    rob_scoreboard dropped;
    string         test_name;
    int            seed;
    longint        watchdog_limit;
    bit            judging;

    // ingress
    packet_t       send_queue [$];
    packet_t       current;
    bit            presenting;
    bit            generator_on;
    longint        measure_from;
    longint        measure_to;
    longint        measured;
    int            offer_percent;
    longint        offered;
    longint        ingress_stalls;
    longint        accepted_total;
    longint        first_refusal;
    longint        first_refusal_busy;
    int            ingress_depth;

    // release
    int            ready_percent;
    bit            ready_forced_low;
    longint        ready_low_cycles;
    int            latency_limit;
    longint        release_busy;
    bit            last_valid;
    bit            last_ready;
    logic [127:0]  last_data;
    longint        last_release [WINDOWS];
    int            last_latency [WINDOWS];

    // reset windows, in core cycles and axil cycles
    longint        core_reset_start;
    longint        core_reset_from;
    longint        core_reset_to;
    longint        ready_deadline;
    bit            ready_seen;
    longint        axil_reset_from;
    longint        axil_reset_to;
    longint        core_ready_from;
    longint        core_ready_to;
    longint        reset_end_cycle;
    longint        reset_end_axil;

    // timer settings as programmed
    int            tick_period;
    int            timeout_setting [SLICES];
    longint        tick_settled;

    // windows given out to directed tests, timer settings when armed
    bit            window_used [WINDOWS];
    int            arm_timeout [WINDOWS];
    int            arm_tick    [WINDOWS];

    real           period_ns;

    // length of the workload's measured window in core cycles
    longint        workload_cycles;
    bit            workload_rate_check;

    function new(virtual rob_bench_if bus);
      this.bus  = bus;
      board     = new();
      dropped   = null;
      test_name = "workload";
      seed      = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      period_ns        = 1.111;
      void'($value$plusargs("period_ns=%f", period_ns));
      ingress_depth    = 8;
      void'($value$plusargs("ingress_depth=%d", ingress_depth));
      workload_cycles  = 4000;
      void'($value$plusargs("workload_cycles=%d", workload_cycles));
      workload_rate_check = !$test$plusargs("no_rate_check");

      watchdog_limit   = 400000;
      judging          = 1'b0;
      offered          = 0;
      ingress_stalls   = 0;
      accepted_total   = 0;
      first_refusal    = NEVER;
      release_busy     = 0;
      ready_low_cycles = 0;
      last_valid       = 1'b0;
      last_ready       = 1'b0;
      last_data        = '0;
      slave_errors     = 0;
      load_running     = 1'b0;
      traffic_done     = 1'b1;

      inputs.core_rst_n   = 1'b0;
      inputs.axil_rst_n   = 1'b0;
      inputs.in_tvalid    = 1'b0;
      inputs.in_tdata     = '0;
      inputs.in_tuser     = '0;
      inputs.rel_ready    = 1'b0;
      inputs.axil_awvalid = 1'b0;
      inputs.axil_awaddr  = '0;
      inputs.axil_wvalid  = 1'b0;
      inputs.axil_wdata   = '0;
      inputs.axil_wstrb   = '0;
      inputs.axil_bready  = 1'b0;
      inputs.axil_arvalid = 1'b0;
      inputs.axil_araddr  = '0;
      inputs.axil_rready  = 1'b0;
      inputs.scan_en      = 1'b0;
      inputs.scan_in      = '0;

      presenting       = 1'b0;
      generator_on     = 1'b0;
      offer_percent    = 100;
      measure_from     = NEVER;
      measure_to       = NEVER;
      measured         = 0;
      ready_percent    = 100;
      ready_forced_low = 1'b0;
      latency_limit    = 0;
      active_target    = 12;
      bypass_percent   = 8;
      episode_budget   = 150;
      round_robin      = 0;
      writes_open      = 0;
      reads_open       = 0;
      address_writes   = 0;
      data_writes      = 0;
      core_reset_start = NEVER;
      core_reset_from  = NEVER;
      core_reset_to    = NEVER;
      ready_deadline   = NEVER;
      axil_reset_from  = NEVER;
      axil_reset_to    = NEVER;
      core_ready_from  = NEVER;
      core_ready_to    = NEVER;
      tick_period      = 1023;
      tick_settled     = 0;
      for (int s = 0; s < SLICES; s++)
        timeout_setting[s] = 8;
      for (int w = 0; w < WINDOWS; w++) begin
        window_used[w]  = 1'b0;
        last_release[w] = 0;
        last_latency[w] = 0;
      end
      generator_clear();
    endfunction

    function void fail(string message);
      $display("[%0t] core cycle %0d: %s", $time, bus.cycle, message);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    endfunction

    // -------------------------------------------------------------------------
    // Ingress driver and release monitor
    // -------------------------------------------------------------------------

    task core_step();
      if (bus.cycle > watchdog_limit)
        fail($sformatf("watchdog: run longer than %0d core cycles", watchdog_limit));
      ingress_step();
      release_step();
    endtask

    function bit in_core_reset();
      return bus.cycle >= core_reset_from && bus.cycle <= core_reset_to;
    endfunction

    task ingress_step();
      packet_t head;

      if (in_core_reset() && bus.in_tready)
        fail("in_tready high while the core is in reset");
      if (ready_deadline != NEVER && bus.cycle > reset_end_cycle && bus.cycle <= ready_deadline && bus.in_tready)
        ready_seen = 1'b1;
      if (bus.cycle == ready_deadline) begin
        if (!ready_seen)
          fail("in_tready not high within 8 core cycles after the core reset ends");
        ready_deadline = NEVER;
      end

      // beats of packets from before a core reset may leave until it acts
      if (bus.cycle == core_reset_from)
        dropped = null;

      if (bus.in_tvalid)
        offered++;
      if (bus.in_tvalid && bus.in_tready && dropped != null) begin
        dropped.ingress(current, bus.cycle);
        presenting = 1'b0;
      end else if (bus.in_tvalid && bus.in_tready) begin
        board.ingress(current, bus.cycle);
        if (board.arm_cycle[current.user[49:40]] == bus.cycle) begin
          arm_timeout[current.user[49:40]] = timeout_setting[current.user[42:40]];
          arm_tick[current.user[49:40]]    = tick_period;
        end
        accepted_total++;
        if (bus.cycle >= measure_from && bus.cycle < measure_to)
          measured++;
        generator_accepted(current);
        presenting = 1'b0;
      end else if (bus.in_tvalid) begin
        ingress_stalls++;
        if (bus.cycle >= measure_from && bus.cycle < measure_to && first_refusal == NEVER) begin
          first_refusal      = bus.cycle;
          first_refusal_busy = release_busy;
        end
      end

      if (!presenting) begin
        while (send_queue.size() > 0 && send_queue[0].quiet_window >= 0) begin
          head = send_queue.pop_front();
          if (board.model.held_count[head.quiet_window] > 0 && !board.waiting_expiry(head.quiet_window))
            void'(expire_window(head.quiet_window));
        end
        if (send_queue.size() > 0) begin
          head = send_queue[0];
          if (head.gap > 0) begin
            head.gap--;
            send_queue[0] = head;
          end else begin
            current    = send_queue.pop_front();
            presenting = 1'b1;
          end
        end else if (generator_on) begin
          presenting = generate_packet(current);
        end
      end

      inputs.in_tvalid = presenting;
      if (presenting) begin
        inputs.in_tdata = current.data;
        inputs.in_tuser = current.user;
      end
      -> inputs_changed;
    endtask

    task release_step();
      int window;

      // outputs are not judged before the power-on reset has acted
      if (!judging) begin
        inputs.rel_ready = 1'b0;
        -> inputs_changed;
        return;
      end

      if (in_core_reset() && bus.rel_valid)
        fail("rel_valid high while the core is in reset");
      if (last_valid && !last_ready && !(bus.cycle >= core_reset_start && bus.cycle <= core_reset_to + 2))
        if (!bus.rel_valid || bus.rel_data != last_data)
          fail($sformatf("release beat changed while rel_ready was low: %s", describe_beat(last_data)));

      if (bus.rel_valid && bus.rel_ready && dropped != null && dropped.matches_head(bus.rel_data)) begin
        void'(dropped.release_beat(bus.rel_data, bus.cycle, ready_low_cycles, 0));
      end else if (bus.rel_valid && bus.rel_ready) begin
        window = int'(bus.rel_data[9:0]);
        if (!board.release_beat(bus.rel_data, bus.cycle, ready_low_cycles, latency_limit))
          fail(board.failure);
        if (bus.rel_data[14:12] != KIND_BYPASS) begin
          last_release[window] = bus.cycle;
          last_latency[window] = int'(bus.cycle - board.last_origin);
        end
      end

      release_busy = (bus.rel_valid && bus.rel_ready) ? release_busy + 1 : 0;
      last_valid   = bus.rel_valid;
      last_ready   = bus.rel_ready;
      last_data    = bus.rel_data;
      if (!bus.rel_ready)
        ready_low_cycles++;
      inputs.rel_ready = !ready_forced_low && ($urandom_range(99, 0) < ready_percent);
      -> inputs_changed;
    endtask

    // -------------------------------------------------------------------------
    // Packet helpers
    // -------------------------------------------------------------------------

    function logic [23:0] push_packet(int window, logic [15:0] seq, logic [1:0] frag = FRAG_NONE,
                                                int gap = 0);
      packet_t packet;
      packet     = sequenced_packet(window, seq, frag);
      packet.gap = gap;
      send_queue.push_back(packet);
      return packet.user[23:0];
    endfunction

    // the window gets no more packets until its timer has released them
    function void push_quiet(int window);
      packet_t mark;
      mark              = make_packet('0, 16'd0, window, 24'd0);
      mark.quiet_window = window;
      send_queue.push_back(mark);
    endfunction

    function void push_bypass(int window, bypass_reason_t reason, int gap = 0);
      packet_t packet;
      packet     = bypass_packet(window, reason);
      packet.gap = gap;
      send_queue.push_back(packet);
    endfunction

    // an unused window of a slice
    function int fresh_window(int slice);
      int window;
      for (int tries = 0; tries < 400; tries++) begin
        window = slice + SLICES * $urandom_range(127, 0);
        if (!window_used[window] && !board.model.valid[window] && board.expected[window].size() == 0) begin
          window_used[window] = 1'b1;
          return window;
        end
      end
      for (int local_window = 0; local_window < 128; local_window++) begin
        window = slice + SLICES * local_window;
        if (!window_used[window] && !board.model.valid[window] && board.expected[window].size() == 0) begin
          window_used[window] = 1'b1;
          return window;
        end
      end
      fail($sformatf("no unused window left in slice %0d", slice));
      return 0;
    endfunction

    function longint tick_allowance(int window);
      longint arm;
      arm = board.arm_cycle[window];
      return (tick_settled > arm) ? tick_settled - arm : 0;
    endfunction

    function int effective_timeout(int setting);
      return (setting == 0) ? 1 : (setting == 63) ? 62 : setting;
    endfunction

    // bounds from the settings at arming and now, whichever is wider
    function bit expire_window(int window);
      int armed;
      int now;
      armed = effective_timeout(arm_timeout[window]);
      now   = effective_timeout(timeout_setting[window % SLICES]);
      return board.expire(window, (armed < now) ? armed : now, (armed > now) ? armed : now,
                          (arm_tick[window] < tick_period) ? arm_tick[window] : tick_period,
                          (arm_tick[window] > tick_period) ? arm_tick[window] : tick_period,
                          ready_low_cycles, tick_allowance(window));
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge bus.core_clk);
    endtask

    task wait_sent(int limit = 20000);
      longint start;
      start = bus.cycle;
      while (send_queue.size() > 0 || presenting) begin
        @(posedge bus.core_clk);
        if (bus.cycle - start > limit)
          fail($sformatf("ingress did not take %0d queued packets within %0d cycles", send_queue.size(), limit));
      end
    endtask

    // Every window that still holds packets is left quiet until its timer
    // releases them, so the model can place the expiry after its last packet.
    task settle();
      wait_sent();
      for (int w = 0; w < WINDOWS; w++)
        if (board.model.held_count[w] > 0 && !board.waiting_expiry(w))
          void'(expire_window(w));
    endtask

    task wait_released(int limit);
      longint start;
      start = bus.cycle;
      while (board.outstanding > 0) begin
        @(posedge bus.core_clk);
        if (bus.cycle - start > limit)
          fail($sformatf("%0d expected beats not released within %0d cycles, first missing %s",
                         board.outstanding, limit, first_missing()));
      end
    endtask

    function string first_missing();
      for (int w = 0; w < WINDOWS; w++)
        if (board.expected[w].size() > 0)
          return describe_beat(board.expected[w][0].data);
      foreach (board.bypass_expected[handle])
        return describe_beat(board.bypass_expected[handle]);
      return "none";
    endfunction

    function int drain_limit();
      int buckets;
      buckets = 0;
      for (int s = 0; s < SLICES; s++)
        if (timeout_setting[s] + 2 > buckets)
          buckets = timeout_setting[s] + 2;
      return buckets * (tick_period + 1) + 4000;
    endfunction

    task drain();
      settle();
      wait_released(drain_limit());
    endtask

    // -------------------------------------------------------------------------
    // Workload generator
    // -------------------------------------------------------------------------

    int          plan_state [WINDOWS];
    longint      plan_start [WINDOWS];
    logic [15:0] plan_seq   [WINDOWS][$];
    logic [1:0]  plan_frag  [WINDOWS][$];
    int          active_windows [$];
    int          expiring_windows [$];
    int          active_target;
    int          bypass_percent;
    int          episode_budget;
    int          round_robin;
    int          burst_left;

    localparam int PLAN_IDLE     = 0;
    localparam int PLAN_ACTIVE   = 1;
    localparam int PLAN_EXPIRING = 2;

    function void generator_clear();
      active_windows.delete();
      expiring_windows.delete();
      for (int w = 0; w < WINDOWS; w++) begin
        plan_state[w] = PLAN_IDLE;
        plan_seq[w].delete();
        plan_frag[w].delete();
      end
      burst_left = 0;
    endfunction

    // sequence numbers and fragment kinds of one window's episode
    function void plan_episode(int window);
      logic [15:0] base;
      logic [15:0] seqs  [$];
      logic [1:0]  frags [$];
      logic [15:0] swap_seq;
      logic [1:0]  swap_frag;
      int          count;
      int          style;
      int          length;
      int          other;
      int          position;

      base  = board.model.valid[window] ? board.model.base[window] : 16'($urandom);
      count = $urandom_range(12, 2);
      style = $urandom_range(9, 0);
      for (int i = 1; i <= count; i++) begin
        seqs.push_back(base + 16'(i));
        frags.push_back(FRAG_NONE);
      end

      // fragment runs, some left without their last fragment
      if (style >= 6) begin
        for (int i = 0; i < count - 1; i++) begin
          if ($urandom_range(9, 0) < 4) begin
            length = $urandom_range(5, 2);
            if (i + length > count)
              length = count - i;
            frags[i] = FRAG_FIRST;
            for (int j = i + 1; j < i + length; j++)
              frags[j] = FRAG_MIDDLE;
            if ($urandom_range(3, 0) != 0)
              frags[i + length - 1] = FRAG_LAST;
            i += length - 1;
          end
        end
      end

      // reordering within the window
      if (style >= 3 && style != 9) begin
        for (int i = 0; i < count; i++) begin
          other = (style == 5 || style == 8) ? $urandom_range(count - 1, 0) : ((i + 1 < count) ? i + 1 : i);
          if ($urandom_range(1, 0) == 1) begin
            swap_seq    = seqs[i];
            swap_frag   = frags[i];
            seqs[i]     = seqs[other];
            frags[i]    = frags[other];
            seqs[other] = swap_seq;
            frags[other]= swap_frag;
          end
        end
      end

      // a lost packet, ended by the timer
      if (style == 4 || style == 7) begin
        position = $urandom_range(count - 1, 0);
        seqs.delete(position);
        frags.delete(position);
      end

      // duplicates, late packets and flushes
      if ($urandom_range(9, 0) < 2 && seqs.size() > 0) begin
        position = $urandom_range(seqs.size() - 1, 0);
        seqs.push_back(seqs[position]);
        frags.push_back(frags[position]);
      end
      if ($urandom_range(9, 0) == 0) begin
        seqs.insert($urandom_range(seqs.size(), 0), base - 16'($urandom_range(64, 1)));
        frags.insert(0, FRAG_NONE);
      end
      if ($urandom_range(99, 0) < 8) begin
        seqs.push_back(base + 16'($urandom_range(400, 17)));
        frags.push_back(2'($urandom));
        seqs.push_back(seqs[$] + 16'd1);
        frags.push_back(FRAG_NONE);
      end else if ($urandom_range(99, 0) < 3) begin
        seqs.push_back(base + 16'($urandom_range(65471, 401)));
        frags.push_back(FRAG_NONE);
      end

      // a new window starts in order at the planned base
      if (!board.model.valid[window]) begin
        seqs.push_front(base);
        frags.push_front(FRAG_NONE);
      end

      plan_seq[window]  = seqs;
      plan_frag[window] = frags;
    endfunction

    function void finish_episode(int window);
      foreach (active_windows[i])
        if (active_windows[i] == window) begin
          active_windows.delete(i);
          break;
        end
      plan_seq[window].delete();
      plan_frag[window].delete();
      if (board.model.held_count[window] > 0 && expire_window(window)) begin
        plan_state[window] = PLAN_EXPIRING;
        expiring_windows.push_back(window);
      end else begin
        plan_state[window] = PLAN_IDLE;
      end
    endfunction

    function void generator_accepted(packet_t packet);
      int window;
      window = int'(packet.user[49:40]);
      if (plan_state[window] == PLAN_ACTIVE && plan_seq[window].size() == 0)
        finish_episode(window);
    endfunction

    function bit generate_packet(output packet_t packet);
      int window;
      int index;

      // windows whose expiry has been seen take new episodes again
      for (int i = expiring_windows.size() - 1; i >= 0; i--)
        if (!board.waiting_expiry(expiring_windows[i])) begin
          plan_state[expiring_windows[i]] = PLAN_IDLE;
          expiring_windows.delete(i);
        end

      for (int tries = 0; tries < 16 && active_windows.size() < active_target; tries++) begin
        window = $urandom_range(WINDOWS - 1, 0);
        if (plan_state[window] == PLAN_IDLE && !window_used[window]) begin
          plan_episode(window);
          plan_state[window] = PLAN_ACTIVE;
          plan_start[window] = bus.cycle;
          active_windows.push_back(window);
        end
      end

      if ($urandom_range(99, 0) >= offer_percent)
        return 1'b0;

      for (int tries = 0; tries < 4 && active_windows.size() > 0; tries++) begin
        if ($urandom_range(99, 0) < bypass_percent)
          break;
        if (burst_left > 0) begin
          burst_left--;
        end else begin
          round_robin++;
          if ($urandom_range(9, 0) == 0)
            burst_left = $urandom_range(3, 1);
        end
        index  = round_robin % active_windows.size();
        window = active_windows[index];
        if (bus.cycle - plan_start[window] > episode_budget || plan_seq[window].size() == 0) begin
          finish_episode(window);
          continue;
        end
        packet = sequenced_packet(window, plan_seq[window].pop_front(), plan_frag[window].pop_front());
        return 1'b1;
      end

      packet = bypass_packet($urandom_range(WINDOWS - 1, 0), bypass_reason_t'($urandom_range(BYPASS_REASONS - 1, 0)));
      return 1'b1;
    endfunction

    task generator_stop();
      generator_on = 1'b0;
      wait_sent();
      while (active_windows.size() > 0)
        finish_episode(active_windows[0]);
    endtask

    // -------------------------------------------------------------------------
    // AXI4-Lite master
    // -------------------------------------------------------------------------

    longint last_accept_axil;
    longint last_valid_axil;

    // The master belongs to the axil_clk reset domain: an access still open
    // when axil_rst_n is asserted is abandoned.
    task axil_write(input logic [11:0] address, input logic [31:0] data,
                              output logic [1:0] response, output bit completed,
                              input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0,
                              input logic [3:0] strobe = 4'hF);
      bit     address_done;
      bit     data_done;
      int     waited;
      longint accepted_at;

      completed    = 1'b0;
      response     = 2'd3;
      address_done = 1'b0;
      data_done    = 1'b0;
      waited       = 0;
      @(posedge bus.axil_clk);
      inputs.axil_awaddr  = address;
      inputs.axil_wdata   = data;
      inputs.axil_wstrb   = strobe;
      inputs.axil_awvalid = (aw_delay == 0);
      inputs.axil_wvalid  = (w_delay == 0);
      -> inputs_changed;

      while (!(address_done && data_done)) begin
        @(posedge bus.axil_clk);
        if (!bus.axil_rst_n) begin
          inputs.axil_awvalid = 1'b0;
          inputs.axil_wvalid  = 1'b0;
          -> inputs_changed;
          return;
        end
        if (bus.axil_awvalid && bus.axil_awready) begin
          address_done        = 1'b1;
          inputs.axil_awvalid = 1'b0;
        end
        if (bus.axil_wvalid && bus.axil_wready) begin
          data_done          = 1'b1;
          inputs.axil_wvalid = 1'b0;
        end
        waited++;
        if (!address_done && waited == aw_delay)
          inputs.axil_awvalid = 1'b1;
        if (!data_done && waited == w_delay)
          inputs.axil_wvalid = 1'b1;
        -> inputs_changed;
        if (waited > 400)
          fail($sformatf("write to %03h not accepted", address));
      end
      accepted_at      = bus.axil_cycle;
      last_accept_axil = bus.axil_cycle;
      last_valid_axil  = NEVER;

      inputs.axil_bready = (b_delay == 0);
      -> inputs_changed;
      waited = 0;
      forever begin
        @(posedge bus.axil_clk);
        if (!bus.axil_rst_n) begin
          inputs.axil_bready = 1'b0;
          -> inputs_changed;
          return;
        end
        if (bus.axil_bvalid && last_valid_axil == NEVER)
          last_valid_axil = bus.axil_cycle;
        if (bus.axil_bvalid && bus.axil_bready)
          break;
        waited++;
        if (waited == b_delay) begin
          inputs.axil_bready = 1'b1;
          -> inputs_changed;
        end
        if (waited > 400)
          fail($sformatf("no write response from %03h", address));
      end
      response           = bus.axil_bresp;
      completed          = 1'b1;
      inputs.axil_bready = 1'b0;
      -> inputs_changed;
    endtask

    task axil_read(input logic [11:0] address, output logic [31:0] data,
                             output logic [1:0] response, output bit completed, input int r_delay = 0);
      int waited;

      completed = 1'b0;
      response  = 2'd3;
      data      = '0;
      waited    = 0;
      @(posedge bus.axil_clk);
      inputs.axil_araddr  = address;
      inputs.axil_arvalid = 1'b1;
      -> inputs_changed;
      forever begin
        @(posedge bus.axil_clk);
        if (!bus.axil_rst_n) begin
          inputs.axil_arvalid = 1'b0;
          -> inputs_changed;
          return;
        end
        if (bus.axil_arvalid && bus.axil_arready)
          break;
        waited++;
        if (waited > 400)
          fail($sformatf("read of %03h not accepted", address));
      end
      inputs.axil_arvalid = 1'b0;
      -> inputs_changed;
      last_accept_axil = bus.axil_cycle;
      last_valid_axil  = NEVER;

      inputs.axil_rready = (r_delay == 0);
      -> inputs_changed;
      waited = 0;
      forever begin
        @(posedge bus.axil_clk);
        if (!bus.axil_rst_n) begin
          inputs.axil_rready = 1'b0;
          -> inputs_changed;
          return;
        end
        if (bus.axil_rvalid && last_valid_axil == NEVER)
          last_valid_axil = bus.axil_cycle;
        if (bus.axil_rvalid && bus.axil_rready)
          break;
        waited++;
        if (waited == r_delay) begin
          inputs.axil_rready = 1'b1;
          -> inputs_changed;
        end
        if (waited > 400)
          fail($sformatf("no read data from %03h", address));
      end
      data               = bus.axil_rdata;
      response           = bus.axil_rresp;
      completed          = 1'b1;
      inputs.axil_rready = 1'b0;
      -> inputs_changed;
    endtask

    // accepted to response valid, at most 16 axil_clk cycles
    function void check_access_time(logic [11:0] address);
      if (last_valid_axil - last_accept_axil > 16)
        fail($sformatf("access to %03h took %0d axil_clk cycles from acceptance to response",
                       address, last_valid_axil - last_accept_axil));
    endfunction

    task reg_write(logic [11:0] address, logic [31:0] data);
      logic [1:0] response;
      bit         completed;
      axil_write(address, data, response, completed);
      if (!completed || response != OKAY)
        fail($sformatf("write of %08h to %03h: response %0d", data, address, response));
      check_access_time(address);
      if (address == REG_TICK_PERIOD) begin
        tick_settled = bus.cycle + tick_period + 4;
        tick_period  = int'(data[15:0]);
      end
      if (address[11] && address[7:2] == 6'(WORD_TIMEOUT))
        timeout_setting[address[10:8]] = int'(data[5:0]);
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit         completed;
      axil_read(address, data, response, completed);
      if (!completed || response != OKAY)
        fail($sformatf("read of %03h: response %0d", address, response));
      check_access_time(address);
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
    endtask

    int         writes_open;
    int         reads_open;
    int         address_writes;
    int         data_writes;
    logic       last_bvalid;
    logic       last_bready;
    logic [1:0] last_bresp;
    logic       last_rvalid;
    logic       last_rready;
    logic [33:0] last_read;

    // -------------------------------------------------------------------------
    // AXI4-Lite monitor
    // -------------------------------------------------------------------------

    task axil_step();
      if (!judging)
        return;
      if (bus.axil_cycle >= axil_reset_from && bus.axil_cycle <= axil_reset_to)
        if (bus.axil_awready || bus.axil_wready || bus.axil_bvalid || bus.axil_arready || bus.axil_rvalid
            || bus.axil_bresp != 2'd0 || bus.axil_rresp != 2'd0 || bus.axil_rdata != 32'd0)
          fail("AXI4-Lite output high while axil_rst_n is asserted");
      if (bus.axil_cycle >= core_ready_from && bus.axil_cycle <= core_ready_to)
        if (bus.axil_awready || bus.axil_wready || bus.axil_arready)
          fail("AXI4-Lite ready high while the core is in reset");

      if (bus.axil_rst_n) begin
        if (last_bvalid && !last_bready && (!bus.axil_bvalid || bus.axil_bresp != last_bresp))
          fail("write response changed before it was taken");
        if (last_rvalid && !last_rready && (!bus.axil_rvalid || {bus.axil_rresp, bus.axil_rdata} != last_read))
          fail("read response changed before it was taken");
        if (bus.axil_bvalid && writes_open == 0)
          fail("write response without an open write");
        if (bus.axil_rvalid && reads_open == 0)
          fail("read response without an open read");
      end

      if (!bus.axil_rst_n) begin
        writes_open    = 0;
        reads_open     = 0;
        address_writes = 0;
        data_writes    = 0;
      end else begin
        if (bus.axil_awvalid && bus.axil_awready)
          address_writes++;
        if (bus.axil_wvalid && bus.axil_wready)
          data_writes++;
        if (address_writes > 0 && data_writes > 0) begin
          address_writes--;
          data_writes--;
          writes_open++;
        end
        if (bus.axil_bvalid && bus.axil_bready)
          writes_open--;
        if (bus.axil_arvalid && bus.axil_arready)
          reads_open++;
        if (bus.axil_rvalid && bus.axil_rready)
          reads_open--;
      end
      last_bvalid = bus.axil_bvalid;
      last_bready = bus.axil_bready;
      last_bresp  = bus.axil_bresp;
      last_rvalid = bus.axil_rvalid;
      last_rready = bus.axil_rready;
      last_read   = {bus.axil_rresp, bus.axil_rdata};
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // Asserts the chosen resets for length axil_clk cycles and returns at the
    // last edge that samples them low.
    task apply_reset(bit core, bit axil, int length);
      @(posedge bus.axil_clk);
      if (core) begin
        inputs.core_rst_n = 1'b0;
        dropped           = board.hand_over();
        generator_clear();
        for (int w = 0; w < WINDOWS; w++)
          window_used[w] = 1'b0;
        core_reset_start = bus.cycle;
        core_reset_from  = bus.cycle + 2 + 8;
        core_reset_to    = NEVER;
        core_ready_from  = bus.axil_cycle + 1 + 3;
        core_ready_to    = NEVER;
      end
      if (axil) begin
        inputs.axil_rst_n = 1'b0;
        axil_reset_from   = bus.axil_cycle + 1 + 2;
        axil_reset_to     = NEVER;
      end
      -> inputs_changed;

      repeat (length) @(posedge bus.axil_clk);
      inputs.core_rst_n = 1'b1;
      inputs.axil_rst_n = 1'b1;
      -> inputs_changed;
      reset_end_cycle = bus.cycle + 2;
      reset_end_axil  = bus.axil_cycle + 1;
      if (core) begin
        core_reset_to  = reset_end_cycle;
        core_ready_to  = reset_end_axil;
        ready_deadline = reset_end_cycle + 8;
        ready_seen     = 1'b0;
        tick_period    = 1023;
        tick_settled   = 0;
        for (int s = 0; s < SLICES; s++)
          timeout_setting[s] = 8;
      end
      if (axil)
        axil_reset_to = reset_end_axil;
    endtask

    task wait_engine_ready();
      logic [31:0] status;
      for (int s = 0; s < SLICES; s++) begin
        for (int tries = 0; ; tries++) begin
          reg_read(slice_address(s, WORD_STATUS), status);
          if (status == 32'd1)
            break;
          if (status != 32'd0)
            fail($sformatf("slice %0d STATUS reads %08h", s, status));
          if (tries > 100)
            fail($sformatf("slice %0d STATUS not set", s));
        end
      end
    endtask

    task program_timers(int tick, int timeout);
      reg_write(REG_TICK_PERIOD, 32'(tick));
      for (int s = 0; s < SLICES; s++)
        reg_write(slice_address(s, WORD_TIMEOUT), 32'(timeout));
    endtask

    // the bucket running when TICK_PERIOD was written may keep its old length
    task wait_tick_settled();
      while (bus.cycle < tick_settled)
        @(posedge bus.core_clk);
    endtask

    // -------------------------------------------------------------------------
    // Register checks against the model
    // -------------------------------------------------------------------------

    function void event_summary();
      logic [31:0] totals [7];
      totals = '{0, 0, 0, 0, 0, 0, 0};
      for (int s = 0; s < SLICES; s++) begin
        totals[0] += board.model.packets[s];
        totals[1] += board.model.written[s];
        totals[2] += board.model.released[s];
        totals[3] += board.model.flushes[s];
        totals[4] += board.model.expiries[s];
        totals[5] += board.model.duplicates[s];
        totals[6] += board.model.late[s];
      end
      $display("since the last core reset: packets %0d held %0d released %0d flushes %0d expiries %0d duplicates %0d late %0d bypass %0d",
               totals[0], totals[1], totals[2], totals[3], totals[4], totals[5], totals[6], board.model.bypassed);
    endfunction

    task check_counters();
      reg_expect(REG_IN_PACKETS, board.model.ingress);
      reg_expect(REG_BYPASS_PACKETS, board.model.bypassed);
      reg_expect(REG_REL_BEATS, 32'(board.beats));
      for (int s = 0; s < SLICES; s++) begin
        reg_expect(slice_address(s, WORD_PACKETS), board.model.packets[s]);
        reg_expect(slice_address(s, WORD_HELD), board.model.written[s]);
        reg_expect(slice_address(s, WORD_RELEASED), board.model.released[s]);
        reg_expect(slice_address(s, WORD_FLUSHES), board.model.flushes[s]);
        reg_expect(slice_address(s, WORD_EXPIRIES), board.model.expiries[s]);
        reg_expect(slice_address(s, WORD_DUPLICATES), board.model.duplicates[s]);
        reg_expect(slice_address(s, WORD_LATE), board.model.late[s]);
      end
    endtask

    // -------------------------------------------------------------------------
    // Model self-check on the examples of the release scan
    // -------------------------------------------------------------------------

    function string beat_summary(logic [127:0] beats [$]);
      string text;
      text = "";
      foreach (beats[i]) begin
        if (i > 0)
          text = {text, " "};
        text = {text, $sformatf("%s:%0d:%0d", kind_name(beats[i][14:12]), beats[i][31:16], beats[i][11:10] + 1)};
        if (beats[i][15])
          text = {text, ":run"};
      end
      return text;
    endfunction

    typedef struct {
      logic [15:0] seq;
      logic [1:0]  frag;
    } step_t;

    // decides the steps on a private model and checks the last step's beats
    function void model_example(logic [15:0] base, step_t steps [$], string expected,
                                          logic [15:0] base_after);
      rob_model private_model;
      string    result;
      private_model = new();
      private_model.decide(0, base, 24'h1, FRAG_NONE);
      foreach (steps[i]) begin
        private_model.beats.delete();
        private_model.decide(0, steps[i].seq, 24'(i + 2), steps[i].frag);
      end
      result = beat_summary(private_model.beats);
      if (result != expected || private_model.base[0] != base_after)
        fail($sformatf("reference model: expected %s and base %0d, got %s and base %0d",
                       expected, base_after, result, private_model.base[0]));
    endfunction

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    function step_t step(logic [15:0] seq, logic [1:0] frag = FRAG_NONE);
      return '{seq: seq, frag: frag};
    endfunction

    // packets of one window back to back, by default its last ones
    function void push_steps(int window, step_t steps [$], bit last = 1'b1);
      foreach (steps[i])
        void'(push_packet(window, steps[i].seq, steps[i].frag));
      if (last)
        push_quiet(window);
    endfunction

    function void push_run(int window, logic [15:0] first, int count);
      for (int i = 0; i < count; i++)
        void'(push_packet(window, first + 16'(i)));
    endfunction

    // every offered cycle since the snapshot took a packet
    function void expect_full_rate(longint stalls_before, string what);
      if (ingress_stalls != stalls_before)
        fail($sformatf("%s: in_tready low in %0d offered cycles", what, ingress_stalls - stalls_before));
    endfunction

    // -------------------------------------------------------------------------
    // Workload: sustained mixed load with register traffic
    // -------------------------------------------------------------------------

    bit load_running;
    bit traffic_done;

    task register_traffic();
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] previous [SLICES];
      logic [31:0] low;
      int          slice;

      traffic_done = 1'b0;
      for (int s = 0; s < SLICES; s++)
        previous[s] = 0;
      while (load_running) begin
        reg_expect(REG_ID, ID_VALUE);
        value = $urandom;
        reg_write(REG_SCRATCH, value);
        reg_expect(REG_SCRATCH, value);

        low = board.model.ingress;
        reg_read(REG_IN_PACKETS, data);
        if (data + 32'd24 < low || data > board.model.ingress)
          fail($sformatf("IN_PACKETS reads %0d while %0d to %0d packets were accepted", data, low,
                         board.model.ingress));

        slice = $urandom_range(SLICES - 1, 0);
        reg_read(slice_address(slice, WORD_PACKETS), data);
        if (data < previous[slice] || data > board.model.packets[slice])
          fail($sformatf("slice %0d PACKETS reads %0d, before %0d, decided at most %0d", slice, data,
                         previous[slice], board.model.packets[slice]));
        previous[slice] = data;
        reg_expect(slice_address(slice, WORD_TIMEOUT), 32'(timeout_setting[slice]));
      end
      traffic_done = 1'b1;
    endtask

    task test_workload();
      longint start_cycle;
      longint end_cycle;
      real    mpps;

      program_timers(31, 8);
      episode_budget = 8 * 32 - 90;
      active_target  = 12;
      bypass_percent = 8;
      load_running   = 1'b1;
      fork
        register_traffic();
      join_none

      generator_on = 1'b1;
      start_cycle  = bus.cycle + 200;
      end_cycle    = start_cycle + workload_cycles;
      // a long window (+workload_cycles) moves the watchdog with it
      if (end_cycle + 200000 > watchdog_limit)
        watchdog_limit = end_cycle + 400000;
      measure_from = start_cycle;
      measure_to   = end_cycle;
      measured     = 0;
      while (bus.cycle < end_cycle)
        @(posedge bus.core_clk);
      mpps = real'(measured) / (real'(end_cycle - start_cycle) * period_ns / 1000.0);

      generator_stop();
      load_running = 1'b0;
      while (!traffic_done)
        @(posedge bus.axil_clk);

      $display("FIGURE mpps %0.1f", mpps);
      $display("FIGURE workload_start_ns %0d", longint'(real'(start_cycle) * period_ns));
      $display("FIGURE workload_end_ns %0d", longint'(real'(end_cycle) * period_ns));
      $display("workload: %0d packets in %0d cycles, %0d in_tready low cycles, latency max %0d",
               measured, end_cycle - start_cycle, ingress_stalls, max_latency());

      // A long window (+no_rate_check) leaves the rate to its script, and no
      // unused window remains for the directed parts below, so it ends with
      // the run's release and counter checks.
      if (!workload_rate_check) begin
        if (first_refusal != NEVER)
          $display("workload: first refusal in cycle %0d, after %0d cycles with a release beat in each",
                   first_refusal, first_refusal_busy);
        return;
      end

      if (first_refusal != NEVER)
        $display("workload: first refusal in cycle %0d, after %0d cycles with a release beat in each",
                 first_refusal, first_refusal_busy);
      if (mpps < 900.0)
        fail($sformatf("throughput %0.1f Mpps below 900", mpps));

      // idle slices: register data bits, full windows, runs across a gap
      drain();
      slice_register_patterns();
      full_windows_all_residues();
      fragment_runs_across_gap();
    endtask

    // Each idle slice takes every TIMEOUT and counter data bit both ways.
    // The counters get their values back for the end-of-run check.
    task slice_register_patterns();
      logic [31:0] timeout_patterns [6] = '{32'd63, 32'h2A, 32'h15, 32'd0, 32'h3D, 32'h02};
      logic [31:0] counter_patterns [4] = '{32'h5555_5A5A, 32'hAAAA_A5A5, 32'h0000_0800, 32'hFFFF_F7FF};
      logic [31:0] kept;
      int          timeout;

      for (int s = 0; s < SLICES; s++) begin
        timeout = timeout_setting[s];
        foreach (timeout_patterns[i]) begin
          reg_write(slice_address(s, WORD_TIMEOUT), timeout_patterns[i]);
          reg_expect(slice_address(s, WORD_TIMEOUT), timeout_patterns[i]);
        end
        reg_write(slice_address(s, WORD_TIMEOUT), 32'(timeout));
        for (int word = WORD_PACKETS; word <= WORD_LATE; word++) begin
          reg_read(slice_address(s, word), kept);
          foreach (counter_patterns[i]) begin
            reg_write(slice_address(s, word), counter_patterns[i]);
            reg_expect(slice_address(s, word), counter_patterns[i]);
          end
          reg_write(slice_address(s, word), kept);
        end
      end
    endtask

    function int max_latency();
      int value;
      value = 0;
      for (int s = 0; s < SLICES; s++)
        if (board.latency_max[s] > value)
          value = board.latency_max[s];
      return value;
    endfunction

    // -------------------------------------------------------------------------
    // Windows: back-to-back packets, window edges
    // -------------------------------------------------------------------------

    task stream_in_order(int window, int count, string what);
      longint stalls;
      logic [15:0] base;
      base   = 16'($urandom);
      void'(push_packet(window, base));
      wait_sent();
      wait_released(400);
      stalls = ingress_stalls;
      push_run(window, base + 16'd1, count);
      wait_sent();
      expect_full_rate(stalls, what);
    endtask

    task window_edges(logic [15:0] base);
      int window;

      // 16 past the base is held, 17, 64 and 65 past flush
      window = fresh_window($urandom_range(7, 0));
      push_steps(window, '{step(base), step(base + 16'd16)}, 1'b0);
      push_run(window, base + 16'd1, 15);
      push_quiet(window);
      for (int i = 0; i < 3; i++) begin
        window = fresh_window($urandom_range(7, 0));
        push_steps(window, '{step(base), step(base + 16'd2),
                             step(base + 16'((i == 0) ? 17 : (i == 1) ? 64 : 65))});
      end

      // 64 behind is late, 65 behind flushes
      window = fresh_window($urandom_range(7, 0));
      push_steps(window, '{step(base), step(base + 16'd2), step(base - 16'd64), step(base + 16'd1)});
      window = fresh_window($urandom_range(7, 0));
      push_steps(window, '{step(base), step(base + 16'd2), step(base - 16'd65)});

      // duplicates of the base and of a held packet
      window = fresh_window($urandom_range(7, 0));
      push_steps(window, '{step(base), step(base + 16'd2), step(base), step(base + 16'd2), step(base + 16'd1)});

      // across the wrap
      window = fresh_window($urandom_range(7, 0));
      push_steps(window, '{step(16'd65530), step(16'd65531), step(16'd65533), step(16'd65532),
                           step(16'd0), step(16'd65534), step(16'd65535), step(16'd2), step(16'd1)});
      settle();
    endtask

    task test_windows();
      int     order [8] = '{0, 7, 1, 6, 2, 5, 3, 4};
      int     windows [4];
      int     window;
      longint stalls;
      logic [15:0] base;
      logic [15:0] bases [4];

      program_timers(31, 8);

      // one window at one packet per cycle, in every slice, far ones first
      foreach (order[i])
        stream_in_order(fresh_window(order[i]), 48, $sformatf("in-order stream into slice %0d", order[i]));

      // four windows of one slice, interleaved
      foreach (windows[i]) begin
        windows[i] = fresh_window(0);
        bases[i]   = 16'($urandom);
        void'(push_packet(windows[i], bases[i]));
      end
      wait_sent();
      wait_released(400);
      stalls = ingress_stalls;
      for (int n = 1; n <= 16; n++)
        foreach (windows[i])
          void'(push_packet(windows[i], bases[i] + 16'(n)));
      wait_sent();
      expect_full_rate(stalls, "in-order stream of four windows into slice 0");

      // reordered within the window, back to back
      foreach (order[i]) begin
        window = fresh_window(order[i]);
        base   = 16'($urandom);
        void'(push_packet(window, base));
        for (int n = 0; n < 8; n++) begin
          void'(push_packet(window, base + 16'(2 * n + 2)));
          void'(push_packet(window, base + 16'(2 * n + 1)));
        end
        for (int n = 16; n >= 1; n--)
          void'(push_packet(window, base + 16'd16 + 16'(n)));
        for (int block = 0; block < 2; block++)
          for (int n = 4; n >= 1; n--)
            void'(push_packet(window, base + 16'd32 + 16'(4 * block + n)));
      end
      wait_sent();
      wait_released(2000);

      // window edges, at a random base and across the wrap
      window_edges(16'($urandom));
      window_edges(16'(65520 + $urandom_range(15, 0)));

      // 17 to 64 past the base flush: slides belong to another revision
      for (int distance = 17; distance <= 64; distance++) begin
        window = fresh_window(distance % SLICES);
        base   = 16'($urandom);
        push_steps(window, '{step(base), step(base + 16'd2), step(base + 16'd3), step(base + 16'(distance)),
                             step(base + 16'(distance + 1))});
      end

      // old tunnel ended at 30,000, new one starts at 0
      window = fresh_window(5);
      push_steps(window, '{step(16'd30000), step(16'd0), step(16'd2), step(16'd1)});

      // base after a gap fill depends on the held fragment kinds
      window = fresh_window(6);
      push_steps(window, '{step(16'd10), step(16'd12), step(16'd13, FRAG_FIRST), step(16'd11), step(16'd29)});
      window = fresh_window(1);
      push_steps(window, '{step(16'd10), step(16'd12), step(16'd13), step(16'd11), step(16'd29)});
      settle();

      open_runs_every_position();
    endtask

    // A flush 33 to 48 past the last episode's base releases whatever it
    // left held and starts the next episode at a base of the given residue.
    function void rebase(ref step_t steps [$], ref logic [15:0] base, input int residue);
      base = base + 16'd33 + 16'(4'(residue) - 4'(base + 16'd33));
      steps.push_back(step(base));
    endfunction

    // Open runs at every position, in one window of each slice, the slices
    // taking turns packet by packet. A run above the arrival has units up to
    // offset first, its first fragment at first+1 and middles up to top+1,
    // and offset 1 then sets the base just before the run. A run below the
    // arrival opens at offset 1 and is filled at offset gap by a middle or a
    // last fragment, with the window above the gap empty or full of middles.
    task open_runs_every_position();
      step_t       steps   [SLICES][$];
      int          windows [SLICES];
      logic [15:0] base;
      bit          full;
      logic [1:0]  kind;
      int          residue;
      int          longest;

      for (int s = 0; s < SLICES; s++) begin
        windows[s] = fresh_window(s);
        base       = 16'($urandom);

        // runs above the arrival
        for (int first = 1; first < SPAN; first++)
          for (int top = first; top < SPAN; top++) begin
            rebase(steps[s], base, 3 * first + 5 * top + s);
            for (int offset = 2; offset <= first; offset++)
              steps[s].push_back(step(base + 16'(offset)));
            steps[s].push_back(step(base + 16'(first + 1), FRAG_FIRST));
            for (int offset = first + 2; offset <= top + 1; offset++)
              steps[s].push_back(step(base + 16'(offset), FRAG_MIDDLE));
            steps[s].push_back(step(base + 16'd1));
          end

        // runs below the arrival, each gap at two complementary base residues
        for (int gap = 2; gap <= SPAN; gap++)
          for (int variant = 0; variant < 4; variant++) begin
            full    = variant[0];
            kind    = variant[1] ? FRAG_LAST : FRAG_MIDDLE;
            residue = (5 * gap + 3 * s) % 16;
            rebase(steps[s], base, variant[1] ? 15 - residue : residue);
            steps[s].push_back(step(base + 16'd1, FRAG_FIRST));
            for (int offset = 2; offset < gap; offset++)
              steps[s].push_back(step(base + 16'(offset), FRAG_MIDDLE));
            if (full)
              for (int offset = gap + 1; offset <= SPAN; offset++)
                steps[s].push_back(step(base + 16'(offset), FRAG_MIDDLE));
            steps[s].push_back(step(base + 16'(gap), kind));
          end
        rebase(steps[s], base, 0);
      end

      longest = 0;
      foreach (steps[s])
        if (steps[s].size() > longest)
          longest = steps[s].size();
      for (int j = 0; j < longest; j++)
        foreach (steps[s])
          if (j < steps[s].size())
            void'(push_packet(windows[s], steps[s][j].seq, steps[s][j].frag));
      wait_sent(40000);
      wait_released(2000);
    endtask

    // -------------------------------------------------------------------------
    // Fragments: runs, the release scan examples, runs ended early
    // -------------------------------------------------------------------------

    task test_fragments();
      int window;
      int windows [$];
      step_t examples [6][$];
      string results [6];
      logic [15:0] bases [6];

      program_timers(31, 8);

      // the examples of the release scan, on the model and on the engine
      examples[0] = '{step(12), step(11)};
      examples[1] = '{step(12), step(13, FRAG_FIRST), step(11)};
      examples[2] = '{step(12), step(13, FRAG_FIRST), step(14, FRAG_LAST), step(11)};
      examples[3] = '{step(11, FRAG_FIRST), step(12, FRAG_MIDDLE), step(13)};
      examples[4] = '{step(11, FRAG_FIRST), step(12, FRAG_FIRST)};
      examples[5] = '{step(11, FRAG_FIRST), step(13), step(12, FRAG_FIRST)};
      results[0]  = "in_sequence:11:2";
      results[1]  = "in_sequence:11:2";
      results[2]  = "in_sequence:11:2 in_sequence:13:2:run";
      results[3]  = "incomplete:11:2:run in_sequence:13:1";
      results[4]  = "incomplete:11:1:run";
      results[5]  = "incomplete:11:1:run incomplete:12:1:run in_sequence:13:1";
      bases       = '{12, 12, 14, 13, 11, 13};
      foreach (examples[i]) begin
        model_example(10, examples[i], results[i], bases[i]);
        window = fresh_window(i % SLICES);
        void'(push_packet(window, 16'd10));
        push_steps(window, examples[i]);
      end

      // runs ended by an unfragmented packet, a new first fragment, a timeout and a flush
      model_example(199, '{step(200, FRAG_FIRST), step(201, FRAG_MIDDLE), step(202)},
                    "incomplete:200:2:run in_sequence:202:1", 202);
      model_example(199, '{step(200, FRAG_FIRST), step(201, FRAG_MIDDLE), step(230)},
                    "incomplete:200:2:run in_sequence:230:1", 230);
      for (int ending = 0; ending < 4; ending++) begin
        window = fresh_window(SLICES - 1 - ending);
        push_steps(window, '{step(199), step(200, FRAG_FIRST), step(201, FRAG_MIDDLE)}, 1'b0);
        case (ending)
          0: push_steps(window, '{step(202)});
          1: push_steps(window, '{step(202, FRAG_FIRST)});
          2: push_quiet(window);
          3: push_steps(window, '{step(230)});
        endcase
      end

      // long runs split after four handles, in order and reordered
      model_example(9, '{step(10, FRAG_FIRST), step(11, FRAG_MIDDLE), step(12, FRAG_MIDDLE), step(13, FRAG_MIDDLE),
                         step(14, FRAG_MIDDLE), step(15, FRAG_MIDDLE), step(16, FRAG_LAST)},
                    "in_sequence:10:4:run in_sequence:14:3:run", 16);
      window = fresh_window(2);
      push_steps(window, '{step(9), step(10, FRAG_FIRST), step(11, FRAG_MIDDLE), step(12, FRAG_MIDDLE),
                           step(13, FRAG_MIDDLE), step(14, FRAG_MIDDLE), step(15, FRAG_MIDDLE), step(16, FRAG_LAST)});
      window = fresh_window(3);
      push_steps(window, '{step(9), step(16, FRAG_LAST), step(14, FRAG_MIDDLE), step(15, FRAG_MIDDLE),
                           step(12, FRAG_MIDDLE), step(13, FRAG_MIDDLE), step(11, FRAG_MIDDLE), step(10, FRAG_FIRST)});

      // middle and last fragments without a run
      model_example(9, '{step(11, FRAG_MIDDLE), step(12, FRAG_MIDDLE), step(13, FRAG_LAST), step(10, FRAG_LAST)},
                    "incomplete:10:1:run incomplete:11:1:run incomplete:12:1:run incomplete:13:1:run", 13);
      window = fresh_window(4);
      push_steps(window, '{step(9), step(10, FRAG_MIDDLE), step(11, FRAG_LAST), step(13, FRAG_MIDDLE),
                           step(14, FRAG_LAST), step(12, FRAG_LAST)});

      // a complete run behind a gap, released by the gap fill and by a flush
      window = fresh_window(5);
      push_steps(window, '{step(10), step(12, FRAG_FIRST), step(13, FRAG_MIDDLE), step(14, FRAG_LAST), step(11)});
      model_example(10, '{step(12, FRAG_FIRST), step(13, FRAG_LAST), step(40)},
                    "flush:12:2:run in_sequence:40:1", 40);
      window = fresh_window(6);
      push_steps(window, '{step(10), step(12, FRAG_FIRST), step(13, FRAG_LAST), step(40)});

      // a timeout over held packets of every kind, with gaps
      window = fresh_window(0);
      push_steps(window, '{step(10), step(12), step(13), step(15, FRAG_FIRST), step(16, FRAG_MIDDLE),
                           step(17, FRAG_LAST), step(19, FRAG_FIRST), step(20), step(22, FRAG_MIDDLE),
                           step(24, FRAG_LAST), step(25, FRAG_LAST)});

      // a flushing first fragment in the slot of a held packet it flushes
      model_example(100, '{step(102), step(118, FRAG_FIRST)}, "flush:102:1", 117);
      window = fresh_window(1);
      push_steps(window, '{step(100), step(102), step(118, FRAG_FIRST), step(119, FRAG_LAST)});
      window = fresh_window(2);
      push_steps(window, '{step(100), step(102), step(118, FRAG_FIRST)});
      settle();

      // random runs in many windows at once
      for (int i = 0; i < 8; i++) begin
        window = fresh_window(i % SLICES);
        plan_episode(window);
        windows.push_back(window);
      end
      for (int n = 0; n < 16; n++)
        foreach (windows[i])
          if (plan_seq[windows[i]].size() > 0)
            void'(push_packet(windows[i], plan_seq[windows[i]].pop_front(), plan_frag[windows[i]].pop_front()));
      foreach (windows[i])
        push_quiet(windows[i]);
      settle();

      unit_runs_every_window();
    endtask

    // Every idle window of every slice: offsets 16 down to 2 held, then
    // offset 1. The slices take turns packet by packet, so each decision
    // reads its window's fragment-map row from the map, not from a write-back
    // register, with up to fifteen residues held. The first pass holds units.
    // The second, after one packet in order, holds a complete run, so every
    // map bit is read at 0 and at 1.
    task unit_runs_every_window();
      int          windows [SLICES];
      logic [15:0] bases   [SLICES];
      logic [1:0]  kind;
      bit          idle;

      for (int local_window = 0; local_window < 128; local_window++) begin
        for (int s = 0; s < SLICES; s++) begin
          windows[s] = s + SLICES * local_window;
          idle       = board.expected[windows[s]].size() == 0;
          for (int r = 0; r < SPAN; r++)
            idle = idle && !board.model.held[windows[s]][r];
          if (!idle) begin
            windows[s] = -1;
          end else if (board.model.valid[windows[s]]) begin
            bases[s] = board.model.base[windows[s]];
          end else begin
            bases[s] = {12'($urandom), 4'(local_window + s)};
            void'(push_packet(windows[s], bases[s]));
          end
        end

        for (int pass = 0; pass < 2; pass++) begin
          if (pass == 1)
            foreach (windows[s])
              if (windows[s] >= 0) begin
                bases[s] = bases[s] + 16'd17;
                void'(push_packet(windows[s], bases[s]));
              end
          for (int offset = 16; offset >= 2; offset--) begin
            if (pass == 0)
              kind = FRAG_NONE;
            else
              kind = (offset == 2) ? FRAG_FIRST : (offset == 16) ? FRAG_LAST : FRAG_MIDDLE;
            foreach (windows[s])
              if (windows[s] >= 0)
                void'(push_packet(windows[s], bases[s] + 16'(offset), kind));
          end
          foreach (windows[s])
            if (windows[s] >= 0)
              void'(push_packet(windows[s], bases[s] + 16'd1));
        end
        wait_sent();
        wait_released(2000);
      end
    endtask

    // -------------------------------------------------------------------------
    // Slots: reuse of released slots, bank conflicts, stalled release
    // -------------------------------------------------------------------------

    task full_window_release(bit stall, bit flush);
      int          window;
      logic [15:0] refill;
      window = fresh_window(SLICES - 1 - 2 * $urandom_range(3, 0));
      void'(push_packet(window, 16'd99));
      push_run(window, 16'd101, 15);
      wait_sent();
      if (stall)
        ready_forced_low = 1'b1;
      if (flush) begin
        push_steps(window, '{step(150), step(166)}, 1'b0);
        refill = 151;
      end else begin
        push_steps(window, '{step(100), step(131)}, 1'b0);
        refill = 116;
      end
      wait_sent();
      if (stall) begin
        wait_cycles(30);
        ready_forced_low = 1'b0;
      end
      push_run(window, refill, 15);
      push_quiet(window);
      wait_sent();
    endtask

    task test_slots();
      int          window;
      int          first_window;
      int          second_window;
      int          windows [$];
      logic [15:0] base;

      program_timers(31, 8);

      // slot writes to one bank in a row while a release reads it
      window = fresh_window(2);
      void'(push_packet(window, 16'd65535));
      for (int i = 0; i < 127; i++) begin
        windows.push_back(fresh_window(2));
        void'(push_packet(windows[i], 16'd7));
      end
      wait_sent();
      wait_released(1000);
      push_run(window, 16'd1, 3);
      foreach (windows[i]) begin
        void'(push_packet(windows[i], 16'd9));
        void'(push_packet(windows[i], 16'd17));
        push_quiet(windows[i]);
        if (i == 20)
          void'(push_packet(window, 16'd0));
      end
      wait_sent();
      while (last_release[window] == 0 || board.expected[window].size() > 0)
        @(posedge bus.core_clk);
      $display("bank conflict: release of window %0d left %0d cycles after its packet", window, last_latency[window]);
      if (last_latency[window] > 20)
        fail($sformatf("release behind slot writes to its bank took %0d cycles", last_latency[window]));

      // a full window released, then a packet at the new window's far end
      full_window_release(1'b0, 1'b0);
      full_window_release(1'b1, 1'b0);
      full_window_release(1'b0, 1'b1);
      full_window_release(1'b1, 1'b1);
      wait_released(2000);

      // release read of a slot whose write is still pending
      first_window  = fresh_window(4);
      second_window = fresh_window(4);
      void'(push_packet(second_window, 16'd7));
      push_run(second_window, 16'd9, 7);
      void'(push_packet(first_window, 16'd10));
      wait_sent();
      push_steps(second_window, '{step(8)});
      push_steps(first_window, '{step(12), step(11)});
      wait_sent();
      wait_released(400);

      // back-to-back packets of one window while the release path stalls
      for (int pass = 0; pass < 2; pass++) begin
        window = fresh_window(pass == 0 ? 0 : 7);
        base   = 16'($urandom);
        void'(push_packet(window, base));
        wait_sent();
        ready_forced_low = 1'b1;
        if (pass == 0) begin
          push_run(window, base + 16'd1, 24);
        end else begin
          for (int n = 0; n < 12; n++) begin
            void'(push_packet(window, base + 16'(2 * n + 2)));
            void'(push_packet(window, base + 16'(2 * n + 1)));
          end
        end
        wait_cycles(40);
        ready_forced_low = 1'b0;
        wait_sent();
      end
      wait_released(1000);

      settle();
    endtask

    // -------------------------------------------------------------------------
    // Timeouts: bounds, settings, expiries under line-rate load
    // -------------------------------------------------------------------------

    task test_timeouts();
      int          settings [8] = '{0, 1, 2, 3, 5, 62, 63, 8};
      int          window;
      int          stream_window;
      int          held_windows [$];
      logic [15:0] base;
      longint      stalls;
      longint      stream_end;
      real         lowest;
      longint      latest;

      // expiries of one slice while another window of it streams at line rate
      program_timers(15, 4);
      wait_tick_settled();
      window_used[0] = 1'b1;
      window_used[8] = 1'b1;
      push_steps(8, '{step(100), step(102), step(103), step(104), step(105)});
      wait_sent();
      void'(expire_window(8));
      base = 16'($urandom);
      void'(push_packet(0, base));
      wait_sent();
      stalls = ingress_stalls;
      push_run(0, base + 16'd1, 300);
      wait_sent();
      stream_end = bus.cycle;
      expect_full_rate(stalls, "in-order stream into slice 0 with a pending expiry");
      if (last_release[8] == 0 || last_release[8] > stream_end)
        fail("expiry of window 8 waited for the stream into its slice to end");

      for (int i = 0; i < 3; i++) begin
        held_windows.push_back(fresh_window(0));
        push_steps(held_windows[i], '{step(100), step(102), step(103), step(104), step(105), step(106)});
      end
      wait_sent();
      foreach (held_windows[i])
        void'(expire_window(held_windows[i]));
      stream_window = fresh_window(0);
      base          = 16'($urandom);
      void'(push_packet(stream_window, base));
      stalls = ingress_stalls;
      push_run(stream_window, base + 16'd1, 300);
      wait_sent();
      stream_end = bus.cycle;
      $display("three expiries during a line-rate stream: %0d in_tready low cycles", ingress_stalls - stalls);
      foreach (held_windows[i])
        if (last_release[held_windows[i]] == 0 || last_release[held_windows[i]] > stream_end)
          fail($sformatf("expiry of window %0d waited for the stream into its slice to end", held_windows[i]));
      wait_released(2000);

      // TIMEOUT settings, 0 acting as 1 and 63 as 62, armed at spread phases
      reg_write(REG_TICK_PERIOD, 31);
      foreach (settings[s])
        reg_write(slice_address(s, WORD_TIMEOUT), settings[s]);
      wait_tick_settled();
      for (int round = 0; round < 3; round++) begin
        for (int s = 0; s < SLICES; s++) begin
          window = fresh_window(s);
          base   = 16'($urandom);
          push_steps(window, '{step(base), step(base + 16'd2)});
        end
        wait_sent();
        settle();
        wait_cycles($urandom_range(31, 5));
      end

      // re-armed after emptying: the expiry counts from the second arming
      window = fresh_window(7);
      base   = 16'($urandom);
      push_steps(window, '{step(base), step(base + 16'd2)}, 1'b0);
      wait_sent();
      wait_cycles(150);
      push_steps(window, '{step(base + 16'd1), step(base + 16'd4)});
      settle();
      wait_released(drain_limit());

      // a shorter bucket
      reg_write(REG_TICK_PERIOD, 7);
      reg_write(slice_address(3, WORD_TIMEOUT), 3);
      wait_tick_settled();
      for (int i = 0; i < 4; i++) begin
        window = fresh_window(3);
        base   = 16'($urandom);
        push_steps(window, '{step(base), step(base + 16'd3), step(base + 16'd2, FRAG_FIRST)});
        wait_sent();
        settle();
        wait_cycles($urandom_range(9, 1));
      end

      // expiries that a line-rate stream into a far slice absorbs
      program_timers(15, 8);
      wait_tick_settled();
      held_windows.delete();
      for (int i = 0; i < ingress_depth - 5; i++) begin
        held_windows.push_back(fresh_window(7));
        push_steps(held_windows[i], '{step(100), step(102), step(103)});
      end
      wait_sent();
      foreach (held_windows[i])
        void'(expire_window(held_windows[i]));
      stream_window = fresh_window(7);
      base          = 16'($urandom);
      void'(push_packet(stream_window, base));
      wait_sent();
      stalls = ingress_stalls;
      push_run(stream_window, base + 16'd1, 65 * (ingress_depth - 5) + 200);
      wait_sent();
      stream_end = bus.cycle;
      expect_full_rate(stalls, $sformatf("in-order stream into slice 7 with %0d expiries", ingress_depth - 5));
      foreach (held_windows[i])
        if (last_release[held_windows[i]] == 0 || last_release[held_windows[i]] > stream_end)
          fail($sformatf("expiry of window %0d waited for the stream into its slice to end", held_windows[i]));

      // rearm pattern in every slice, one span each
      drain();
      for (int s = 0; s < SLICES; s++) begin
        rearm_slice(s, 1, lowest, latest);
        $display("rearm slice %0d: %0.2f Mpps, timeouts within %0d cycles", s, lowest, latest);
      end

      // the expiry_wait and rearm_clear runs, for a list without room for them
      if ($test$plusargs("wheel_cases")) begin
        expiry_wait_trials(1);
        expiry_wait_trials(2);
        rearm_clear_forms();
      end
    endtask

    // -------------------------------------------------------------------------
    // Registers: map, reset values, access forms, counters
    // -------------------------------------------------------------------------

    task test_registers();
      logic [31:0] data;
      logic [31:0] value;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      bit          write_done;
      bit          read_done;
      logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      logic [31:0] timeout_patterns [6] = '{32'd63, 32'h2A, 32'h15, 32'd0, 32'h3D, 32'h02};
      logic [31:0] counter_patterns [6] = '{32'h5555_5A5A, 32'hAAAA_A5A5, 32'h0000_0800, 32'hFFFF_F7FF,
                                            32'hFFFF_FFFF, 32'h0000_0000};
      int          window;
      logic [15:0] base;
      longint      accepted_before;
      longint      accepted_after;

      // reset values
      wait_engine_ready();
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_TICK_PERIOD, 32'h0000_03FF);
      reg_expect(REG_IN_PACKETS, 0);
      reg_expect(REG_BYPASS_PACKETS, 0);
      reg_expect(REG_REL_BEATS, 0);
      reg_expect(REG_SCRATCH, 0);
      for (int address = 12'h018; address < 12'h100; address += 4)
        reg_expect(12'(address), 0);
      for (int i = 0; i < 12; i++)
        reg_expect(12'(12'h100 + 4 * $urandom_range(447, 0)), 0);
      for (int s = 0; s < SLICES; s++) begin
        reg_expect(slice_address(s, WORD_STATUS), 1);
        reg_expect(slice_address(s, WORD_TIMEOUT), 8);
        for (int word = WORD_PACKETS; word <= WORD_SLIDES; word++)
          reg_expect(slice_address(s, word), 0);
        if (s == 0 || s == SLICES - 1) begin
          for (int word = 10; word < 64; word++)
            reg_expect(slice_address(s, word), 0);
        end else begin
          for (int i = 0; i < 4; i++)
            reg_expect(slice_address(s, $urandom_range(63, 10)), 0);
        end
      end

      // writes: whole words whatever the strobes, read-only and unmapped words unchanged
      foreach (patterns[i]) begin
        axil_write(REG_SCRATCH, patterns[i], write_response, write_done, 0, 0, 0, 4'(1 << i));
        if (!write_done || write_response != OKAY)
          fail($sformatf("write with strobes %04b answered %0d", 4'(1 << i), write_response));
        reg_expect(REG_SCRATCH, patterns[i]);
      end
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_expect(REG_ID, ID_VALUE);
      reg_write(REG_TICK_PERIOD, 32'hFFFF_FFFF);
      reg_expect(REG_TICK_PERIOD, 32'h0000_FFFF, 32'h0000_FFFF);
      reg_write(REG_TICK_PERIOD, 32'h0000_03FF);
      reg_expect(REG_TICK_PERIOD, 32'h0000_03FF, 32'h0000_FFFF);
      reg_write(12'h020, 32'h1234_5678);
      reg_expect(12'h020, 0);
      reg_write(12'h7FC, 32'h1234_5678);
      reg_expect(12'h7FC, 0);
      reg_write(12'h017, 32'hCAFE_F00D);
      reg_expect(12'h014, 32'hCAFE_F00D);
      reg_expect(12'h016, 32'hCAFE_F00D);
      for (int s = 0; s < SLICES; s++) begin
        foreach (timeout_patterns[i]) begin
          reg_write(slice_address(s, WORD_TIMEOUT), timeout_patterns[i]);
          reg_expect(slice_address(s, WORD_TIMEOUT), timeout_patterns[i]);
        end
        for (int word = WORD_PACKETS; word <= WORD_LATE; word++)
          foreach (counter_patterns[i]) begin
            reg_write(slice_address(s, word), counter_patterns[i]);
            reg_expect(slice_address(s, word), counter_patterns[i]);
          end
        reg_write(slice_address(s, WORD_TIMEOUT), 32'hFFFF_FFC0 | 32'(s + 3));
        reg_expect(slice_address(s, WORD_TIMEOUT), 32'(s + 3), 32'h0000_003F);
        reg_write(slice_address(s, WORD_STATUS), 0);
        reg_expect(slice_address(s, WORD_STATUS), 1);
        reg_write(slice_address(s, WORD_SLIDES), 32'hFFFF_FFFF);
        reg_expect(slice_address(s, WORD_SLIDES), 0);
        reg_write(slice_address(s, 10 + s), 32'hFFFF_FFFF);
        reg_expect(slice_address(s, 10 + s), 0);
        for (int word = WORD_PACKETS; word <= WORD_LATE; word++) begin
          value = $urandom;
          reg_write(slice_address(s, word), value);
          reg_expect(slice_address(s, word), value);
        end
      end
      for (int i = 0; i < 3; i++) begin
        value = $urandom;
        reg_write(12'(REG_IN_PACKETS + 4 * i), value);
        reg_expect(12'(REG_IN_PACKETS + 4 * i), value);
      end

      // address and data apart, responses held
      axil_write(REG_SCRATCH, 32'h1111_2222, write_response, write_done, 0, 3, 0);
      reg_expect(REG_SCRATCH, 32'h1111_2222);
      axil_write(REG_SCRATCH, 32'h3333_4444, write_response, write_done, 4, 0, 5);
      if (!write_done || write_response != OKAY)
        fail("write with held response failed");
      axil_read(REG_SCRATCH, data, read_response, read_done, 6);
      if (!read_done || read_response != OKAY || data != 32'h3333_4444)
        fail($sformatf("read with held response returned %08h", data));
      axil_read(slice_address(5, WORD_TIMEOUT), data, read_response, read_done, 3);
      if (data[5:0] != 6'd8)
        fail($sformatf("slice 5 TIMEOUT reads %08h", data));

      // read and write of one register together: either order
      fork
        axil_write(REG_SCRATCH, 32'h5555_6666, write_response, write_done);
        axil_read(REG_SCRATCH, data, read_response, read_done);
      join
      if (!write_done || !read_done || write_response != OKAY || read_response != OKAY
          || (data != 32'h3333_4444 && data != 32'h5555_6666))
        fail($sformatf("read beside a write of SCRATCH returned %08h", data));
      reg_expect(REG_SCRATCH, 32'h5555_6666);

      // a read presented while a write waits for the core or for bready
      for (int delay = 1; delay <= 3; delay++) begin
        value = $urandom;
        fork
          axil_write(REG_SCRATCH, value, write_response, write_done, 0, 0, 8);
          begin
            repeat (delay) @(posedge bus.axil_clk);
            axil_read(REG_SCRATCH, data, read_response, read_done);
          end
        join
        if (!write_done || !read_done || write_response != OKAY || read_response != OKAY || data != value)
          fail($sformatf("read behind a write of SCRATCH returned %08h with response %0d, expected %08h",
                         data, read_response, value));
      end

      // counters against the model, from a core reset
      apply_reset(1'b1, 1'b0, 4);
      reg_expect(REG_SCRATCH, 0);
      program_timers(15, 3);
      for (int s = 0; s < SLICES; s++) begin
        window = fresh_window(s);
        base   = 16'($urandom);
        push_steps(window, '{step(base), step(base + 16'd2), step(base + 16'd1), step(base + 16'd4),
                             step(base + 16'd4), step(base), step(base - 16'd30), step(base + 16'd5),
                             step(base + 16'd40), step(base + 16'd42)});
        push_bypass(window, bypass_reason_t'(s));
      end
      drain();
      check_counters();

      // wrap of a counter
      reg_write(slice_address(3, WORD_PACKETS), 32'hFFFF_FFFE);
      reg_write(REG_IN_PACKETS, 32'hFFFF_FFFF);
      window = fresh_window(3);
      push_run(window, 16'($urandom), 4);
      drain();
      reg_expect(slice_address(3, WORD_PACKETS), 32'd2);
      reg_expect(REG_IN_PACKETS, 32'd3);

      // a write and a read while the counter counts
      window = fresh_window(6);
      base   = 16'($urandom);
      push_run(window, base, 200);
      wait_cycles(60);
      accepted_before = board.model.packets[6];
      reg_write(slice_address(6, WORD_PACKETS), 32'h0001_0000);
      accepted_after = board.model.packets[6];
      reg_read(slice_address(6, WORD_PACKETS), data);
      if (data < 32'h0001_0000 || data > 32'h0001_0000 + 32'(board.model.packets[6] - accepted_before) + 32'd20)
        fail($sformatf("PACKETS read while counting returned %08h", data));
      drain();
      reg_read(slice_address(6, WORD_PACKETS), data);
      if (data < 32'h0001_0000 + 32'(board.model.packets[6] - accepted_after)
          || data > 32'h0001_0000 + 32'(board.model.packets[6] - accepted_before) + 32'd20)
        fail($sformatf("PACKETS written while counting reads %08h after %0d packets, %0d of them after the write",
                       data, board.model.packets[6] - accepted_before, board.model.packets[6] - accepted_after));

      // leave the counters at their reset values for the end-of-run check
      apply_reset(1'b1, 1'b0, 4);
      wait_engine_ready();
    endtask

    // -------------------------------------------------------------------------
    // Parser: header checks, extension chains, fragment table
    // -------------------------------------------------------------------------

    localparam int CASE_BYTES = 72;
    localparam int CASE_COUNT = 64;

    logic [7:0] case_bytes [CASE_BYTES * CASE_COUNT];

    task test_parser();
      logic [511:0] data;
      logic [15:0]  length;
      parse_t       expected;
      parse_t       result;
      packet_t      packet;
      int           cases;
      int           window;
      int           sizes [$];
      int           inner;

      program_timers(31, 8);

      // hand-written header cases
      foreach (case_bytes[i])
        case_bytes[i] = 8'hEE;
      $readmemh("tests/cases/parser_headers.hex", case_bytes);
      cases = 0;
      for (int c = 0; c < CASE_COUNT; c++) begin
        if (case_bytes[CASE_BYTES * c + 66] == 8'hEE)
          break;
        for (int i = 0; i < 64; i++)
          data[8 * i +: 8] = case_bytes[CASE_BYTES * c + i];
        length             = {case_bytes[CASE_BYTES * c + 64], case_bytes[CASE_BYTES * c + 65]};
        expected.sequenced = case_bytes[CASE_BYTES * c + 66][0];
        expected.frag      = case_bytes[CASE_BYTES * c + 67][1:0];
        expected.seq       = {case_bytes[CASE_BYTES * c + 68], case_bytes[CASE_BYTES * c + 69]};
        result             = parse_header(data, length);
        if (result.sequenced != expected.sequenced
            || (expected.sequenced && (result.seq != expected.seq || result.frag != expected.frag)))
          fail($sformatf("header case %0d: model gives sequenced %0d seq %0d frag %02b", c, result.sequenced,
                         result.seq, result.frag));
        window = fresh_window(c % SLICES);
        packet = make_packet(data, length, window, next_handle());
        send_queue.push_back(packet);
        push_quiet(window);
        cases++;
      end
      if (cases < 20)
        fail($sformatf("only %0d header cases read", cases));
      settle();

      // every bypass reason, several times
      for (int n = 0; n < 6; n++)
        for (int reason = 0; reason < BYPASS_REASONS; reason++) begin
          packet = bypass_packet($urandom_range(WINDOWS - 1, 0), bypass_reason_t'(reason));
          if (parse_header(packet.data, packet.user[39:24]).sequenced)
            fail($sformatf("bench bypass packet of reason %0d passes the checks", reason));
          send_queue.push_back(packet);
        end

      // sequenced headers with every chain length and inner position
      for (int n = 0; n < 48; n++) begin
        window = fresh_window(n % SLICES);
        sizes.delete();
        for (int i = 0; i < n % 5; i++)
          sizes.push_back((n % 5 == 4) ? $urandom_range(2, 1) : $urandom_range(3, 1));
        data   = random_bytes();
        inner  = build_header(data, 16'($urandom), 2'(n), sizes, (n % 7) == 6);
        length = (n % 3 == 0) ? 16'(inner + 8) : 16'($urandom_range(1500, inner + 8));
        set_length(data, length);
        packet = make_packet(data, length, window, next_handle());
        result = parse_header(data, length);
        if (!result.sequenced || result.frag != (((n % 7) == 6) ? FRAG_NONE : 2'(n)))
          fail($sformatf("bench header %0d not parsed as built", n));
        send_queue.push_back(packet);
        push_quiet(window);
      end

      // inner header last in the 64 bytes, and one word further
      for (int n = 0; n < 2; n++) begin
        window = fresh_window(n);
        sizes  = '{11 + n};
        data   = random_bytes();
        inner  = build_header(data, 16'($urandom), FRAG_FIRST, sizes, 1'b0);
        length = 16'(inner + 8 + n);
        set_length(data, length);
        send_queue.push_back(make_packet(data, length, window, next_handle()));
        push_quiet(window);
      end
      settle();
    endtask

    // -------------------------------------------------------------------------
    // Latency of the in-order path in every slice
    // -------------------------------------------------------------------------

    // The first bucket after a core reset ends this many core cycles after
    // the first axil_clk edge that samples core_rst_n high.
    localparam int FIRST_BUCKET = 1027;

    // core cycles to the next end of a bucket, while TICK_PERIOD keeps its value
    function longint cycles_to_tick(longint first_end, int period);
      longint since;
      since = bus.cycle - first_end;
      if (since < 0)
        return -since;
      return longint'(period + 1) - since % longint'(period + 1);
    endfunction

    task test_latency();
      int          window;
      logic [15:0] base;
      longint      first_release;
      int          prompt [$];
      int          held [$];
      longint      earliest;
      longint      margin;

      latency_limit = 20;
      for (int s = 0; s < SLICES; s++) begin
        for (int n = 0; n < 3; n++) begin
          window = fresh_window(s);
          base   = 16'($urandom);
          void'(push_packet(window, base));
          wait_sent();
          wait_released(100);
          void'(push_packet(window, base + 16'd1));
          wait_sent();
          wait_released(100);
        end
        window = fresh_window(s);
        push_run(window, 16'($urandom), 8);
        wait_sent();
        wait_released(100);
      end

      // two packets into every slice, back to back
      for (int s = 0; s < SLICES; s++)
        push_run(fresh_window(s), 16'($urandom), 2);
      wait_sent();
      wait_released(200);
      $display("FIGURE latency_max %0d", max_latency());
      for (int s = 0; s < SLICES; s++)
        $display("slice %0d in-order latency %0d cycles", s, board.latency_max[s]);

      // The core reset starts about 400 cycles before a bucket ends.
      // TICK_PERIOD has kept its reset value since the power-on reset, so
      // its buckets end FIRST_BUCKET cycles after that reset and then every
      // 1,024 cycles. A prescaler that kept its count through the reset
      // would end the first bucket after it early.
      while (cycles_to_tick(reset_end_cycle + FIRST_BUCKET, tick_period) != 400)
        @(posedge bus.core_clk);

      // packets waiting for the first credits after a core reset
      apply_reset(1'b1, 1'b0, 4);
      latency_limit = 0;
      for (int s = 0; s < SLICES; s++) begin
        window = fresh_window(s);
        void'(push_packet(window, 16'($urandom)));
        prompt.push_back(window);
      end

      // a window of each slice held behind a gap, with buckets of 16 cycles
      // after the first
      for (int s = 0; s < SLICES; s++) begin
        window = fresh_window(s);
        base   = 16'($urandom);
        push_steps(window, '{step(base), step(base + 16'd2)}, 1'b0);
        held.push_back(window);
      end
      reg_write(REG_TICK_PERIOD, 15);

      wait_sent();
      wait_released(300);
      first_release = 0;
      foreach (prompt[i]) begin
        window = prompt[i];
        if (last_release[window] > reset_end_cycle + 100 + 20)
          fail($sformatf("window %0d released %0d cycles after the core reset ended", window,
                         last_release[window] - reset_end_cycle));
        if (last_release[window] - reset_end_cycle > first_release)
          first_release = last_release[window] - reset_end_cycle;
      end
      $display("packets offered at a core reset released within %0d cycles of its end", first_release);

      // no timeout before the first bucket and TIMEOUT more have ended
      foreach (held[i])
        void'(expire_window(held[i]));
      wait_released(drain_limit());
      margin = NEVER;
      foreach (held[i]) begin
        window   = held[i];
        earliest = reset_end_cycle + FIRST_BUCKET + longint'(effective_timeout(arm_timeout[window]))
                   * ((arm_tick[window] < tick_period) ? arm_tick[window] + 1 : tick_period + 1);
        if (last_release[window] < earliest)
          fail($sformatf("window %0d armed in the first bucket after a core reset timed out %0d cycles after it, before %0d",
                         window, last_release[window] - reset_end_cycle, earliest - reset_end_cycle));
        if (last_release[window] - earliest < margin)
          margin = last_release[window] - earliest;
      end
      $display("timeouts armed in the first bucket after a core reset: earliest %0d cycles after its bound", margin);

    endtask

    // -------------------------------------------------------------------------
    // Stalls: random load with ingress gaps and release back-pressure
    // -------------------------------------------------------------------------

    task test_stalls();
      program_timers(31, 8);
      episode_budget = 110;
      active_target  = 10;
      bypass_percent = 6;
      for (int phase = 0; phase < 6; phase++) begin
        offer_percent = $urandom_range(90, 40);
        ready_percent = $urandom_range(95, 60);
        generator_on  = 1'b1;
        wait_cycles(500);
      end
      generator_stop();
      ready_percent = 100;
    endtask

    // -------------------------------------------------------------------------
    // Resets: each reset alone and together, in every cycle of an access
    // -------------------------------------------------------------------------

    int slave_errors;

    // a register access in flight when the reset comes, offset cycles after it starts
    task reset_during_access(bit core, bit axil, bit write, int offset);
      logic [11:0] target;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [31:0] after;
      logic [1:0]  response;
      logic [31:0] expected_value;
      bit          completed;
      bit          first_cycle;
      bit          after_reset;
      int          slice;

      slice     = $urandom_range(SLICES - 1, 0);
      target    = slice_address(slice, WORD_TIMEOUT);
      old_value = 32'($urandom_range(63, 9));
      new_value = old_value ^ 32'h0000_0015;
      reg_write(target, old_value);

      generator_on = 1'b1;
      wait_cycles($urandom_range(40, 0));
      last_accept_axil = NEVER;
      fork
        begin
          if (write)
            axil_write(target, new_value, response, completed);
          else
            axil_read(target, data, response, completed);
        end
        begin
          repeat (offset) @(posedge bus.axil_clk);
          apply_reset(core, axil, 4);
        end
      join
      first_cycle    = (bus.axil_cycle == reset_end_axil - 1);
      after_reset    = completed && last_accept_axil > reset_end_axil;
      expected_value = core ? 32'd8 : old_value;

      // The access was cut unless the slave took it only after the reset
      // ended. A cut access gives OKAY with the old contents or SLVERR with 0.
      if (core && !axil && !completed)
        fail("access cut by a core reset never completed");
      if (completed && response == SLVERR && !after_reset)
        slave_errors++;
      if (completed && response != OKAY && !(core && response == SLVERR && !after_reset))
        fail($sformatf("access cut by a reset answered %0d", response));
      if (completed && !write && response == OKAY && data[5:0] != (after_reset ? expected_value[5:0] : old_value[5:0]))
        fail($sformatf("read cut by a reset returned %08h, register held %08h", data, old_value));
      if (completed && !write && response == SLVERR && data != 0)
        fail($sformatf("read ended by SLVERR returned %08h", data));
      if (write && (after_reset || (!core && completed && response == OKAY)))
        expected_value = new_value;

      // an access in the first cycle after the reset
      reg_read(target, after);
      if (first_cycle && last_accept_axil > reset_end_axil + 2)
        fail($sformatf("first access after the reset accepted %0d axil_clk cycles after it ended",
                       last_accept_axil - reset_end_axil));
      if (after[5:0] != expected_value[5:0] && !(write && !core && !completed && after[5:0] == new_value[5:0]))
        fail($sformatf("TIMEOUT reads %08h after the reset, expected %08h", after, expected_value));
      timeout_setting[slice] = int'(after[5:0]);
    endtask

    task test_resets();
      episode_budget = 150;
      active_target  = 8;
      for (int offset = 0; offset <= 18; offset++)
        for (int kind = 0; kind < 3; kind++)
          for (int write = 0; write < 2; write++)
            reset_during_access(kind != 1, kind != 0, 1'(write), offset);
      $display("accesses ended by SLVERR: %0d", slave_errors);
      if (slave_errors == 0)
        fail("no access in flight was ended by SLVERR across a core reset");

      // a clean state for the end-of-run drain
      generator_on = 1'b0;
      wait_sent();
      apply_reset(1'b1, 1'b0, 4);
      wait_engine_ready();
      program_timers(15, 2);
      for (int s = 0; s < SLICES; s++)
        push_run(fresh_window(s), 16'($urandom), 3);
    endtask

    task test_storm();
      logic [31:0] data;
      logic [31:0] scratch;
      bit          core;
      bit          axil;
      int          kind;

      program_timers(31, 4);
      episode_budget = 60;
      active_target  = 6;
      scratch        = $urandom;
      reg_write(REG_SCRATCH, scratch);
      for (int round = 0; round < 14; round++) begin
        offer_percent = $urandom_range(100, 50);
        ready_percent = $urandom_range(100, 70);
        generator_on  = 1'b1;
        wait_cycles($urandom_range(300, 30));

        kind = $urandom_range(2, 0);
        core = (kind != 1);
        axil = (kind != 0);
        apply_reset(core, axil, $urandom_range(7, 4));
        reg_read(REG_SCRATCH, data);
        if (last_accept_axil > reset_end_axil + 2)
          fail($sformatf("first access after the reset accepted %0d axil_clk cycles after it ended",
                         last_accept_axil - reset_end_axil));
        if (data != (core ? 32'd0 : scratch))
          fail($sformatf("SCRATCH reads %08h after a reset", data));
        if (core) begin
          program_timers(31, 4);
          scratch = $urandom;
          reg_write(REG_SCRATCH, scratch);
          while (bus.cycle < reset_end_cycle + 100)
            @(posedge bus.core_clk);
          reg_expect(slice_address($urandom_range(SLICES - 1, 0), WORD_STATUS), 1);
        end
      end
      generator_stop();
      ready_percent = 100;
      offer_percent = 100;
    endtask

    // -------------------------------------------------------------------------
    // Sweep: every window, residue and offset, queue fill, status, bus order
    // -------------------------------------------------------------------------

    // STATUS reads 0 until the wheel is cleared (64 writes) and the credits
    // are back (at least 8 pulses), counted from the first sampling edge.
    task status_after_reset(int first_slice);
      logic [31:0] status;
      bit          ready [SLICES];
      int          slice;
      int          polls;

      apply_reset(1'b1, 1'b0, 4);
      foreach (ready[s])
        ready[s] = 1'b0;
      polls = 0;
      while (polls < 200) begin
        for (int i = 0; i < SLICES; i++) begin
          slice = (first_slice + i) % SLICES;
          if (ready[slice])
            continue;
          reg_read(slice_address(slice, WORD_STATUS), status);
          if (status != 32'd0 && status != 32'd1)
            fail($sformatf("slice %0d STATUS reads %08h", slice, status));
          if (status == 32'd1 && bus.cycle < reset_end_cycle + 64 + 8)
            fail($sformatf("slice %0d STATUS set %0d core cycles after the core reset, before its credits",
                           slice, bus.cycle - reset_end_cycle));
          ready[slice] = (status == 32'd1);
          if (i == 0)
            polls++;
        end
        if (ready.and())
          break;
      end
      if (!ready.and())
        fail("STATUS not set in every slice after a core reset");
    endtask

    // AR and AW with W in one cycle; the write is taken first
    task write_read_together(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
                             logic [31:0] read_value, logic [31:0] mask);
      bit          address_done;
      bit          data_done;
      bit          read_done;
      bit          response_done;
      bit          read_data_done;
      longint      write_at;
      longint      read_at;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      logic [31:0] read_data;
      int          waited;

      address_done   = 1'b0;
      data_done      = 1'b0;
      read_done      = 1'b0;
      response_done  = 1'b0;
      read_data_done = 1'b0;
      write_at       = NEVER;
      read_at        = NEVER;
      waited         = 0;
      @(posedge bus.axil_clk);
      inputs.axil_awaddr  = write_address;
      inputs.axil_wdata   = data;
      inputs.axil_wstrb   = 4'hF;
      inputs.axil_araddr  = read_address;
      inputs.axil_awvalid = 1'b1;
      inputs.axil_wvalid  = 1'b1;
      inputs.axil_arvalid = 1'b1;
      inputs.axil_bready  = 1'b1;
      inputs.axil_rready  = 1'b1;
      -> inputs_changed;

      while (!(response_done && read_data_done)) begin
        @(posedge bus.axil_clk);
        if (bus.axil_awvalid && bus.axil_awready) begin
          address_done        = 1'b1;
          inputs.axil_awvalid = 1'b0;
        end
        if (bus.axil_wvalid && bus.axil_wready) begin
          data_done          = 1'b1;
          inputs.axil_wvalid = 1'b0;
        end
        if (address_done && data_done && write_at == NEVER)
          write_at = bus.axil_cycle;
        if (bus.axil_arvalid && bus.axil_arready) begin
          read_done           = 1'b1;
          read_at             = bus.axil_cycle;
          inputs.axil_arvalid = 1'b0;
        end
        if (bus.axil_bvalid && bus.axil_bready && !response_done) begin
          response_done      = 1'b1;
          write_response     = bus.axil_bresp;
          inputs.axil_bready = 1'b0;
        end
        if (bus.axil_rvalid && bus.axil_rready && !read_data_done) begin
          read_data_done     = 1'b1;
          read_response      = bus.axil_rresp;
          read_data          = bus.axil_rdata;
          inputs.axil_rready = 1'b0;
        end
        -> inputs_changed;
        if (++waited > 400)
          fail($sformatf("write to %03h with a read of %03h in the same cycle did not complete",
                         write_address, read_address));
      end

      if (read_at <= write_at)
        fail($sformatf("read of %03h taken before the write to %03h presented in the same cycle",
                       read_address, write_address));
      if (write_response != OKAY || read_response != OKAY)
        fail($sformatf("write to %03h and read of %03h in one cycle answered %0d and %0d",
                       write_address, read_address, write_response, read_response));
      if ((read_data & mask) != (read_value & mask))
        fail($sformatf("read of %03h beside a write to %03h returned %08h, expected %08h",
                       read_address, write_address, read_data, read_value));
      if (write_address[11] && write_address[7:2] == 6'(WORD_TIMEOUT))
        timeout_setting[write_address[10:8]] = int'(data[5:0]);
      reg_expect(write_address, data, (write_address == REG_SCRATCH) ? 32'hFFFF_FFFF : 32'h0000_003F);
    endtask

    // every slice's ingress queue backs up behind a stalled release path
    task queue_backup(bit reorder);
      int          windows [SLICES][4];
      logic [15:0] bases   [SLICES][4];
      longint      stalls;
      logic [15:0] seq;

      foreach (windows[s, k]) begin
        windows[s][k] = fresh_window(s);
        bases[s][k]   = 16'($urandom);
        void'(push_packet(windows[s][k], bases[s][k]));
      end
      wait_sent();
      wait_released(1000);

      stalls           = ingress_stalls;
      ready_forced_low = 1'b1;
      for (int n = 1; n <= 16; n++)
        foreach (windows[s, k]) begin
          seq = bases[s][k] + 16'(n);
          if (reorder)
            seq = (n % 2 == 1) ? seq + 16'd1 : seq - 16'd1;
          void'(push_packet(windows[s][k], seq));
        end
      wait_cycles(700);
      $display("queue backup: %0d in_tready low cycles with the release path stalled", ingress_stalls - stalls);
      if (ingress_stalls - stalls < 100)
        fail("ingress did not back up behind the stalled release path");
      ready_forced_low = 1'b0;
      wait_sent();
      wait_released(4000);
      foreach (windows[s, k])
        push_quiet(windows[s][k]);
      settle();
      wait_released(drain_limit());
    endtask

    // fragment kinds of offsets first..last of one episode
    function void sweep_kinds(ref logic [1:0] frags [$], input int pattern, input int first, input int last);
      int length;
      int stop;
      frags.delete();
      for (int offset = first; offset <= last; offset++)
        frags.push_back(FRAG_NONE);
      case (pattern)
        0: begin
          frags[0] = FRAG_FIRST;
          for (int i = 1; i < frags.size() - 1; i++)
            frags[i] = FRAG_MIDDLE;
          frags[frags.size() - 1] = FRAG_LAST;
        end
        1: begin
          stop = $urandom_range(frags.size() - 1, 10);
          for (int i = $urandom_range(3, 0); i <= stop; i++)
            frags[i] = FRAG_MIDDLE;
          frags[$urandom_range(3, 0)] = FRAG_FIRST;
          frags[stop] = FRAG_LAST;
        end
        2: begin
          for (int i = 0; i < frags.size(); i++) begin
            if ($urandom_range(9, 0) < 5) begin
              length = $urandom_range(6, 2);
              if (i + length > frags.size())
                length = frags.size() - i;
              frags[i] = ($urandom_range(4, 0) == 0) ? FRAG_MIDDLE : FRAG_FIRST;
              for (int j = i + 1; j < i + length; j++)
                frags[j] = FRAG_MIDDLE;
              if ($urandom_range(3, 0) != 0)
                frags[i + length - 1] = FRAG_LAST;
              i += length - 1;
            end
          end
        end
        default:
          foreach (frags[i])
            frags[i] = 2'($urandom);
      endcase
    endfunction

    // One episode of a window: lead packets in order, offsets lead+2 to
    // lead+16 held, then the gap at lead+1 filled. The last round drops a
    // packet and leaves the window to its timer.
    function void sweep_episode(int window, int round, ref step_t steps [$]);
      logic [15:0] base;
      logic [1:0]  frags [$];
      step_t       held [$];
      step_t       swap;
      int          lead;
      int          pattern;
      int          order;
      int          other;
      int          local_window;

      local_window = window / SLICES;
      steps.delete();
      if (board.model.valid[window]) begin
        base = board.model.base[window];
      end else begin
        base = {12'($urandom), 4'((local_window + window % SLICES) % 16)};
        steps.push_back(step(base));
      end
      lead    = (round == 1) ? 1 : (round == 0) ? 0 : $urandom_range(3, 0);
      pattern = (local_window + 3 * round + window % SLICES) % 4;
      order   = (local_window / 4 + round) % 3;
      for (int i = 1; i <= lead; i++)
        steps.push_back(step(base + 16'(i)));

      sweep_kinds(frags, pattern, lead + 2, lead + 16);
      if (round < 2 && (frags[$] == FRAG_FIRST || frags[$] == FRAG_MIDDLE))
        frags[$] = FRAG_LAST;
      foreach (frags[i])
        held.push_back(step(base + 16'(lead + 2 + i), frags[i]));
      if (order == 0)
        held.reverse();
      else if (order == 2)
        for (int i = 0; i < held.size(); i++) begin
          other       = $urandom_range(held.size() - 1, 0);
          swap        = held[i];
          held[i]     = held[other];
          held[other] = swap;
        end
      if (round == 2)
        held.push_back(step(base + 16'(lead + 1), 2'($urandom)));
      else
        held.push_back(step(base + 16'(lead + 1), (frags[0] == FRAG_NONE) ? FRAG_NONE : FRAG_FIRST));
      if (round == 2) begin
        other = $urandom_range(held.size() - 1, 0);
        held.delete(other);
        if (pattern == 3)
          held.delete($urandom_range(held.size() - 1, 0));
      end
      foreach (held[i])
        steps.push_back(held[i]);
    endfunction

    // All 1024 windows in batches of 64 (eight local windows of each
    // slice, both wheel banks), one step of every window of the batch in
    // turn, so each window is revisited after the context bypass.
    task sweep_windows();
      step_t steps [64][$];
      int    windows [64];
      int    longest;

      for (int round = 0; round < 3; round++) begin
        for (int batch = 0; batch < 16; batch++) begin
          longest = 0;
          for (int i = 0; i < 64; i++) begin
            windows[i] = (i % SLICES) + SLICES * (batch + 16 * (i / SLICES));
            sweep_episode(windows[i], round, steps[i]);
            if (steps[i].size() > longest)
              longest = steps[i].size();
          end
          for (int j = 0; j < longest; j++)
            for (int i = 0; i < 64; i++) begin
              if (j < steps[i].size())
                void'(push_packet(windows[i], steps[i][j].seq, steps[i][j].frag));
              if (j == steps[i].size() - 1)
                push_quiet(windows[i]);
            end
        end
        wait_sent(200000);
        wait_released(drain_limit());
        $display("sweep round %0d done at core cycle %0d", round, bus.cycle);
      end
    endtask

    // Every slice, every base residue: a window holding all fifteen offsets
    // past its base, released by the base with distinct handles.
    task full_windows_all_residues();
      int          window;
      logic [15:0] base;

      for (int residue = 0; residue < 16; residue++) begin
        for (int s = 0; s < SLICES; s++) begin
          window = fresh_window(s);
          base   = {12'($urandom), 4'(residue)};
          void'(push_packet(window, base - 16'd1));
          for (int offset = 15; offset >= 1; offset--)
            void'(push_packet(window, base + 16'(offset)));
          push_steps(window, '{step(base)});
        end
        wait_sent();
        wait_released(2000);
      end
    endtask

    // Every slice, every base residue: units at offsets 1 to first-1, a
    // first fragment at first, middles up to a gap, more middles and a last
    // past it. The gap and the base arrive in either order, so that the
    // arrival meets an open run below it or the run is released through it.
    task fragment_runs_across_gap();
      int          window;
      logic [15:0] base;
      int          first;
      int          gap;
      int          stop;
      logic [1:0]  arrival_kinds [4] = '{FRAG_MIDDLE, FRAG_LAST, FRAG_NONE, FRAG_FIRST};
      logic [1:0]  arrival;
      bit          gap_last;

      for (int residue = 0; residue < 16; residue++) begin
        for (int s = 0; s < SLICES; s++) begin
          window   = fresh_window(s);
          base     = {12'($urandom), 4'(residue)};
          first    = 1 + (3 * residue + s) % 6;
          gap      = first + 1 + (residue + 2 * s) % (13 - first);
          stop     = gap + 1 + (residue + s) % (15 - gap);
          if (stop > 15)
            stop = 15;
          arrival  = arrival_kinds[(residue + s) % 4];
          gap_last = ((residue + s / 2) % 2) == 1;
          void'(push_packet(window, base - 16'd1));
          for (int offset = 1; offset < first; offset++)
            void'(push_packet(window, base + 16'(offset)));
          void'(push_packet(window, base + 16'(first), FRAG_FIRST));
          for (int offset = first + 1; offset < gap; offset++)
            void'(push_packet(window, base + 16'(offset), FRAG_MIDDLE));
          for (int offset = gap + 1; offset <= stop; offset++)
            void'(push_packet(window, base + 16'(offset), (offset == stop) ? FRAG_LAST : FRAG_MIDDLE));
          if (gap_last)
            push_steps(window, '{step(base), step(base + 16'(gap), arrival)});
          else
            push_steps(window, '{step(base + 16'(gap), arrival), step(base)});
        end
        wait_sent();
      end
      settle();
      wait_released(drain_limit());
    endtask

    // Every slot of every slice at once. Each window holds offsets 16 down to
    // 2 above a base of residue 0 and then takes offset 1. A second pass does
    // the same above residue 1, so every window holds each of its sixteen
    // slots in one pass or both. The windows take turns packet by packet, so
    // a slot that two windows share returns the other window's handle.
    task slot_store_full();
      logic [15:0] bases [WINDOWS];
      step_t       start [$];

      // A pass holds each window for about 17,000 cycles, well inside a
      // timeout of 62 buckets of 1,024 cycles.
      drain();
      program_timers(1023, 62);
      wait_tick_settled();
      for (int pass = 0; pass < 2; pass++) begin
        for (int w = 0; w < WINDOWS; w++) begin
          start.delete();
          if (pass == 1) begin
            bases[w] = bases[w] + 16'd1;
            start.push_back(step(bases[w]));
          end else if (board.model.valid[w]) begin
            bases[w] = board.model.base[w];
            rebase(start, bases[w], 0);
          end else begin
            bases[w] = {12'($urandom), 4'd0};
            start.push_back(step(bases[w]));
          end
          push_steps(w, start, 1'b0);
        end

        for (int offset = SPAN; offset >= 1; offset--)
          for (int w = 0; w < WINDOWS; w++)
            void'(push_packet(w, bases[w] + 16'(offset)));
        for (int w = 0; w < WINDOWS; w++)
          bases[w] = bases[w] + 16'(SPAN);
        wait_sent(100000);
        wait_released(20000);
      end
    endtask

    task test_sweep();
      logic [31:0] value;
      string       random_state;

      watchdog_limit = 600000;
      for (int s = 0; s < SLICES; s++)
        status_after_reset(s);

      // a write and a read presented together, same and other registers
      value = $urandom;
      write_read_together(REG_SCRATCH, value, REG_SCRATCH, value, 32'hFFFF_FFFF);
      write_read_together(REG_SCRATCH, ~value, REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      value = ~value;
      for (int s = 0; s < SLICES; s++) begin
        write_read_together(slice_address(s, WORD_TIMEOUT), 32'(9 + s), slice_address(s, WORD_TIMEOUT),
                            32'(9 + s), 32'h0000_003F);
        write_read_together(slice_address(s, WORD_TIMEOUT), 32'(20 + s), REG_SCRATCH, value, 32'hFFFF_FFFF);
        value = $urandom;
        write_read_together(REG_SCRATCH, value, slice_address(s, WORD_TIMEOUT), 32'(20 + s), 32'h0000_003F);
      end

      // A packet held behind its pair can wait out the whole release stall,
      // and its timeout, late but never early, may then release it first.
      // The back-up phase therefore runs with 40 buckets of 128 cycles.
      program_timers(127, 40);
      wait_tick_settled();
      queue_backup(1'b0);
      queue_backup(1'b1);

      program_timers(15, 3);
      wait_tick_settled();

      // The directed window patterns leave the random draw of the sweep as it
      // was without them.
      random_state = process::self().get_randstate();
      full_windows_all_residues();
      fragment_runs_across_gap();
      process::self().set_randstate(random_state);

      // an episode holds packets for about 17 x 64 cycles
      program_timers(127, 40);
      wait_tick_settled();
      sweep_windows();
      slot_store_full();
    endtask

    // -------------------------------------------------------------------------
    // Pair streams: one slice at line rate, every window arming and emptying
    // -------------------------------------------------------------------------

    // A pair is s+1 and then s of one window. The window arms its timer on
    // the first packet and empties on the second, and the pair leaves in one
    // in-sequence beat, so the stream leaves the timer wheel with nothing to
    // expire.
    localparam int PAIR_SLICE  = 0;
    localparam int PAIR_PERIOD = 4000;
    localparam int PAIR_SPANS  = 10;

    int          pair_windows [$];
    logic [15:0] pair_base [WINDOWS];
    longint      pair_age_max;
    longint      pair_age_limit;

    // Every window of the range starts from one packet in sequence, or from
    // its base when an earlier part of the run has left it empty.
    task pair_bases(int slice, int first_local = 0, int last_local = 127);
      int window;
      pair_windows.delete();
      for (int local_window = first_local; local_window <= last_local; local_window++) begin
        window              = slice + SLICES * local_window;
        window_used[window] = 1'b1;
        if (board.model.valid[window]) begin
          pair_base[window] = board.model.base[window];
        end else begin
          pair_base[window] = 16'($urandom);
          void'(push_packet(window, pair_base[window]));
        end
        pair_windows.push_back(window);
      end
      wait_sent();
      wait_released(1000);
    endtask

    // a packet ready for every cycle
    function void pair_top_up();
      int window;
      while (send_queue.size() < 8) begin
        window = pair_windows[$urandom_range(pair_windows.size() - 1, 0)];
        void'(push_packet(window, pair_base[window] + 16'd2));
        void'(push_packet(window, pair_base[window] + 16'd1));
        pair_base[window] += 16'd2;
      end
    endfunction

    // A pair's beat is due once its second packet is decided. One still
    // inside pair_age_limit cycles later means that the first packet stayed
    // held, and is found before its timeout could release it.
    function void pair_check_out();
      int     window;
      longint age;
      foreach (pair_windows[i]) begin
        window = pair_windows[i];
        if (board.expected[window].size() > 0) begin
          age = bus.cycle - board.expected[window][0].origin;
          if (age > pair_age_max)
            pair_age_max = age;
          if (age > pair_age_limit)
            fail($sformatf("pair of window %0d not out %0d cycles after its second packet: %s", window,
                           age, describe_beat(board.expected[window][0].data)));
        end
      end
    endfunction

    task pair_cycle();
      pair_top_up();
      @(posedge bus.core_clk);
      pair_check_out();
    endtask

    // lowest accepted rate over 4,000 cycles, at each end of the depth range
    function real pair_lowest_mpps();
      return (ingress_depth >= 20) ? 897.38 : 890.18;
    endfunction

    task test_pair_stream();

      // reset values of TICK_PERIOD and TIMEOUT
      reg_expect(REG_TICK_PERIOD, 32'h0000_03FF);
      reg_expect(slice_address(PAIR_SLICE, WORD_TIMEOUT), 32'd8);

      pair_age_limit = tick_period + 1;
      pair_spans("pair_stream", 0, 127);
    endtask

    // The stream over a range of the slice's windows, in PAIR_SPANS spans
    // from its first accepted packet, each held to the lowest rate of the
    // depth, then EXPIRIES of the slice must read 0. The bases are sent here,
    // ahead of the loops. With its first wait inside them, Verilator 5.046
    // dropped the first count of this task and printed the figures' starting
    // values.
    task pair_spans(string name, int first_local, int last_local);
      longint      start;
      longint      counted;
      longint      packets;
      real         mpps;
      real         lowest;
      logic [31:0] expiries;

      pair_bases(PAIR_SLICE, first_local, last_local);
      pair_age_max = 0;
      counted      = accepted_total;
      while (accepted_total == counted)
        pair_cycle();

      start   = bus.cycle;
      counted = accepted_total;
      lowest  = 1.0e9;
      for (int span = 0; span < PAIR_SPANS; span++) begin
        while (bus.cycle < start + PAIR_PERIOD * (span + 1))
          pair_cycle();
        packets = accepted_total - counted;
        counted = accepted_total;
        mpps    = real'(packets) / (real'(PAIR_PERIOD) * period_ns / 1000.0);
        if (mpps < lowest)
          lowest = mpps;
        $display("%s cycles %0d to %0d: %0d packets, %0.2f Mpps", name, span * PAIR_PERIOD,
                 (span + 1) * PAIR_PERIOD, packets, mpps);
        if (mpps < pair_lowest_mpps())
          fail($sformatf("%s accepted %0d packets in %0d cycles, %0.2f Mpps, below %0.2f", name,
                         packets, PAIR_PERIOD, mpps, pair_lowest_mpps()));
      end
      $display("FIGURE %s_lowest_mpps %0.2f", name, lowest);
      $display("%s: oldest beat inside %0d cycles after its packet", name, pair_age_max);

      wait_sent();
      wait_released(1000);
      reg_read(slice_address(PAIR_SLICE, WORD_EXPIRIES), expiries);
      if (expiries != 0)
        fail($sformatf("EXPIRIES of slice %0d reads %0d after %s", PAIR_SLICE, expiries, name));
    endtask

    // One window of the slice holds a packet behind a gap while the others
    // take the pair stream. The packet must leave as a timeout at most
    // TIMEOUT + 1 buckets after its arrival, plus 65 + 4 cycles for a row of
    // one expiry to drain behind the stream after its tick and one more for
    // an arm that meets the row clear, plus the 20 cycles of the in-sequence
    // path from ingress to release: 3,162 cycles.
    task test_pair_timeout();
      localparam int TICK    = 1023;
      localparam int TIMEOUT = 2;
      localparam int LEAD    = 5000;
      int          held;
      longint      start;
      longint      bound;
      longint      arrival;

      program_timers(TICK, TIMEOUT);
      wait_tick_settled();
      pair_bases(PAIR_SLICE);
      pair_age_limit = tick_period + 1;
      held = pair_windows[$urandom_range(pair_windows.size() - 1, 0)];
      pair_windows = pair_windows.find(window) with (window != held);

      pair_age_max = 0;
      start        = bus.cycle;
      while (bus.cycle < start + LEAD)
        pair_cycle();

      void'(push_packet(held, pair_base[held] + 16'd2));
      push_quiet(held);
      while (!board.waiting_expiry(held))
        pair_cycle();
      arrival = board.arm_cycle[held];
      bound   = longint'(TIMEOUT + 1) * (TICK + 1) + 65 + 4 + 1 + 20;
      while (board.waiting_expiry(held)) begin
        if (bus.cycle > arrival + bound)
          fail($sformatf("window %0d held past a gap since cycle %0d, no timeout within %0d cycles", held,
                         arrival, bound));
        pair_cycle();
      end
      $display("FIGURE pair_timeout_cycles %0d", last_release[held] - arrival);
      $display("pair timeout: window %0d out %0d cycles after its packet, bound %0d", held,
               last_release[held] - arrival, bound);
      $display("pair stream: oldest beat inside %0d cycles after its packet", pair_age_max);
    endtask

    // The pair stream over the 64 windows of one wheel bank (+bank=0 or 1)
    // with buckets of 16 cycles. Every pair arms and clears an entry of the
    // same bank, whose row read and row clear come every 16 cycles, so its
    // clears have the fewest cycles to be written in. A dropped clear costs
    // its row an update cycle only once its window has armed again. TIMEOUT 8
    // keeps a window armed for at least 128 cycles, which no pair outlives,
    // and a pair's beat must leave within half of that.
    task test_pair_bank();
      localparam int TICK    = 15;
      localparam int TIMEOUT = 8;
      int bank;

      bank = 0;
      void'($value$plusargs("bank=%d", bank));
      if (bank < 0 || bank > 1)
        fail($sformatf("no wheel bank %0d", bank));

      program_timers(TICK, TIMEOUT);
      wait_tick_settled();
      pair_age_limit = TIMEOUT * (TICK + 1) / 2;
      pair_spans("pair_bank", 64 * bank, 64 * bank + 63);
    endtask

    // -------------------------------------------------------------------------
    // Re-armed windows: wheel entries left behind under a one-slice stream
    // -------------------------------------------------------------------------

    // Each wheel bank of the slice keeps REARM_HELD windows holding one
    // packet behind a gap. A group of eight packets fills the gap of the two
    // windows of bank 1 that have held longest, which empties them, and holds
    // a packet in two windows of bank 1 that emptied three groups before, then
    // does the same in bank 0. A window holds for 126 cycles, inside the 160
    // that its timeout of 10 buckets of 16 lasts at least, and arms again 26
    // cycles after it empties. The row of its earlier arm comes due 9 to 24
    // cycles into the next hold, and an entry left there would cost the
    // stream one update cycle once it has waited 64. Each bank takes two
    // clears and two arms in four cycles and then has four cycles without an
    // arm, so no clear of the stream finds both places taken, and the second
    // clear of a group waits in the second place.
    localparam int REARM_TICK    = 15;
    localparam int REARM_TIMEOUT = 10;
    localparam int REARM_HELD    = 32;
    localparam int REARM_EMPTY   = 6;
    localparam int REARM_PERIOD  = 2000;
    localparam int REARM_SPANS   = 4;

    // No window expires during the stream and no clear is dropped, so the
    // slice loses no update cycle. A span is allowed one, which can hold
    // in_tready low for 6 cycles: 897.39 Mpps, above the lowest workload
    // rate of 890.18.
    localparam int REARM_LOSS    = 6;

    int rearm_held  [2][$];
    int rearm_empty [2][$];

    // two fills and two holds in each bank, bank 1 first
    function void rearm_group();
      int window;
      for (int bank = 1; bank >= 0; bank--) begin
        for (int i = 0; i < 2; i++) begin
          if (rearm_held[bank].size() >= REARM_HELD) begin
            window = rearm_held[bank].pop_front();
            void'(push_packet(window, pair_base[window] + 16'd1));
            pair_base[window] += 16'd2;
            rearm_empty[bank].push_back(window);
          end else begin
            window = rearm_empty[bank][$];
            void'(push_packet(window, pair_base[window] + 16'd1));
            pair_base[window] += 16'd1;
          end
        end
        for (int i = 0; i < 2; i++) begin
          window = rearm_empty[bank].pop_front();
          void'(push_packet(window, pair_base[window] + 16'd2));
          rearm_held[bank].push_back(window);
        end
      end
    endfunction

    task rearm_cycle();
      if (send_queue.size() < 8)
        rearm_group();
      @(posedge bus.core_clk);
    endtask

    // Last, the window at the top of each bank holds a packet behind a gap
    // and is left quiet while the stream goes on. Its row has at most two
    // windows to expire, and a row ahead of it at most one, so it must leave
    // within TIMEOUT + 1 buckets, 65 + 4 cycles of drain for each window to
    // expire and one for each arm that meets a row clear, and the 20 cycles
    // of the path from ingress to release: 336 cycles.
    task rearm_slice(int slice, int spans, output real lowest, output longint latest);
      longint      start;
      longint      counted;
      longint      packets;
      longint      bound;
      longint      arrival;
      real         mpps;
      real         limit;
      int          probes [2];
      logic [31:0] expiries_before;
      logic [31:0] expiries;

      reg_read(slice_address(slice, WORD_EXPIRIES), expiries_before);
      program_timers(REARM_TICK, REARM_TIMEOUT);
      wait_tick_settled();
      pair_bases(slice);
      for (int bank = 0; bank < 2; bank++) begin
        rearm_held[bank].delete();
        rearm_empty[bank].delete();
        for (int local_window = 0; local_window < REARM_HELD + REARM_EMPTY; local_window++)
          rearm_empty[bank].push_back(slice + SLICES * (64 * bank + local_window));
        probes[bank] = slice + SLICES * (64 * bank + 63);
      end

      counted = accepted_total;
      while (accepted_total == counted)
        rearm_cycle();

      // accepted packets in each span
      start   = bus.cycle;
      counted = accepted_total;
      lowest  = 1.0e9;
      limit   = real'(REARM_PERIOD - REARM_LOSS) / (real'(REARM_PERIOD) * period_ns / 1000.0);
      for (int span = 0; span < spans; span++) begin
        while (bus.cycle < start + REARM_PERIOD * (span + 1))
          rearm_cycle();
        packets = accepted_total - counted;
        counted = accepted_total;
        mpps    = real'(packets) / (real'(REARM_PERIOD) * period_ns / 1000.0);
        if (mpps < lowest)
          lowest = mpps;
        $display("rearm slice %0d cycles %0d to %0d: %0d packets, %0.2f Mpps", slice, span * REARM_PERIOD,
                 (span + 1) * REARM_PERIOD, packets, mpps);
        if (packets < REARM_PERIOD - REARM_LOSS)
          fail($sformatf("rearm in slice %0d accepted %0d packets in %0d cycles, %0.2f Mpps, below %0.2f", slice,
                         packets, REARM_PERIOD, mpps, limit));
      end

      // timeouts behind the stream
      for (int bank = 0; bank < 2; bank++) begin
        void'(push_packet(probes[bank], pair_base[probes[bank]] + 16'd2));
        push_quiet(probes[bank]);
      end
      while (!board.waiting_expiry(probes[0]) || !board.waiting_expiry(probes[1]))
        rearm_cycle();
      bound = longint'(REARM_TIMEOUT + 1) * (REARM_TICK + 1) + 2 * (65 + 4 + 1) + 20;
      while (board.waiting_expiry(probes[0]) || board.waiting_expiry(probes[1])) begin
        foreach (probes[bank]) begin
          arrival = board.arm_cycle[probes[bank]];
          if (board.waiting_expiry(probes[bank]) && bus.cycle > arrival + bound)
            fail($sformatf("window %0d held past a gap since cycle %0d, no timeout within %0d cycles",
                           probes[bank], arrival, bound));
        end
        rearm_cycle();
      end
      latest = 0;
      foreach (probes[bank])
        if (last_release[probes[bank]] - board.arm_cycle[probes[bank]] > latest)
          latest = last_release[probes[bank]] - board.arm_cycle[probes[bank]];

      // every held window filled, then only the two timeouts counted
      for (int bank = 0; bank < 2; bank++)
        foreach (rearm_held[bank][i])
          void'(push_packet(rearm_held[bank][i], pair_base[rearm_held[bank][i]] + 16'd1));
      wait_sent();
      wait_released(1000);
      reg_read(slice_address(slice, WORD_EXPIRIES), expiries);
      if (expiries != expiries_before + 32'd2)
        fail($sformatf("EXPIRIES of slice %0d reads %0d after rearm, not %0d", slice, expiries,
                       expiries_before + 32'd2));
    endtask

    task test_rearm();
      real    lowest;
      longint latest;
      rearm_slice(PAIR_SLICE, REARM_SPANS, lowest, latest);
      $display("FIGURE rearm_lowest_mpps %0.2f", lowest);
      $display("FIGURE rearm_timeout_cycles %0d", latest);
    endtask

    // -------------------------------------------------------------------------
    // Withdrawn expiries and re-armed windows under a one-slice stream
    // -------------------------------------------------------------------------

    int          stream_window;
    logic [15:0] stream_next;
    bit          stream_on;

    // both cases count cycles from the buckets of the first core reset
    task first_bucket_timers(int tick, int timeout);
      if (bus.cycle + 300 > reset_end_cycle + FIRST_BUCKET) begin
        drain();
        apply_reset(1'b1, 1'b0, 4);
        wait_engine_ready();
      end
      program_timers(tick, timeout);
      if (bus.cycle >= reset_end_cycle + FIRST_BUCKET)
        fail("timer settings not written in the first bucket after a core reset");
      wait_tick_settled();
    endtask

    function longint to_tick();
      return cycles_to_tick(reset_end_cycle + FIRST_BUCKET, tick_period);
    endfunction

    // an unused window of one wheel bank of a slice
    function int fresh_bank_window(int slice, int bank);
      int window;
      for (int tries = 0; tries < 400; tries++) begin
        window = slice + SLICES * (64 * bank + $urandom_range(63, 0));
        if (!window_used[window] && !board.model.valid[window] && board.expected[window].size() == 0) begin
          window_used[window] = 1'b1;
          return window;
        end
      end
      fail($sformatf("no unused window left in bank %0d of slice %0d", bank, slice));
      return 0;
    endfunction

    task stream_start(int slice);
      stream_window = fresh_window(slice);
      stream_next   = 16'($urandom);
      void'(push_packet(stream_window, stream_next));
      stream_next++;
      stream_on = 1'b1;
    endtask

    // Two packets stay queued, so the stream misses no cycle whichever of
    // the bench's processes runs first on an edge.
    task stream_cycle();
      while (stream_on && send_queue.size() < 2) begin
        void'(push_packet(stream_window, stream_next));
        stream_next++;
      end
      @(posedge bus.core_clk);
    endtask

    task stream_stop();
      stream_on = 1'b0;
      wait_sent();
    endtask

    // the next packet offered, ahead of the queued stream
    function void push_ahead(int window, logic [15:0] seq);
      send_queue.push_front(sequenced_packet(window, seq, FRAG_NONE));
    endfunction

    // Slice 0 streams in sequence for the whole case, so a packet waits in
    // its ingress queue in every cycle. In each trial two windows of slice 4
    // and one or two of slice 0 hold a packet behind a gap, armed in one
    // bucket. Slice 4 takes its expiries at once, and their beats (cycle T)
    // mark the row. The gap packet of the first window of slice 0 is offered
    // at T + 10, and that of the second at T + 49, 4 cycles later in each
    // trial. Each comes 30 to 45 cycles into the wait of the expiry that the
    // wheel offers for its window, so each packet must go first, and its
    // window leaves in one beat in sequence. Two windows share a bank, and
    // the wheel hands a row over in window order, so the lower one is
    // offered first and the second when the first is withdrawn.
    localparam int EXPIRY_SLICE  = 0;
    localparam int EXPIRY_IDLE   = 4;
    localparam int EXPIRY_TICK   = 199;
    localparam int EXPIRY_TRIALS = 4;

    task expiry_wait_trials(int windows);
      int          offsets [2] = '{10, 49};
      int          marks [2];
      int          held [$];
      int          bank;
      int          swap;
      logic [15:0] base [WINDOWS];
      longint      due;
      longint      apart;

      first_bucket_timers(EXPIRY_TICK, 1);
      stream_start(EXPIRY_SLICE);
      for (int trial = 0; trial < EXPIRY_TRIALS; trial++) begin

        // windows, armed in the middle of one bucket
        marks[0] = fresh_window(EXPIRY_IDLE);
        marks[1] = fresh_window(EXPIRY_IDLE);
        held.delete();
        bank = $urandom_range(1, 0);
        for (int i = 0; i < windows; i++)
          held.push_back(fresh_bank_window(EXPIRY_SLICE, bank));
        if (windows == 2 && held[0] > held[1]) begin
          swap    = held[0];
          held[0] = held[1];
          held[1] = swap;
        end
        foreach (marks[i])
          base[marks[i]] = 16'($urandom);
        foreach (held[i])
          base[held[i]] = 16'($urandom);
        while (to_tick() != (EXPIRY_TICK + 1) / 2)
          stream_cycle();
        push_steps(marks[0], '{step(base[marks[0]]), step(base[marks[0]] + 16'd2)});
        foreach (held[i])
          push_steps(held[i], '{step(base[held[i]]), step(base[held[i]] + 16'd2)}, 1'b0);
        push_steps(marks[1], '{step(base[marks[1]]), step(base[marks[1]] + 16'd2)});

        // timeouts of slice 4
        while (!board.waiting_expiry(marks[0]) || !board.waiting_expiry(marks[1]))
          stream_cycle();
        while (board.waiting_expiry(marks[0]) || board.waiting_expiry(marks[1]))
          stream_cycle();
        due   = (last_release[marks[0]] > last_release[marks[1]]) ? last_release[marks[0]] : last_release[marks[1]];
        apart = last_release[marks[0]] - last_release[marks[1]];
        if (apart > 8 || apart < -8)
          fail($sformatf("timeouts of windows %0d and %0d left %0d cycles apart, not from one row", marks[0],
                         marks[1], apart));

        // gap packets of slice 0
        foreach (held[i]) begin
          while (bus.cycle < due + offsets[i] + 4 * trial - 1)
            stream_cycle();
          push_ahead(held[i], base[held[i]] + 16'd1);
        end
        foreach (held[i])
          while (board.model.held_count[held[i]] > 0 || board.expected[held[i]].size() > 0)
            stream_cycle();
        foreach (held[i])
          $display("expiry_wait trial %0d: timeouts out at cycle %0d, window %0d offered its gap at +%0d, out in sequence at +%0d",
                   trial, due, held[i], offsets[i] + 4 * trial, last_release[held[i]] - due);

        repeat ($urandom_range(400, 300))
          stream_cycle();
      end
      stream_stop();
      wait_released(1000);
    endtask

    task test_expiry_wait();
      int windows;
      windows = 1;
      void'($value$plusargs("windows=%d", windows));
      if (windows < 1 || windows > 2)
        fail($sformatf("expiry_wait takes one or two windows, not %0d", windows));
      expiry_wait_trials(windows);
    endtask

    // In bucket c1, INGRESS_DEPTH - 5 windows of the slice and four more
    // hold a packet behind a gap. In bucket c2 each of the four is filled,
    // which empties it, and holds again, which arms it for c2: 30 cycles
    // later (form A), in the next cycle (B), or after one packet that arms
    // another window of its bank (C). Each group of the four has 20 idle
    // cycles ahead of it, so every clear finds a free place. A stream into
    // the slice runs from 600 cycles before the row of c1 comes due until
    // it has drained. Only the INGRESS_DEPTH - 5 expiries may cost the
    // stream an update cycle, which it absorbs with in_tready high.
    localparam int CLEAR_TICK  = 2047;
    localparam int CLEAR_LEAD  = 600;
    localparam int CLEAR_AFTER = 400;

    task rearm_clear_form(int form, int slice, output longint refused);
      int          held [$];
      int          refilled [4];
      int          others [4];
      logic [15:0] base [WINDOWS];
      longint      stalls;
      longint      start;
      longint      last_expiry;
      longint      accepted;
      longint      bucket_end;
      string       name;

      name = (form == 0) ? "A" : (form == 1) ? "B" : "C";

      // bucket c1, the current one while half of it is left
      if (to_tick() < CLEAR_TICK / 2)
        while (to_tick() != CLEAR_TICK + 1 - 64)
          @(posedge bus.core_clk);
      bucket_end = bus.cycle + to_tick();
      for (int i = 0; i < ingress_depth - 5; i++) begin
        held.push_back(fresh_window(slice));
        base[held[i]] = 16'($urandom);
        push_steps(held[i], '{step(base[held[i]]), step(base[held[i]] + 16'd2)});
      end
      for (int i = 0; i < 4; i++) begin
        refilled[i]       = fresh_bank_window(slice, i % 2);
        base[refilled[i]] = 16'($urandom);
        push_steps(refilled[i], '{step(base[refilled[i]]), step(base[refilled[i]] + 16'd2)}, 1'b0);
        if (form == 2) begin
          others[i]       = fresh_bank_window(slice, i % 2);
          base[others[i]] = 16'($urandom);
          void'(push_packet(others[i], base[others[i]]));
        end
      end
      wait_sent();
      if (bus.cycle >= bucket_end)
        fail($sformatf("rearm_clear form %s: arms of bucket c1 not sent within it", name));

      // bucket c2
      while (bus.cycle < bucket_end + 64)
        @(posedge bus.core_clk);
      for (int i = 0; i < 4; i++) begin
        void'(push_packet(refilled[i], base[refilled[i]] + 16'd1, FRAG_NONE, 20));
        if (form == 2)
          void'(push_packet(others[i], base[others[i]] + 16'd2));
        void'(push_packet(refilled[i], base[refilled[i]] + 16'd4, FRAG_NONE, (form == 0) ? 29 : 0));
      end
      wait_sent();

      // stream across the row of c1
      while (to_tick() != CLEAR_LEAD)
        @(posedge bus.core_clk);
      stream_start(slice);
      wait_sent();
      stalls   = ingress_stalls;
      start    = bus.cycle;
      accepted = accepted_total;
      foreach (held[i])
        while (board.waiting_expiry(held[i]))
          stream_cycle();
      last_expiry = 0;
      foreach (held[i])
        if (last_release[held[i]] > last_expiry)
          last_expiry = last_release[held[i]];
      repeat (CLEAR_AFTER)
        stream_cycle();
      stream_stop();
      refused = ingress_stalls - stalls;
      $display("rearm_clear form %s in slice %0d: %0d packets in %0d cycles, %0d expiries out by +%0d, in_tready low in %0d offered cycles",
               name, slice, accepted_total - accepted, bus.cycle - start, held.size(), last_expiry - start, refused);

      // gaps filled
      for (int i = 0; i < 4; i++) begin
        void'(push_packet(refilled[i], base[refilled[i]] + 16'd3));
        if (form == 2)
          void'(push_packet(others[i], base[others[i]] + 16'd1));
      end
      wait_sent();
      wait_released(1000);
    endtask

    task rearm_clear_forms();
      longint refused;
      string  misses;

      first_bucket_timers(CLEAR_TICK, 1);
      misses = "";
      for (int form = 0; form < 3; form++) begin
        rearm_clear_form(form, 5 + form, refused);
        if (refused > 0)
          misses = {misses, $sformatf(" form %s %0d", (form == 0) ? "A" : (form == 1) ? "B" : "C", refused)};
      end
      if (misses != "")
        fail($sformatf("rearm_clear: in_tready low during the stream, offered cycles refused by form:%s", misses));
    endtask

    task test_rearm_clear();
      rearm_clear_forms();
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    task run();

      // power-on reset, judged by nothing before it ends
      repeat (2) @(posedge bus.axil_clk);
      apply_reset(1'b1, 1'b1, 8);
      judging = 1'b1;
      wait_engine_ready();

      case (test_name)
        "workload":  test_workload();
        "windows":   test_windows();
        "fragments": test_fragments();
        "slots":     test_slots();
        "timeouts":  test_timeouts();
        "registers": test_registers();
        "parser":    test_parser();
        "resets":    test_resets();
        "storm":     test_storm();
        "latency":   test_latency();
        "stalls":    test_stalls();
        "sweep":     test_sweep();
        "rearm":     test_rearm();
        "expiry_wait": test_expiry_wait();
        "rearm_clear": test_rearm_clear();
        "pair_stream":  test_pair_stream();
        "pair_timeout": test_pair_timeout();
        "pair_bank":    test_pair_bank();
        default:     fail($sformatf("unknown test %s", test_name));
      endcase

      // every handle out exactly once, and the counters agree
      drain();
      if (board.outstanding != 0 || board.held_windows() != 0)
        fail("packets left inside the engine at the end of the run");
      check_counters();
      $display("FIGURE cycles %0d", bus.cycle);
      $display("handles released %0d, beats %0d, accepted %0d", board.handles_released, board.beats, accepted_total);
      event_summary();
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
