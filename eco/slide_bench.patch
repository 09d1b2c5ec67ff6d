diff -ruN a/model/rob_model_pkg.sv b/model/rob_model_pkg.sv
--- a/model/rob_model_pkg.sv
+++ b/model/rob_model_pkg.sv
@@ -12,6 +12,7 @@
   localparam int WINDOWS = 1024;
   localparam int SLICES  = 8;
   localparam int SPAN    = 16;
+  localparam int REACH   = 64;
 
   localparam logic [2:0] KIND_IN_SEQUENCE = 3'd0;
   localparam logic [2:0] KIND_TIMEOUT     = 3'd1;
@@ -38,6 +39,14 @@
     logic [1:0]  frag;
   } parse_t;
 
+  // +revision=slide selects the slide revision, the default is base
+  function automatic string revision_name();
+    string name;
+    name = "base";
+    void'($value$plusargs("revision=%s", name));
+    return name;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Release beat coding
   // ---------------------------------------------------------------------------
@@ -138,6 +147,9 @@
 
   class rob_model;
 
+    // distances 17 to 64 slide the window instead of flushing it
+    bit          slide;
+
     // window state
     bit          valid       [WINDOWS];
     logic [15:0] base        [WINDOWS];
@@ -154,6 +166,7 @@
     logic [31:0] expiries   [SLICES];
     logic [31:0] duplicates [SLICES];
     logic [31:0] late       [SLICES];
+    logic [7:0]  slides     [SLICES];
     logic [31:0] ingress;
     logic [31:0] bypassed;
 
@@ -161,6 +174,7 @@
     logic [127:0] beats [$];
 
     function new();
+      slide = (revision_name() == "slide");
       reset();
     endfunction
 
@@ -180,6 +194,7 @@
         expiries[s]   = 0;
         duplicates[s] = 0;
         late[s]       = 0;
+        slides[s]     = 0;
       end
       ingress  = 0;
       bypassed = 0;
@@ -230,6 +245,8 @@
           scan(window);
         if (held[window][seq[3:0]])
           written[slice]++;
+      end else if (slide && distance <= 16'(REACH)) begin
+        slide_window(window, seq, handle, frag);
       end else if (distance <= 16'd65471) begin
         flushes[slice]++;
         release_all(window, KIND_FLUSH);
@@ -244,6 +261,33 @@
       end
     endfunction
 
+    // slide of the slide revision (section 3.7)
+    function void slide_window(int window, logic [15:0] seq, logic [23:0] handle, logic [1:0] frag);
+      item_t       items [$];
+      int          slice;
+      logic [15:0] old_base;
+      logic [15:0] distance;
+
+      slice    = window % SLICES;
+      old_base = base[window];
+      if (slides[slice] != 8'hFF)
+        slides[slice]++;
+
+      collect(window, 1'b0, items);
+      void'(release_units(window, items, KIND_FLUSH, 1'b0));
+      base[window] = seq - 16'(SPAN);
+      if (items.size() > 0 && 16'(items[$].seq - old_base) > 16'(base[window] - old_base))
+        base[window] = items[$].seq;
+
+      // nothing is held now, so the first gap is at distance 1
+      distance = seq - base[window];
+      insert(window, seq, handle, frag);
+      if (distance == 16'd1)
+        scan(window);
+      if (held[window][seq[3:0]])
+        written[slice]++;
+    endfunction
+
     // timer expiry of a window; returns 1 when it was acted on
     function bit expire(int window);
       beats.delete();
diff -ruN a/tb/rob_bench_pkg.sv b/tb/rob_bench_pkg.sv
--- a/tb/rob_bench_pkg.sv
+++ b/tb/rob_bench_pkg.sv
@@ -246,6 +246,17 @@
     string       failure;
     longint      last_origin;
 
+    // Windows whose packet meets a timer expiry of the same window. Both
+    // orders are allowed, so their beats are kept and the order is settled
+    // once all of them are out.
+    bit          race_handles [logic [23:0]];
+    bit          captured [WINDOWS];
+    packet_t     race_packet [WINDOWS];
+    longint      race_cycle [WINDOWS];
+    logic [127:0] captured_beats [WINDOWS][$];
+    longint      captured_cycles [WINDOWS][$];
+    int          captured_handles [WINDOWS];
+
     // figures
     int          latency_max [SLICES];
     longint      beats;
@@ -271,7 +282,12 @@
         expected[w].delete();
         arm_cycle[w]    = 0;
         expiry_beats[w] = 0;
+        captured[w]     = 1'b0;
+        captured_beats[w].delete();
+        captured_cycles[w].delete();
+        captured_handles[w] = 0;
       end
+      race_handles.delete();
       for (int s = 0; s < SLICES; s++)
         expiry_windows[s] = 0;
       bypass_expected.delete();
@@ -304,6 +320,12 @@
       handle      = packet.user[23:0];
       held_before = model.held_count[window];
       accepted++;
+      if (race_handles.exists(handle)) begin
+        captured[window]    = 1'b1;
+        race_packet[window] = packet;
+        race_cycle[window]  = cycle;
+        return;
+      end
       model.accept(window, packet.data, packet.user[39:24], handle);
       if (held_before == 0 && model.held_count[window] > 0)
         arm_cycle[window] = cycle;
@@ -415,6 +437,13 @@
         return 1'b1;
       end
 
+      if (captured[window] && expected[window].size() == 0) begin
+        captured_beats[window].push_back(beat);
+        captured_cycles[window].push_back(cycle);
+        captured_handles[window] += count;
+        return 1'b1;
+      end
+
       if (expected[window].size() == 0) begin
         failure = $sformatf("unexpected beat, window %0d expects nothing: %s", window, describe_beat(beat));
         return 1'b0;
diff -ruN a/tb/rob_tests_pkg.sv b/tb/rob_tests_pkg.sv
--- a/tb/rob_tests_pkg.sv
+++ b/tb/rob_tests_pkg.sv
@@ -395,8 +395,10 @@
       return (setting == 0) ? 1 : (setting == 63) ? 62 : setting;
     endfunction
 
-    // bounds from the settings at arming and now, whichever is wider
-    function bit expire_window(int window);
+    // Bounds from the settings at arming and now, whichever is wider. Ticks
+    // dropped while a stalled slice drains a row make timeouts later, so the
+    // release-bus stalls from stalls_from on widen the late bound.
+    function bit expire_window(int window, longint stalls_from = -1);
       int armed;
       int now;
       armed = effective_timeout(arm_timeout[window]);
@@ -404,7 +406,7 @@
       return board.expire(window, (armed < now) ? armed : now, (armed > now) ? armed : now,
                           (arm_tick[window] < tick_period) ? arm_tick[window] : tick_period,
                           (arm_tick[window] > tick_period) ? arm_tick[window] : tick_period,
-                          ready_low_cycles, tick_allowance(window));
+                          (stalls_from < 0) ? ready_low_cycles : stalls_from, tick_allowance(window));
     endfunction
 
     task wait_cycles(int count);
@@ -497,6 +499,7 @@
 
     // sequence numbers and fragment kinds of one window's episode
     function void plan_episode(int window);
+      logic [15:0] start;
       logic [15:0] base;
       logic [15:0] seqs  [$];
       logic [1:0]  frags [$];
@@ -507,8 +510,17 @@
       int          length;
       int          other;
       int          position;
+      int          jump;
 
-      base  = board.model.valid[window] ? board.model.base[window] : 16'($urandom);
+      // In the slide revision some episodes open with a jump of 17 to 64,
+      // which slides the window, and go on behind the held arrival.
+      start = board.model.valid[window] ? board.model.base[window] : 16'($urandom);
+      base  = start;
+      jump  = 0;
+      if (board.model.slide && $urandom_range(99, 0) < 30) begin
+        jump = $urandom_range(REACH, SPAN + 1);
+        base = start + 16'(jump - SPAN);
+      end
       count = $urandom_range(12, 2);
       style = $urandom_range(9, 0);
       for (int i = 1; i <= count; i++) begin
@@ -575,9 +587,14 @@
         frags.push_back(FRAG_NONE);
       end
 
+      if (jump > 0) begin
+        seqs.push_front(start + 16'(jump));
+        frags.push_front(FRAG_NONE);
+      end
+
       // a new window starts in order at the planned base
       if (!board.model.valid[window]) begin
-        seqs.push_front(base);
+        seqs.push_front(start);
         frags.push_front(FRAG_NONE);
       end
 
@@ -994,8 +1011,8 @@
     // -------------------------------------------------------------------------
 
     function void event_summary();
-      logic [31:0] totals [7];
-      totals = '{0, 0, 0, 0, 0, 0, 0};
+      logic [31:0] totals [8];
+      totals = '{0, 0, 0, 0, 0, 0, 0, 0};
       for (int s = 0; s < SLICES; s++) begin
         totals[0] += board.model.packets[s];
         totals[1] += board.model.written[s];
@@ -1004,9 +1021,11 @@
         totals[4] += board.model.expiries[s];
         totals[5] += board.model.duplicates[s];
         totals[6] += board.model.late[s];
+        totals[7] += 32'(board.model.slides[s]);
       end
-      $display("since the last core reset: packets %0d held %0d released %0d flushes %0d expiries %0d duplicates %0d late %0d bypass %0d",
-               totals[0], totals[1], totals[2], totals[3], totals[4], totals[5], totals[6], board.model.bypassed);
+      $display("since the last core reset: packets %0d held %0d released %0d flushes %0d expiries %0d duplicates %0d late %0d slides %0d bypass %0d",
+               totals[0], totals[1], totals[2], totals[3], totals[4], totals[5], totals[6], totals[7],
+               board.model.bypassed);
     endfunction
 
     task check_counters();
@@ -1021,6 +1040,7 @@
         reg_expect(slice_address(s, WORD_EXPIRIES), board.model.expiries[s]);
         reg_expect(slice_address(s, WORD_DUPLICATES), board.model.duplicates[s]);
         reg_expect(slice_address(s, WORD_LATE), board.model.late[s]);
+        reg_expect(slice_address(s, WORD_SLIDES), 32'(board.model.slides[s]));
       end
     endtask
 
@@ -1048,10 +1068,11 @@
 
     // decides the steps on a private model and checks the last step's beats
     function void model_example(logic [15:0] base, step_t steps [$], string expected,
-                                          logic [15:0] base_after);
+                                          logic [15:0] base_after, bit slide = 1'b0);
       rob_model private_model;
       string    result;
-      private_model = new();
+      private_model       = new();
+      private_model.slide = slide;
       private_model.decide(0, base, 24'h1, FRAG_NONE);
       foreach (steps[i]) begin
         private_model.beats.delete();
@@ -1183,6 +1204,8 @@
                  first_refusal, first_refusal_busy);
       if (mpps < 900.0)
         fail($sformatf("throughput %0.1f Mpps below 900", mpps));
+      if (board.model.slide)
+        check_slides_seen(100);
 
       // idle slices: register data bits, full windows, runs across a gap
       drain();
@@ -1246,7 +1269,7 @@
     task window_edges(logic [15:0] base);
       int window;
 
-      // 16 past the base is held, 17, 64 and 65 past flush
+      // 16 past the base is held, 65 past flushes, 17 and 64 past flush or slide
       window = fresh_window($urandom_range(7, 0));
       push_steps(window, '{step(base), step(base + 16'd16)}, 1'b0);
       push_run(window, base + 16'd1, 15);
@@ -1325,7 +1348,7 @@
       window_edges(16'($urandom));
       window_edges(16'(65520 + $urandom_range(15, 0)));
 
-      // 17 to 64 past the base flush: slides belong to another revision
+      // 17 to 64 past the base flush in the base revision and slide in the slide revision
       for (int distance = 17; distance <= 64; distance++) begin
         window = fresh_window(distance % SLICES);
         base   = 16'($urandom);
@@ -1349,8 +1372,12 @@
 
     // A flush 33 to 48 past the last episode's base releases whatever it
     // left held and starts the next episode at a base of the given residue.
+    // The window may have moved up to 16 past that base, and the slide
+    // revision slides up to 64 past, so there the flush is 81 to 96 past.
     function void rebase(ref step_t steps [$], ref logic [15:0] base, input int residue);
-      base = base + 16'd33 + 16'(4'(residue) - 4'(base + 16'd33));
+      logic [15:0] leap;
+      leap = board.model.slide ? 16'(REACH + SPAN + 1) : 16'd33;
+      base = base + leap + 16'(4'(residue) - 4'(base + leap));
       steps.push_back(step(base));
     endfunction
 
@@ -2788,6 +2815,729 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // Slide revision: decision at distances 17 to 64, counter, meetings
+    // -------------------------------------------------------------------------
+
+    int slide_slice;
+
+    // a slice for the next directed window, all eight in turn
+    function int next_slice();
+      slide_slice = (slide_slice + 1) % SLICES;
+      return slide_slice;
+    endfunction
+
+    function void check_slides_seen(int least);
+      int total;
+      total = 0;
+      for (int s = 0; s < SLICES; s++)
+        total += int'(board.model.slides[s]);
+      $display("slides since the last core reset: %0d", total);
+      if (total < least)
+        fail($sformatf("only %0d slides since the last core reset, at least %0d wanted", total, least));
+    endfunction
+
+    // base that a fresh window has after the steps, on a model of the bench's revision
+    function logic [15:0] base_after(step_t steps [$]);
+      rob_model private_model;
+      private_model       = new();
+      private_model.slide = board.model.slide;
+      foreach (steps[i])
+        private_model.decide(0, steps[i].seq, 24'(i + 1), steps[i].frag);
+      return private_model.base[0];
+    endfunction
+
+    // The steps, then a duplicate of the base they leave and the number
+    // after it. A base off by one turns the duplicate into a late or an
+    // in-sequence packet.
+    function void push_probed(int window, step_t steps [$], bit last = 1'b1);
+      logic [15:0] base;
+      base = base_after(steps);
+      push_steps(window, steps, 1'b0);
+      push_steps(window, '{step(base), step(base + 16'd1)}, last);
+    endfunction
+
+    // fragment kinds at random, with a few runs
+    function logic [1:0] random_kind();
+      case ($urandom_range(5, 0))
+        0, 1, 2: return FRAG_NONE;
+        3:       return FRAG_FIRST;
+        4:       return FRAG_MIDDLE;
+        default: return FRAG_LAST;
+      endcase
+    endfunction
+
+    // offsets 16, 17, 64 and 65 over an empty, a sparse, a full and a top-held window
+    task slide_edges(logic [15:0] base);
+      int    distances [4] = '{16, 17, 64, 65};
+      step_t steps [$];
+      int    window;
+
+      foreach (distances[i])
+        for (int pattern = 0; pattern < 4; pattern++) begin
+          window = fresh_window(next_slice());
+          steps  = '{step(base)};
+          case (pattern)
+            1: steps.push_back(step(base + 16'd2));
+            2: for (int offset = 16; offset >= 2; offset--)
+                 steps.push_back(step(base + 16'(offset)));
+            3: steps.push_back(step(base + 16'd16));
+            default: ;
+          endcase
+          steps.push_back(step(base + 16'(distances[i])));
+          push_probed(window, steps);
+        end
+      settle();
+    endtask
+
+    // every distance 17 to 64 over random held sets, the lowest offset left open
+    task slide_every_distance();
+      step_t steps [$];
+      int    window;
+      logic [15:0] base;
+
+      for (int distance = SPAN + 1; distance <= REACH; distance++)
+        for (int variant = 0; variant < 3; variant++) begin
+          window = fresh_window(next_slice());
+          base   = {12'($urandom), 4'(distance + 5 * variant)};
+          steps  = '{step(base)};
+          for (int offset = SPAN; offset >= 2; offset--)
+            if ((variant == 1) ? ($urandom_range(3, 0) != 0) : (variant == 2) ? ($urandom_range(3, 0) == 0) : 1'b0)
+              steps.push_back(step(base + 16'(offset), random_kind()));
+          steps.push_back(step(base + 16'(distance), random_kind()));
+          push_probed(window, steps);
+        end
+      settle();
+    endtask
+
+    // The new base is the higher of s-16 and the highest held number: the
+    // highest held offset e against arrivals at e+15, e+16 and e+17.
+    task slide_base_choice();
+      step_t steps [$];
+      int    window;
+      int    distance;
+      logic [15:0] base;
+
+      for (int highest = 1; highest <= SPAN; highest++)
+        for (int delta = 15; delta <= 17; delta++) begin
+          distance = highest + delta;
+          if (distance <= SPAN || distance > REACH)
+            continue;
+          window = fresh_window(next_slice());
+          base   = 16'($urandom);
+          steps  = '{step(base)};
+          if (highest > 3)
+            steps.push_back(step(base + 16'(highest / 2)));
+          steps.push_back(step(base + 16'(highest), (highest == 1) ? FRAG_FIRST : FRAG_NONE));
+          steps.push_back(step(base + 16'(distance)));
+          push_probed(window, steps);
+        end
+      settle();
+    endtask
+
+    // the examples of the slide revision, on the model and on the engine
+    task slide_examples();
+      step_t examples [7][$];
+      string results  [7];
+      logic [15:0] bases [7];
+      int    window;
+
+      examples[0] = '{step(26)};
+      examples[1] = '{step(27)};
+      examples[2] = '{step(74)};
+      examples[3] = '{step(75)};
+      examples[4] = '{step(12), step(20), step(30)};
+      examples[5] = '{step(12), step(26), step(27)};
+      examples[6] = '{step(12, FRAG_FIRST), step(13, FRAG_MIDDLE), step(40, FRAG_LAST)};
+      results[0]  = "";
+      results[1]  = "";
+      results[2]  = "";
+      results[3]  = "in_sequence:75:1";
+      results[4]  = "flush:12:1 flush:20:1";
+      results[5]  = "flush:12:1 flush:26:1 in_sequence:27:1";
+      results[6]  = "incomplete:12:2:run";
+      bases       = '{10, 11, 58, 75, 20, 27, 24};
+      foreach (examples[i]) begin
+        model_example(10, examples[i], results[i], bases[i], 1'b1);
+        window = fresh_window(next_slice());
+        void'(push_packet(window, 16'd10));
+        push_steps(window, examples[i]);
+      end
+      settle();
+    endtask
+
+    // Held runs meet a slide: complete and unfinished, longer than a beat,
+    // orphans, and arrivals at d' = 1 or later that would continue a run.
+    task slide_runs();
+      step_t cases [14][$];
+      step_t steps [$];
+      logic [1:0] frags [$];
+      int    window;
+      int    distance;
+      logic [15:0] base;
+      logic [15:0] new_base;
+
+      cases[0]  = '{step(3, FRAG_FIRST), step(4, FRAG_MIDDLE), step(5, FRAG_LAST), step(30)};
+      cases[1]  = '{step(3, FRAG_FIRST), step(4, FRAG_MIDDLE), step(30)};
+      cases[2]  = '{step(7, FRAG_LAST), step(6, FRAG_MIDDLE), step(5, FRAG_MIDDLE), step(4, FRAG_MIDDLE),
+                    step(3, FRAG_MIDDLE), step(2, FRAG_FIRST), step(40)};
+      cases[3]  = '{step(2, FRAG_FIRST), step(3, FRAG_MIDDLE), step(4, FRAG_MIDDLE), step(5, FRAG_MIDDLE),
+                    step(6, FRAG_MIDDLE), step(7, FRAG_MIDDLE), step(40)};
+      cases[4]  = '{step(3, FRAG_MIDDLE), step(4, FRAG_LAST), step(25)};
+      cases[5]  = '{step(2), step(3), step(4, FRAG_FIRST), step(5, FRAG_LAST), step(7, FRAG_FIRST),
+                    step(8, FRAG_MIDDLE), step(10), step(11, FRAG_LAST), step(50)};
+      cases[6]  = '{step(16, FRAG_FIRST), step(17, FRAG_LAST)};
+      cases[7]  = '{step(15, FRAG_FIRST), step(16, FRAG_MIDDLE), step(17, FRAG_MIDDLE)};
+      cases[8]  = '{step(16, FRAG_FIRST), step(17, FRAG_FIRST)};
+      cases[9]  = '{step(16, FRAG_FIRST), step(17)};
+      cases[10] = '{step(2, FRAG_FIRST), step(3, FRAG_MIDDLE), step(40, FRAG_LAST)};
+      cases[11] = '{step(10, FRAG_FIRST), step(11, FRAG_MIDDLE), step(28, FRAG_MIDDLE), step(13, FRAG_FIRST),
+                    step(14, FRAG_MIDDLE), step(15, FRAG_MIDDLE), step(16, FRAG_MIDDLE), step(17, FRAG_MIDDLE),
+                    step(18, FRAG_MIDDLE), step(19, FRAG_MIDDLE), step(20, FRAG_MIDDLE), step(21, FRAG_MIDDLE),
+                    step(22, FRAG_MIDDLE), step(23, FRAG_MIDDLE), step(24, FRAG_MIDDLE), step(25, FRAG_MIDDLE),
+                    step(26, FRAG_MIDDLE), step(27, FRAG_MIDDLE), step(29, FRAG_LAST)};
+      cases[12] = '{step(14, FRAG_FIRST), step(15, FRAG_MIDDLE), step(16, FRAG_MIDDLE), step(20, FRAG_LAST),
+                    step(17, FRAG_FIRST), step(18, FRAG_MIDDLE), step(19, FRAG_MIDDLE)};
+      cases[13] = '{step(16, FRAG_LAST), step(15, FRAG_MIDDLE), step(14, FRAG_FIRST), step(17, FRAG_LAST)};
+
+      foreach (cases[i]) begin
+        window = fresh_window(next_slice());
+        base   = 16'($urandom);
+        steps  = '{step(base)};
+        foreach (cases[i][j])
+          steps.push_back(step(base + cases[i][j].seq, cases[i][j].frag));
+        push_probed(window, steps);
+      end
+
+      // random held kinds, then the numbers behind the arrival so that the
+      // scan, not the timer, releases it
+      for (int n = 0; n < 48; n++) begin
+        window   = fresh_window(next_slice());
+        base     = 16'($urandom);
+        distance = $urandom_range(REACH, SPAN + 1);
+        steps    = '{step(base)};
+        sweep_kinds(frags, n % 4, 2, SPAN);
+        foreach (frags[i])
+          if ($urandom_range(4, 0) != 0)
+            steps.push_back(step(base + 16'(i + 2), frags[i]));
+        steps.push_back(step(base + 16'(distance), random_kind()));
+        new_base = base_after(steps);
+        for (int offset = 1; offset < int'(16'(base + 16'(distance) - new_base)) && offset < SPAN; offset++)
+          steps.push_back(step(new_base + 16'(offset), random_kind()));
+        push_probed(window, steps);
+      end
+      settle();
+    endtask
+
+    // Back-to-back packets of one window around its slides, so each decision
+    // takes the base that the slide one cycle earlier wrote.
+    task slide_chains();
+      int          window;
+      int          windows [4];
+      logic [15:0] seqs [4];
+      logic [15:0] seq;
+      int          jump;
+
+      // a slide in every packet, some jumps past 64 flush instead
+      for (int s = 0; s < SLICES; s++) begin
+        window = fresh_window(s);
+        seq    = 16'($urandom);
+        void'(push_packet(window, seq));
+        for (int n = 0; n < 40; n++) begin
+          jump = ($urandom_range(7, 0) == 0) ? $urandom_range(REACH, REACH - SPAN + 1) : $urandom_range(REACH - SPAN, SPAN + 1);
+          seq  = seq + 16'(jump);
+          void'(push_packet(window, seq, random_kind()));
+        end
+        push_quiet(window);
+      end
+
+      // a slide, then packets at and around the new base
+      for (int n = 0; n < 64; n++) begin
+        window = fresh_window(next_slice());
+        seq    = 16'($urandom);
+        push_steps(window, '{step(seq), step(seq + 16'(n % 3 + 2)), step(seq + 16'(n % 5 + 5))}, 1'b0);
+        seq = seq + 16'($urandom_range(REACH, SPAN + 1));
+        void'(push_packet(window, seq, random_kind()));
+        for (int k = 0; k < 3; k++) begin
+          case ($urandom_range(8, 0))
+            0: seq = seq - 16'd17;
+            1: seq = seq - 16'd16;
+            2: seq = seq - 16'd15;
+            3: seq = seq - 16'd14;
+            4: seq = seq;
+            5: seq = seq + 16'd1;
+            6: seq = seq + 16'($urandom_range(REACH - SPAN, SPAN + 1));
+            7: seq = seq + 16'($urandom_range(400, REACH + 1));
+            default: seq = seq - 16'($urandom_range(REACH, SPAN + 1));
+          endcase
+          void'(push_packet(window, seq, random_kind()));
+        end
+        push_quiet(window);
+      end
+
+      // four windows of one slice sliding in turn
+      foreach (windows[i]) begin
+        windows[i] = fresh_window(5);
+        seqs[i]    = 16'($urandom);
+        void'(push_packet(windows[i], seqs[i]));
+      end
+      for (int n = 0; n < 24; n++)
+        foreach (windows[i]) begin
+          seqs[i] = seqs[i] + 16'($urandom_range(REACH - SPAN, SPAN + 1));
+          void'(push_packet(windows[i], seqs[i]));
+        end
+      foreach (windows[i])
+        push_quiet(windows[i]);
+      settle();
+    endtask
+
+    task test_slide_windows();
+      program_timers(31, 8);
+      slide_examples();
+      slide_edges(16'($urandom));
+      slide_edges(16'(65520 + $urandom_range(15, 0)));
+      slide_edges(16'(65535 - $urandom_range(63, 17)));
+      slide_every_distance();
+      slide_base_choice();
+      slide_runs();
+      slide_chains();
+      if (board.model.slide)
+        check_slides_seen(400);
+    endtask
+
+    // -------------------------------------------------------------------------
+    // Slide revision: slots, stalled release, timer
+    // -------------------------------------------------------------------------
+
+    // Full windows, then arrivals 18 to 32 past the base, whose slots are
+    // those of packets that the slide itself releases. With stall set the
+    // release bus is held low while they arrive.
+    task slide_into_released_slots(bit stall);
+      int          windows [$];
+      logic [15:0] bases   [$];
+      int          window;
+
+      for (int distance = 18; distance <= 32; distance++) begin
+        window = fresh_window(distance % SLICES);
+        windows.push_back(window);
+        bases.push_back(16'($urandom));
+        void'(push_packet(window, bases[$]));
+        for (int offset = SPAN; offset >= 2; offset--)
+          void'(push_packet(window, bases[$] + 16'(offset)));
+      end
+      wait_sent();
+      wait_released(400);
+
+      if (stall)
+        ready_forced_low = 1'b1;
+      foreach (windows[i])
+        void'(push_packet(windows[i], bases[i] + 16'(18 + i)));
+      if (stall) begin
+        wait_cycles(80);
+        ready_forced_low = 1'b0;
+      end
+      wait_sent();
+      foreach (windows[i]) begin
+        for (int offset = 17; offset < 18 + i; offset++)
+          void'(push_packet(windows[i], bases[i] + 16'(offset)));
+        push_quiet(windows[i]);
+      end
+      settle();
+      wait_released(drain_limit());
+    endtask
+
+    // A gap fill releases a full window, and the next packet of the window
+    // slides it at once, into a slot that the release has not read yet.
+    task slide_into_unread_slots(bit stall);
+      int          windows [$];
+      logic [15:0] bases   [$];
+      int          window;
+
+      for (int jump = 18; jump <= 32; jump++) begin
+        window = fresh_window((jump + 3) % SLICES);
+        windows.push_back(window);
+        bases.push_back(16'($urandom));
+        void'(push_packet(window, bases[$]));
+        for (int offset = 2; offset <= SPAN; offset++)
+          void'(push_packet(window, bases[$] + 16'(offset)));
+      end
+      wait_sent();
+      wait_released(400);
+
+      if (stall)
+        ready_forced_low = 1'b1;
+      foreach (windows[i]) begin
+        void'(push_packet(windows[i], bases[i] + 16'd1));
+        void'(push_packet(windows[i], bases[i] + 16'(SPAN + 18 + i)));
+      end
+      if (stall) begin
+        wait_cycles(80);
+        ready_forced_low = 1'b0;
+      end
+      wait_sent();
+      foreach (windows[i]) begin
+        for (int offset = 19 + i; offset < SPAN + 18 + i; offset++)
+          void'(push_packet(windows[i], bases[i] + 16'(offset)));
+        push_quiet(windows[i]);
+      end
+      settle();
+      wait_released(drain_limit());
+    endtask
+
+    // Slides in every slice while the release bus is stalled: the beats wait
+    // and the ingress backs up, and nothing is lost.
+    task slide_backup();
+      int          windows [SLICES][4];
+      logic [15:0] seqs    [SLICES][4];
+      longint      stalls;
+      longint      stalls_from;
+
+      foreach (windows[s, k]) begin
+        windows[s][k] = fresh_window(s);
+        seqs[s][k]    = 16'($urandom);
+        push_steps(windows[s][k], '{step(seqs[s][k]), step(seqs[s][k] + 16'd2), step(seqs[s][k] + 16'd3, FRAG_FIRST)},
+                   1'b0);
+      end
+      wait_sent();
+      wait_released(1000);
+
+      stalls           = ingress_stalls;
+      stalls_from      = ready_low_cycles;
+      ready_forced_low = 1'b1;
+      for (int n = 0; n < 12; n++)
+        foreach (windows[s, k]) begin
+          seqs[s][k] = seqs[s][k] + 16'((n == 0) ? $urandom_range(REACH, SPAN + 1) : $urandom_range(REACH - SPAN, SPAN + 1));
+          void'(push_packet(windows[s][k], seqs[s][k], random_kind()));
+        end
+      wait_cycles(600);
+      $display("slide backup: %0d in_tready low cycles with the release path stalled", ingress_stalls - stalls);
+      if (ingress_stalls - stalls < 100)
+        fail("ingress did not back up behind slides with the release path stalled");
+      ready_forced_low = 1'b0;
+      wait_sent();
+      wait_released(4000);
+      foreach (windows[s, k])
+        if (board.model.held_count[windows[s][k]] > 0)
+          void'(expire_window(windows[s][k], stalls_from));
+      wait_released(drain_limit());
+    endtask
+
+    // A slide keeps the timer of a window that held packets, so the arrival
+    // leaves at the bucket armed long before. A slide into a window that was
+    // emptied arms it afresh, and the bucket of its earlier arming must not
+    // release the arrival early. Bucket 32 cycles, timeout 8 buckets.
+    task slide_timers();
+      int          windows [SLICES];
+      logic [15:0] seqs    [SLICES];
+
+      program_timers(31, 8);
+      wait_tick_settled();
+      for (int pass = 0; pass < 2; pass++) begin
+        foreach (windows[s]) begin
+          windows[s] = fresh_window(s);
+          seqs[s]    = 16'($urandom);
+          if (pass == 0)
+            push_steps(windows[s], '{step(seqs[s]), step(seqs[s] + 16'd2), step(seqs[s] + 16'd5, FRAG_FIRST)}, 1'b0);
+          else
+            push_steps(windows[s], '{step(seqs[s]), step(seqs[s] + 16'd2), step(seqs[s] + 16'd1)}, 1'b0);
+        end
+        // The slides come 220 to 235 cycles after arming, before the first
+        // possible expiry, and a timer armed again by them would run past
+        // the late bound.
+        wait_sent();
+        wait_cycles(210);
+        foreach (windows[s]) begin
+          void'(push_packet(windows[s], seqs[s] + 16'(SPAN + 1 + 5 * s)));
+          push_quiet(windows[s]);
+        end
+        settle();
+        wait_released(drain_limit());
+      end
+    endtask
+
+    // Each window holds two packets and gets an arrival 17 to 40 past its
+    // base some cycles after arming, so that across the windows the slide
+    // comes before, with and after the expiry of the same window. Either
+    // order is correct, and the beats show which one the engine took.
+    task slide_meets_expiry();
+      localparam int ROUNDS = 96;
+      int          windows [ROUNDS];
+      logic [15:0] bases   [ROUNDS];
+      logic [23:0] handle;
+      int          window;
+      int          packet_first;
+      int          expiry_first;
+      longint      start;
+
+      program_timers(15, 1);
+      wait_tick_settled();
+      for (int n = 0; n < ROUNDS; n++) begin
+        window     = fresh_window(n % SLICES);
+        windows[n] = window;
+        bases[n]   = 16'($urandom);
+        push_steps(window, '{step(bases[n]), step(bases[n] + 16'd2), step(bases[n] + 16'd3)}, 1'b0);
+        handle = push_packet(window, bases[n] + 16'(17 + n % 24), FRAG_NONE, n % 48);
+        board.race_handles[handle] = 1'b1;
+        board.captured[window]     = 1'b1;
+      end
+      wait_sent();
+
+      start = bus.cycle;
+      foreach (windows[n])
+        while (board.captured_handles[windows[n]] < 3) begin
+          @(posedge bus.core_clk);
+          if (bus.cycle - start > 4000)
+            fail($sformatf("window %0d released %0d of its 3 handles after a slide met its expiry",
+                           windows[n], board.captured_handles[windows[n]]));
+        end
+
+      packet_first = 0;
+      expiry_first = 0;
+      // no timeout before TIMEOUT x (TICK_PERIOD + 1) cycles
+      foreach (windows[n])
+        if (settle_race(windows[n], 16))
+          packet_first++;
+        else
+          expiry_first++;
+      $display("slide against expiry: packet first in %0d windows, expiry first in %0d", packet_first, expiry_first);
+      if (packet_first == 0 || expiry_first == 0)
+        fail("the arrivals did not fall on both sides of the expiry");
+    endtask
+
+    function bit same_beats(logic [127:0] seen [$], logic [127:0] wanted [$]);
+      if (seen.size() != wanted.size())
+        return 1'b0;
+      foreach (seen[i])
+        if (seen[i] != wanted[i])
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    // Decides the packet and the expiry of a window in both orders and keeps
+    // the one that the beats show. Returns 1 when the packet went first.
+    function bit settle_race(int window, longint least_wait);
+      rob_model     packet_first;
+      rob_model     expiry_first;
+      logic [127:0] first_beats  [$];
+      logic [127:0] second_beats [$];
+      packet_t      packet;
+      bit           taken;
+
+      packet = board.race_packet[window];
+      packet_first = new board.model;
+      packet_first.accept(window, packet.data, packet.user[39:24], packet.user[23:0]);
+      first_beats = packet_first.beats;
+      void'(packet_first.expire(window));
+      first_beats = {first_beats, packet_first.beats};
+
+      expiry_first = new board.model;
+      void'(expiry_first.expire(window));
+      second_beats = expiry_first.beats;
+      expiry_first.accept(window, packet.data, packet.user[39:24], packet.user[23:0]);
+      second_beats = {second_beats, expiry_first.beats};
+      void'(expiry_first.expire(window));
+      second_beats = {second_beats, expiry_first.beats};
+
+      if (same_beats(board.captured_beats[window], first_beats)) begin
+        taken = 1'b1;
+      end else if (same_beats(board.captured_beats[window], second_beats)) begin
+        taken = 1'b0;
+      end else begin
+        foreach (board.captured_beats[window][i])
+          $display("  released  %s", describe_beat(board.captured_beats[window][i]));
+        foreach (first_beats[i])
+          $display("  packet first  %s", describe_beat(first_beats[i]));
+        foreach (second_beats[i])
+          $display("  expiry first  %s", describe_beat(second_beats[i]));
+        fail($sformatf("window %0d: beats fit neither order of a slide and an expiry", window));
+      end
+
+      // timeouts never early: from the first arming, or from the slide's own
+      foreach (board.captured_beats[window][i])
+        if (board.captured_beats[window][i][14:12] == KIND_TIMEOUT
+            && board.captured_cycles[window][i] < board.arm_cycle[window] + least_wait)
+          fail($sformatf("window %0d timed out %0d cycles after arming", window,
+                         board.captured_cycles[window][i] - board.arm_cycle[window]));
+      if (!taken && board.captured_cycles[window][$] < board.race_cycle[window] + least_wait)
+        fail($sformatf("window %0d: the arrival timed out %0d cycles after its slide armed the timer", window,
+                       board.captured_cycles[window][$] - board.race_cycle[window]));
+
+      // the real model takes the order that the engine took
+      if (taken) begin
+        board.model.accept(window, packet.data, packet.user[39:24], packet.user[23:0]);
+        void'(board.model.expire(window));
+      end else begin
+        void'(board.model.expire(window));
+        board.model.accept(window, packet.data, packet.user[39:24], packet.user[23:0]);
+        void'(board.model.expire(window));
+      end
+      board.model.beats.delete();
+      board.captured[window] = 1'b0;
+      return taken;
+    endfunction
+
+    task test_slide_slots();
+      program_timers(31, 62);
+      for (int stall = 0; stall < 2; stall++) begin
+        slide_into_released_slots(1'(stall));
+        slide_into_unread_slots(1'(stall));
+      end
+      slide_backup();
+      slide_timers();
+      slide_meets_expiry();
+      if (board.model.slide)
+        check_slides_seen(150);
+    endtask
+
+    // -------------------------------------------------------------------------
+    // Slide revision: SLIDES through saturation and resets
+    // -------------------------------------------------------------------------
+
+    // A window of the slice, or the one given, gets a first packet and then
+    // count packets that each slide it. It is left to its timer, since its
+    // last arrival stays held.
+    function int push_slides(int slice, int count, int window = -1);
+      logic [15:0] seq;
+      if (window < 0)
+        window = fresh_window(slice);
+      seq = 16'($urandom);
+      void'(push_packet(window, seq));
+      for (int n = 0; n < count; n++) begin
+        seq = seq + 16'($urandom_range(REACH - SPAN, SPAN + 1));
+        void'(push_packet(window, seq, random_kind()));
+      end
+      push_quiet(window);
+      return window;
+    endfunction
+
+    // every slice's SLIDES once the packets sent are decided
+    task expect_slides();
+      wait_sent();
+      wait_cycles(40);
+      for (int s = 0; s < SLICES; s++)
+        reg_expect(slice_address(s, WORD_SLIDES), 32'(board.model.slides[s]));
+    endtask
+
+    // Packets of one slice accepted and not yet decided, at most: the ingress
+    // register, three parser stages, the skid buffer's eight entries, one for
+    // each ingress credit and the window update's event (specification,
+    // sections 2.1, 4.1 and 4.2)
+    function int packets_in_flight();
+      return 1 + 3 + 8 + ingress_depth + 1;
+    endfunction
+
+    // SLIDES read while a slice slides, never lower than before and at most
+    // the count at the response. Slides of packets that wait between the
+    // ingress and the window update are not counted yet, so the count when
+    // the read is sent, less the packets in flight, bounds it from below.
+    task slides_while_counting(int slice, int count);
+      logic [31:0] data;
+      logic [31:0] previous;
+      int          low;
+      bit          sending;
+
+      previous = 0;
+      sending  = 1'b1;
+      fork
+        begin
+          void'(push_slides(slice, count));
+          wait_sent();
+          sending = 1'b0;
+        end
+        while (sending) begin
+          wait_cycles(40);
+          low = int'(board.model.slides[slice]) - packets_in_flight();
+          reg_read(slice_address(slice, WORD_SLIDES), data);
+          if (longint'(data) < longint'(low) || data > 32'(board.model.slides[slice]) || data < previous)
+            fail($sformatf("slice %0d SLIDES reads %0d while counting, between %0d and %0d, after %0d", slice,
+                           data, low, board.model.slides[slice], previous));
+          previous = data;
+        end
+      join
+    endtask
+
+    // core reset while slides are in flight, then an access in its first cycle
+    task slides_reset_mid_run(int slice, int delay);
+      int          window;
+      logic [31:0] data;
+
+      window = push_slides(slice, 60);
+      void'(push_slides((slice + 3) % SLICES, 40));
+      ready_percent = 50;
+      wait_cycles(delay);
+      apply_reset(1'b1, 1'b0, 4);
+      send_queue.delete();
+      presenting    = 1'b0;
+      ready_percent = 100;
+      reg_read(slice_address(slice, WORD_SLIDES), data);
+      if (last_accept_axil > reset_end_axil + 2)
+        fail($sformatf("first access after the reset accepted %0d axil_clk cycles after it ended",
+                       last_accept_axil - reset_end_axil));
+      if (data != 0)
+        fail($sformatf("slice %0d SLIDES reads %0d in the first cycle after a core reset", slice, data));
+      wait_engine_ready();
+      expect_slides();
+
+      // the window was valid before the reset, so its first packet now starts it afresh
+      window_used[window] = 1'b1;
+      void'(push_slides(slice, 3, window));
+      expect_slides();
+      if (board.model.slide && board.model.slides[slice] != 8'd3)
+        fail($sformatf("model counted %0d slides in slice %0d after the reset, 3 wanted", board.model.slides[slice], slice));
+    endtask
+
+    task test_slide_counter();
+      logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_00FF, 32'h0000_0001};
+
+      program_timers(31, 8);
+      for (int s = 0; s < SLICES; s++)
+        reg_expect(slice_address(s, WORD_SLIDES), 0);
+
+      // one slice counts, the others stay at 0
+      void'(push_slides(3, 100));
+      expect_slides();
+
+      // read-only whatever is written
+      foreach (patterns[i]) begin
+        reg_write(slice_address(3, WORD_SLIDES), patterns[i]);
+        reg_expect(slice_address(3, WORD_SLIDES), 32'(board.model.slides[3]));
+      end
+
+      // read while counting, then up to 254, 255 and past it
+      slides_while_counting(3, 150);
+      expect_slides();
+      if (board.model.slide)
+        void'(push_slides(3, 254 - int'(board.model.slides[3])));
+      expect_slides();
+      void'(push_slides(3, 1));
+      expect_slides();
+      slides_while_counting(3, 30);
+      expect_slides();
+      if (board.model.slide && board.model.slides[3] != 8'd255)
+        fail($sformatf("model holds %0d slides in slice 3, not 255", board.model.slides[3]));
+      reg_write(slice_address(3, WORD_SLIDES), 32'h0);
+      reg_expect(slice_address(3, WORD_SLIDES), 32'(board.model.slides[3]));
+
+      // every other slice, a count of its own
+      for (int s = 0; s < SLICES; s++)
+        if (s != 3)
+          void'(push_slides(s, 2 * s + 1));
+      expect_slides();
+
+      // a register bus reset alone keeps the counts, with slides in flight
+      void'(push_slides(6, 30));
+      wait_cycles(12);
+      apply_reset(1'b0, 1'b1, 4);
+      expect_slides();
+      drain();
+      check_counters();
+
+      // core resets mid-run, the first at saturation
+      slides_reset_mid_run(3, 30);
+      slides_reset_mid_run(0, 5);
+      slides_reset_mid_run(7, 70);
+    endtask
+
+    // -------------------------------------------------------------------------
     // Pair streams: one slice at line rate, every window arming and emptying
     // -------------------------------------------------------------------------
 
@@ -3427,6 +4177,10 @@
 
     task run();
 
+      if (revision_name() != "base" && revision_name() != "slide")
+        fail($sformatf("unknown revision %s", revision_name()));
+      $display("revision %s", revision_name());
+
       // power-on reset, judged by nothing before it ends
       repeat (2) @(posedge bus.axil_clk);
       apply_reset(1'b1, 1'b1, 8);
@@ -3452,6 +4206,9 @@
         "pair_stream":  test_pair_stream();
         "pair_timeout": test_pair_timeout();
         "pair_bank":    test_pair_bank();
+        "slide_windows": test_slide_windows();
+        "slide_slots":   test_slide_slots();
+        "slide_counter": test_slide_counter();
         default:     fail($sformatf("unknown test %s", test_name));
       endcase
 
