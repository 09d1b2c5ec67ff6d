--- a/rtl/rob_slice.sv
+++ b/rtl/rob_slice.sv
@@ -184,6 +184,7 @@
   logic                   count_expiry;
   logic                   count_duplicate;
   logic                   count_late;
+  logic                   count_slide;
 
   window_update u_window_update (
     .clk               (core_clk),
@@ -228,7 +229,8 @@
     .count_flush       (count_flush),
     .count_expiry      (count_expiry),
     .count_duplicate   (count_duplicate),
-    .count_late        (count_late)
+    .count_late        (count_late),
+    .count_slide       (count_slide)
   );
 
   context_store u_context_store (
@@ -333,7 +335,8 @@
     .count_flush     (count_flush),
     .count_expiry    (count_expiry),
     .count_duplicate (count_duplicate),
-    .count_late      (count_late)
+    .count_late      (count_late),
+    .count_slide     (count_slide)
   );
 
 endmodule
--- a/rtl/slice_regs.sv
+++ b/rtl/slice_regs.sv
@@ -28,7 +28,8 @@
   input  logic                   count_flush,
   input  logic                   count_expiry,
   input  logic                   count_duplicate,
-  input  logic                   count_late
+  input  logic                   count_late,
+  input  logic                   count_slide
 );
 
   localparam int COUNTERS = 7;
@@ -62,6 +63,20 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Slide counter, word address 9
+  // ---------------------------------------------------------------------------
+
+  logic [7:0] slides;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slides <= '0;
+    end else if (count_slide && !(&slides)) begin
+      slides <= slides + 1'b1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Timeout
   // ---------------------------------------------------------------------------
 
@@ -102,6 +117,8 @@
       read_word = 32'(timeout);
     end else if (addr >= REG_PACKETS && addr <= REG_LATE) begin
       read_word = counter[3'(addr - REG_PACKETS)];
+    end else if (addr == REG_SLIDES) begin
+      read_word = 32'(slides);
     end
   end
 
--- a/rtl/window_update.sv
+++ b/rtl/window_update.sv
@@ -58,7 +58,8 @@
   output logic                     count_flush,
   output logic                     count_expiry,
   output logic                     count_duplicate,
-  output logic                     count_late
+  output logic                     count_late,
+  output logic                     count_slide
 );
 
   // ---------------------------------------------------------------------------
@@ -421,6 +422,11 @@
   logic                     is_behind;
   logic                     is_far;
   logic                     at_first_offset;
+  logic [SEQ_BITS-7:0]      near_floor_high;
+  logic [SEQ_BITS-5:0]      previous_floor_high;
+  logic                     is_near;
+  logic                     in_previous;
+  logic                     at_step;
 
   assign in_window = ((base_high == seq_before[SEQ_BITS-1:4]) & (base_low <= seq_before[3:0])) |
                      ((base_high == window_floor_high) & (base_low > seq_before[3:0]));
@@ -430,6 +436,16 @@
   assign is_far    = ~in_window & ~is_same & ~is_behind;
   assign at_first_offset = base == seq_before;
 
+  // Slide distances, d = 1 to 64 (base in seq-64 .. seq-1), d = 17 to 32
+  // (base in seq-32 .. seq-17) and d = 17
+  assign near_floor_high     = event_seq[SEQ_BITS-1:6] - 1'b1;
+  assign previous_floor_high = window_floor_high - 1'b1;
+  assign is_near     = ((base[SEQ_BITS-1:6] == near_floor_high) & (base[5:0] >= event_seq[5:0])) |
+                       ((base[SEQ_BITS-1:6] == event_seq[SEQ_BITS-1:6]) & (base[5:0] < event_seq[5:0]));
+  assign in_previous = ((base_high == window_floor_high) & (base_low <= seq_before[3:0])) |
+                       ((base_high == previous_floor_high) & (base_low > seq_before[3:0]));
+  assign at_step     = (base_high == window_floor_high) & (base_low == seq_before[3:0]);
+
   // ---------------------------------------------------------------------------
   // Decision
   // ---------------------------------------------------------------------------
@@ -441,6 +457,7 @@
   logic                     is_duplicate;
   logic                     is_late;
   logic                     expiry_hit;
+  logic                     is_slide;
 
   assign slot_taken   = bitmap[arrival];
   assign any_held     = |bitmap;
@@ -449,6 +466,7 @@
   assign is_late      = event_packet & cur_live & is_behind;
   assign is_duplicate = event_packet & cur_live & (is_same | (in_window & slot_taken));
   assign expiry_hit   = ~event_packet & cur_live & armed & (bucket == event_bucket);
+  assign is_slide     = is_flush & is_near;
 
   // ---------------------------------------------------------------------------
   // Held slots below the arrival
@@ -649,6 +667,25 @@
   assign last_held    = any_low ? top_index(held_low) : top_index(bitmap);
 
   // ---------------------------------------------------------------------------
+  // New base after a slide
+  // ---------------------------------------------------------------------------
+
+  // The slide releases every held number as a flush does. The new base is
+  // s-16, or the last held number when one is held at s-16 or above, which
+  // needs d <= 32 and a held residue from the arrival up to the base. The
+  // arrival is then held. When the last held number is s-1 the slide ends
+  // exactly as a flush.
+  logic                     held_above;
+  logic                     slide_step;
+  logic                     slide_back;
+  logic                     slide_held;
+
+  assign held_above = |(bitmap & ~below_arrival);
+  assign slide_step = at_step & bitmap[seq_before[3:0]];
+  assign slide_back = is_slide & in_previous & held_above & ~slide_step;
+  assign slide_held = is_slide & ~slide_step;
+
+  // ---------------------------------------------------------------------------
   // New window state
   // ---------------------------------------------------------------------------
 
@@ -674,7 +711,7 @@
       arming = event_packet & frag_first;
     end else begin
       arming = ~any_held & event_packet &
-               ((is_far & frag_first) | (in_window & (~at_first_offset | frag_first)));
+               ((is_far & (frag_first | is_near)) | (in_window & (~at_first_offset | frag_first)));
     end
   end
 
@@ -682,19 +719,19 @@
     new_parts.live         = cur_live | event_packet;
     new_parts.window       = event_window;
     new_parts.arrival      = arrival;
-    new_parts.from_seq     = take_flush | take_gap;
+    new_parts.from_seq     = (take_flush | take_gap) & ~slide_back;
     new_parts.seq_high     = seq_high;
     new_parts.top_up       = gap_choice.label.up;
     new_parts.top_down     = gap_choice.label.down;
     new_parts.lower_down   = lower_label.down;
-    new_parts.flush_down   = ~(event_packet & ~frag_first) & (arrival == 4'd0);
+    new_parts.flush_down   = (~(event_packet & ~frag_first) & (arrival == 4'd0)) | slide_held;
     new_parts.base_high    = base_high;
-    new_parts.base_up      = take_expiry & any_low;
+    new_parts.base_up      = (take_expiry | slide_back) & any_low;
     new_parts.gap_low      = gap_choice.label.residue;
     new_parts.lower_low    = lower_label.residue;
     new_parts.lower_run    = lower_run;
-    new_parts.low_back     = ~(event_packet & ~frag_first);
-    new_parts.expiry       = take_expiry;
+    new_parts.low_back     = ~(event_packet & ~frag_first) & ~slide_held;
+    new_parts.expiry       = take_expiry | slide_back;
     new_parts.expiry_low   = last_held;
     new_parts.base_low     = base_low;
     new_parts.bitmap       = bitmap;
@@ -702,7 +739,7 @@
     new_parts.gap          = take_gap;
     new_parts.add_arrival  = take_gap | take_insert;
     new_parts.keep_bitmap  = take_gap | take_insert | take_keep;
-    new_parts.only_arrival = take_flush & event_packet & frag_first;
+    new_parts.only_arrival = (take_flush & event_packet & frag_first) | slide_held;
     new_parts.arming       = arming;
     new_parts.arm_bucket   = wheel_bucket + timeout_span;
     new_parts.bucket       = bucket;
@@ -710,7 +747,7 @@
     new_parts.take_frag    = is_insert | is_flush;
     new_parts.frag         = event_frag;
     new_parts.held_insert  = is_insert;
-    new_parts.held_flush   = is_flush & frag_first;
+    new_parts.held_flush   = (is_flush & frag_first) | slide_held;
     new_parts.may_release  = cur_live ? take_gap : event_packet;
     new_parts.fresh        = ~cur_live;
     new_parts.first        = frag_first;
@@ -738,7 +775,7 @@
     end
   end
 
-  assign arrival_held = (is_insert & ~arrival_released) | (is_flush & frag_first);
+  assign arrival_held = (is_insert & ~arrival_released) | (is_flush & frag_first) | slide_held;
 
   always_comb begin
     kinds = rotate_frags(cur_frags, shift);
@@ -766,7 +803,7 @@
   assign rec_base          = cur_live ? base : seq_before;
   assign rec_direct        = arrival_released;
   assign rec_direct_offset = arrival_offset;
-  assign rec_tail          = is_duplicate | is_late | (is_flush & ~frag_first);
+  assign rec_tail          = is_duplicate | is_late | (is_flush & ~frag_first & ~slide_held);
   assign rec_tail_run      = is_flush & event_frag[1];
   assign rec_write         = arrival_held;
   assign rec_seq           = event_seq;
@@ -807,13 +844,15 @@
       count_expiry    <= 1'b0;
       count_duplicate <= 1'b0;
       count_late      <= 1'b0;
+      count_slide     <= 1'b0;
     end else begin
       arm_valid       <= fire & arming;
       count_packet    <= fire & event_packet;
-      count_flush     <= fire & is_flush;
+      count_flush     <= fire & is_flush & ~is_near;
       count_expiry    <= fire & expiry_hit;
       count_duplicate <= fire & is_duplicate;
       count_late      <= fire & is_late;
+      count_slide     <= fire & is_slide;
     end
   end
 
