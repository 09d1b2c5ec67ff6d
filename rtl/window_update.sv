// -----------------------------------------------------------------------------
// window_update.sv
// Per-packet reorder window decision
// -----------------------------------------------------------------------------

module window_update
  import rob_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Selected event
  input  logic                     sel_valid,
  input  logic                     sel_packet,
  input  logic [LOCAL_BITS-1:0]    sel_window,
  input  logic [SEQ_BITS-1:0]      sel_seq,
  input  logic [HANDLE_BITS-1:0]   sel_handle,
  input  logic [1:0]               sel_frag,
  input  logic [BUCKET_BITS-1:0]   sel_bucket,
  input  logic                     stall,

  // Context store
  output logic                     ctx_read,
  output logic [LOCAL_BITS-1:0]    ctx_read_window,
  output logic                     ctx_read_bypass,
  input  logic [CTX_BITS-1:0]      ctx_read_data,
  output logic                     ctx_write,
  output logic [LOCAL_BITS-1:0]    ctx_write_window,
  output logic [CTX_BITS-1:0]      ctx_write_data,

  // Timer wheel
  input  logic [BUCKET_BITS-1:0]   wheel_bucket,
  input  logic [BUCKET_BITS-1:0]   timeout_span,
  output logic                     arm_valid,
  output logic [LOCAL_BITS-1:0]    arm_window,
  output logic [BUCKET_BITS-1:0]   arm_bucket,

  // Release record, in parts that the sequencer expands a cycle later
  output logic                     rec_push,
  output logic [LOCAL_BITS-1:0]    rec_window,
  output logic [SEQ_BITS-1:0]      rec_base,
  output scan_parts_t              rec_scan,
  output logic [FRAG_MAP_BITS-1:0] rec_kinds,
  output logic [2:0]               rec_kind,
  output logic                     rec_direct,
  output logic [3:0]               rec_direct_offset,
  output logic                     rec_tail,
  output logic [2:0]               rec_tail_kind,
  output logic                     rec_tail_run,
  output logic                     rec_write,
  output logic [SEQ_BITS-1:0]      rec_seq,
  output logic [HANDLE_BITS-1:0]   rec_handle,
  output logic [1:0]               rec_frag,

  // Counter pulses
  output logic                     count_packet,
  output logic                     count_held,
  output logic                     count_flush,
  output logic                     count_expiry,
  output logic                     count_duplicate,
  output logic                     count_late
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Offset p of the result is residue (amount + p) of the source
  function automatic logic [WINDOW_SPAN-1:0] rotate_down(input logic [WINDOW_SPAN-1:0] value,
                                                         input logic [3:0]             amount);
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      rotate_down[p] = value[4'(p) + amount];
    end
  endfunction

  function automatic logic [FRAG_MAP_BITS-1:0] rotate_frags(input logic [FRAG_MAP_BITS-1:0] value,
                                                            input logic [3:0]               amount);
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      rotate_frags[2*p +: 2] = value[{4'(p) + amount, 1'b0} +: 2];
    end
  endfunction

  // Index of the highest set bit, encoded by OR from its one-hot
  function automatic logic [3:0] top_index(input logic [WINDOW_SPAN-1:0] value);
    logic [WINDOW_SPAN-1:0] top_bit;
    top_bit   = value & ~carry_from_above(value, '1, 1'b0);
    top_index = '0;
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      top_index = top_index | (4'(p) & {4{top_bit[p]}});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Event register
  // ---------------------------------------------------------------------------

  logic                     event_valid;
  logic                     event_packet;
  logic [LOCAL_BITS-1:0]    event_window;
  logic [SEQ_BITS-1:0]      event_seq;
  logic [HANDLE_BITS-1:0]   event_handle;
  logic [1:0]               event_frag;
  logic [BUCKET_BITS-1:0]   event_bucket;
  logic                     fire;

  assign fire = event_valid & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (!stall) begin
      event_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      event_packet <= sel_packet;
      event_window <= sel_window;
      event_seq    <= sel_seq;
      event_handle <= sel_handle;
      event_frag   <= sel_frag;
      event_bucket <= sel_bucket;
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back registers
  // ---------------------------------------------------------------------------

  // The newest result is written to the store in this cycle, the older one was
  // written at the edge that captured this cycle's read data. The newest
  // result is held as parts that are quick to produce and is assembled here,
  // early in the next cycle, where it has time to spare against the store
  // read. The parts load every cycle; newest_valid marks a real result, and
  // the older register copies only those.
  typedef struct packed {
    logic                     live;
    logic [LOCAL_BITS-1:0]    window;
    logic [3:0]               arrival;
    logic [SEQ_BITS-5:0]      seq_high;
    logic [SEQ_BITS-5:0]      base_high;
    logic                     from_seq;
    logic                     top_up;
    logic                     top_down;
    logic                     lower_down;
    logic                     flush_down;
    logic                     low_back;
    logic                     base_up;
    logic [3:0]               gap_low;
    logic [3:0]               lower_low;
    logic                     lower_run;
    logic                     expiry;
    logic [3:0]               expiry_low;
    logic [3:0]               base_low;
    logic [WINDOW_SPAN-1:0]   bitmap;
    logic                     base_wrapped;
    logic                     gap;
    logic                     add_arrival;
    logic                     keep_bitmap;
    logic                     only_arrival;
    logic                     arming;
    logic [BUCKET_BITS-1:0]   arm_bucket;
    logic [BUCKET_BITS-1:0]   bucket;
    logic [FRAG_MAP_BITS-1:0] frags;
    logic                     take_frag;
    logic [1:0]               frag;
    logic                     held_insert;
    logic                     held_flush;
    logic                     may_release;
    logic                     fresh;
    logic                     first;
    logic                     arrival_open;
  } parts_t;

  logic                     newest_valid;
  parts_t                   newest;
  parts_t                   new_parts;
  logic                     older_live;
  logic [CTX_BITS-1:0]      older_context;
  logic [FRAG_MAP_BITS-1:0] older_frags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    newest <= new_parts;
  end

  // Newest context assembly
  logic                     newest_up;
  logic                     newest_down;
  logic [3:0]               newest_low;
  logic [SEQ_BITS-5:0]      newest_high;
  logic [WINDOW_SPAN-1:0]   newest_arrival_bit;
  logic                     newest_wrap;
  logic [WINDOW_SPAN-1:0]   newest_released;
  logic [WINDOW_SPAN-1:0]   newest_bitmap;
  logic [CTX_BITS-1:0]      newest_context;
  logic [FRAG_MAP_BITS-1:0] newest_frags;

  // Upper bits of the new base: those of the event or of the old base,
  // stepped by one
  assign newest_up   = ~newest.lower_run & newest.top_up;
  assign newest_down = newest.lower_run ? newest.lower_down : newest.top_down;

  always_comb begin
    if (newest.from_seq & ~newest.gap) begin
      newest_low = newest.low_back ? newest.arrival - 1'b1 : newest.arrival;
    end else if (newest.expiry) begin
      newest_low = newest.expiry_low;
    end else if (!newest.gap) begin
      newest_low = newest.base_low;
    end else if (newest.lower_run) begin
      newest_low = newest.lower_low;
    end else begin
      newest_low = newest.gap_low;
    end
    if (!newest.from_seq) begin
      newest_high = newest.base_high + (SEQ_BITS-4)'(newest.base_up);
    end else if (newest.gap & newest_up) begin
      newest_high = newest.seq_high + 1'b1;
    end else if (newest.gap ? newest_down : newest.flush_down) begin
      newest_high = newest.seq_high - 1'b1;
    end else begin
      newest_high = newest.seq_high;
    end
  end

  // Released residues base+1 .. new base, all 16 when the range wraps onto
  // itself
  always_comb begin
    logic [WINDOW_SPAN-1:0] above_old;
    logic [WINDOW_SPAN-1:0] to_new;
    above_old          = ~((WINDOW_SPAN'(2) << newest.base_low) - 1'b1);
    to_new             = (WINDOW_SPAN'(2) << newest_low) - 1'b1;
    newest_wrap        = (newest_up & ~newest.base_wrapped) | (~newest_up & ~newest_down & newest.base_wrapped);
    newest_released    = newest_wrap ? (above_old | to_new) : (above_old & to_new);
    newest_arrival_bit = WINDOW_SPAN'(1) << newest.arrival;
    newest_bitmap      = (newest_arrival_bit & {WINDOW_SPAN{newest.only_arrival}}) |
                         ((newest.bitmap | (newest_arrival_bit & {WINDOW_SPAN{newest.add_arrival}})) &
                          ~(newest_released & {WINDOW_SPAN{newest.gap}}) & {WINDOW_SPAN{newest.keep_bitmap}});
  end

  always_comb begin
    newest_context                               = '0;
    newest_context[CTX_BASE_LO +: SEQ_BITS]      = {newest_high, newest_low};
    newest_context[CTX_BITMAP_LO +: WINDOW_SPAN] = newest_bitmap;
    newest_context[CTX_BUCKET_LO +: BUCKET_BITS] = newest.arming ? newest.arm_bucket : newest.bucket;
    newest_context[CTX_STATE_LO + CTX_ARMED]     = |newest_bitmap;
  end

  always_comb begin
    newest_frags = newest.frags;
    for (int slot = 0; slot < WINDOW_SPAN; slot++) begin
      if (newest.take_frag && newest.arrival == 4'(slot)) begin
        newest_frags[2*slot +: 2] = newest.frag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (newest_valid) begin
      older_live    <= newest.live;
      older_context <= newest_context;
      older_frags   <= newest_frags;
    end
  end

  assign ctx_write        = newest_valid;
  assign ctx_write_window = newest.window;
  assign ctx_write_data   = newest_context;

  // ---------------------------------------------------------------------------
  // Window valid bits and fragment map
  // ---------------------------------------------------------------------------

  logic [WINDOWS-1:0]       window_valid;
  logic [FRAG_MAP_BITS-1:0] frag_map [WINDOWS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else if (newest_valid) begin
      window_valid[newest.window] <= newest.live;
    end
  end

  for (genvar row = 0; row < WINDOWS; row++) begin : g_frag_row
    logic [FRAG_MAP_BITS-1:0] row_frags;

    always_ff @(posedge clk) begin
      if (newest_valid & (newest.window == LOCAL_BITS'(row))) begin
        row_frags <= newest_frags;
      end
    end

    assign frag_map[row] = row_frags;
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // A stalled event re-reads its window every cycle, so the stored copy and
  // the two write-back registers always cover every write in flight. The
  // store returns zero for a read served by a write-back register, so the
  // context sources merge by OR.
  logic                     next_newest;
  logic                     next_older;
  logic                     hit_newest;
  logic                     hit_older;
  logic                     hit_none;
  logic                     stored_live;
  logic [FRAG_MAP_BITS-1:0] stored_frags;

  assign ctx_read        = stall ? event_valid  : sel_valid;
  assign ctx_read_window = stall ? event_window : sel_window;
  assign next_newest     = fire & (ctx_read_window == event_window);
  assign next_older      = newest_valid & (ctx_read_window == newest.window);
  assign ctx_read_bypass = next_newest | next_older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_newest <= 1'b0;
      hit_older  <= 1'b0;
      hit_none   <= 1'b1;
    end else begin
      hit_newest <= next_newest;
      hit_older  <= next_older & ~next_newest;
      hit_none   <= ~next_newest & ~next_older;
    end
  end

  always_ff @(posedge clk) begin
    stored_live  <= window_valid[ctx_read_window];
    stored_frags <= frag_map[ctx_read_window];
  end

  // ---------------------------------------------------------------------------
  // Context select
  // ---------------------------------------------------------------------------

  logic                     cur_live;
  logic [CTX_BITS-1:0]      cur_context;
  logic [FRAG_MAP_BITS-1:0] cur_frags;

  assign cur_live    = (hit_newest & newest.live) | (hit_older & older_live) | (hit_none & stored_live);
  assign cur_context = ({CTX_BITS{hit_newest}} & newest_context) | ({CTX_BITS{hit_older}} & older_context) |
                       ctx_read_data;
  assign cur_frags   = ({FRAG_MAP_BITS{hit_newest}} & newest_frags) | ({FRAG_MAP_BITS{hit_older}} & older_frags) |
                       ({FRAG_MAP_BITS{hit_none}} & stored_frags);

  // The context fields are the late inputs of the loop. Everything derived
  // from the event, the fragment map and the arrival residue alone is ready
  // well before them.
  logic [SEQ_BITS-1:0]      base;
  logic [WINDOW_SPAN-1:0]   bitmap;
  logic                     armed;
  logic [BUCKET_BITS-1:0]   bucket;
  logic [3:0]               base_low;
  logic [SEQ_BITS-5:0]      base_high;

  assign base      = cur_context[CTX_BASE_LO +: SEQ_BITS];
  assign bitmap    = cur_context[CTX_BITMAP_LO +: WINDOW_SPAN];
  assign armed     = cur_context[CTX_STATE_LO + CTX_ARMED];
  assign bucket    = cur_context[CTX_BUCKET_LO +: BUCKET_BITS];
  assign base_low  = base[3:0];
  assign base_high = base[SEQ_BITS-1:4];

  // ---------------------------------------------------------------------------
  // Event terms
  // ---------------------------------------------------------------------------

  logic [3:0]               arrival;
  logic [SEQ_BITS-1:0]      seq_before;
  logic [SEQ_BITS-1:0]      seq_after;
  logic [SEQ_BITS-5:0]      seq_high;
  logic [SEQ_BITS-5:0]      window_floor_high;
  logic [SEQ_BITS-7:0]      late_ceiling_high;
  logic                     frag_first;

  assign arrival           = event_seq[3:0];
  assign seq_before        = event_seq - 1'b1;
  assign seq_after         = event_seq + 1'b1;
  assign seq_high          = event_seq[SEQ_BITS-1:4];
  assign window_floor_high = seq_before[SEQ_BITS-1:4] - 1'b1;
  assign late_ceiling_high = seq_after[SEQ_BITS-1:6] + 1'b1;
  assign frag_first        = event_frag == FRAG_FIRST;

  // Fragment kinds by residue, with the arrival inserted
  // Slot writes go through a loop of constant selects. The Yosys front end
  // reads an indexed part-select with a variable base on the left-hand side
  // wrongly, so synthesis would otherwise differ from simulation.
  logic [FRAG_MAP_BITS-1:0] frags_inserted;

  always_comb begin
    frags_inserted = cur_frags;
    for (int slot = 0; slot < WINDOW_SPAN; slot++) begin
      if (arrival == 4'(slot)) begin
        frags_inserted[2*slot +: 2] = event_frag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Distance classes
  // ---------------------------------------------------------------------------

  // Compares against bounds taken from the sequence number, so no subtract
  // sits behind the store read: d = seq - base is 1 to 16 when base lies in
  // seq-16 .. seq-1, 0 when base is seq, and late when base lies in
  // seq+1 .. seq+64.
  logic                     in_window;
  logic                     is_same;
  logic                     is_behind;
  logic                     is_far;
  logic                     at_first_offset;

  assign in_window = ((base_high == seq_before[SEQ_BITS-1:4]) & (base_low <= seq_before[3:0])) |
                     ((base_high == window_floor_high) & (base_low > seq_before[3:0]));
  assign is_same   = base == event_seq;
  assign is_behind = ((base[SEQ_BITS-1:6] == seq_after[SEQ_BITS-1:6]) & (base[5:0] >= seq_after[5:0])) |
                     ((base[SEQ_BITS-1:6] == late_ceiling_high) & (base[5:0] < seq_after[5:0]));
  assign is_far    = ~in_window & ~is_same & ~is_behind;
  assign at_first_offset = base == seq_before;

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic                     slot_taken;
  logic                     any_held;
  logic                     is_insert;
  logic                     is_flush;
  logic                     is_duplicate;
  logic                     is_late;
  logic                     expiry_hit;

  assign slot_taken   = bitmap[arrival];
  assign any_held     = |bitmap;
  assign is_insert    = event_packet & (~cur_live | (in_window & ~slot_taken));
  assign is_flush     = event_packet & cur_live & is_far;
  assign is_late      = event_packet & cur_live & is_behind;
  assign is_duplicate = event_packet & cur_live & (is_same | (in_window & slot_taken));
  assign expiry_hit   = ~event_packet & cur_live & armed & (bucket == event_bucket);

  // ---------------------------------------------------------------------------
  // Held slots below the arrival
  // ---------------------------------------------------------------------------

  // An insert is at the gap when every residue from base+1 up to the arrival
  // is held
  logic [WINDOW_SPAN-1:0]   above_base;
  logic [WINDOW_SPAN-1:0]   under_arrival;
  logic                     base_wrapped;
  logic [WINDOW_SPAN-1:0]   below_arrival;
  logic                     at_gap;

  assign base_wrapped  = base_low >= arrival;
  assign above_base    = ~((WINDOW_SPAN'(2) << base_low) - 1'b1);
  assign under_arrival = (WINDOW_SPAN'(1) << arrival) - 1'b1;
  assign below_arrival = base_wrapped ? (above_base | under_arrival) : (above_base & under_arrival);
  assign at_gap        = &(bitmap | ~below_arrival);

  // ---------------------------------------------------------------------------
  // Run tables relative to the arrival
  // ---------------------------------------------------------------------------

  // For each possible top t of the region (rel 0 to 15) the open run and the
  // new base come from the fragment kinds alone. A label names the residue of
  // a candidate base and whether it leaves the arrival's block of 16.
  typedef struct packed {
    logic       up;
    logic       down;
    logic [3:0] residue;
  } label_t;

  typedef struct packed {
    label_t     label;
    logic       middles;
    logic       arrival_open;
    logic [3:0] top;
  } choice_t;

  logic [WINDOW_SPAN-1:0]   first_rel;
  logic [WINDOW_SPAN-1:0]   middle_rel;
  label_t                   before_label [WINDOW_SPAN];
  label_t                   top_label    [WINDOW_SPAN];
  choice_t                  choice       [WINDOW_SPAN];

  for (genvar i = 0; i < WINDOW_SPAN; i++) begin : g_label
    logic [1:0] kind;
    logic [4:0] sum_before;
    logic [4:0] sum_top;

    assign kind          = frags_inserted[{arrival + 4'(i), 1'b0} +: 2];
    assign first_rel[i]  = kind == FRAG_FIRST;
    assign middle_rel[i] = kind == FRAG_MIDDLE;
    assign sum_before    = {1'b0, arrival} + 5'(i) - 5'd1;
    assign sum_top       = {1'b0, arrival} + 5'(i);

    // Base just before a run that opens at rel i, and base at the top
    assign before_label[i] = {(i != 0) & sum_before[4], (i == 0) & (arrival == 4'd0), sum_before[3:0]};
    assign top_label[i]    = {sum_top[4], 1'b0, sum_top[3:0]};
  end

  // Parallel prefix over rel 0 to t
  always_comb begin : p_choice
    logic [WINDOW_SPAN-1:0] open_at;
    logic [WINDOW_SPAN-1:0] found;
    logic [WINDOW_SPAN-1:0] all_middle;
    label_t                 last [WINDOW_SPAN];
    logic                   middles_above;
    for (int i = 0; i < WINDOW_SPAN; i++) begin
      open_at[i]    = first_rel[i];
      found[i]      = ~middle_rel[i];
      all_middle[i] = middle_rel[i];
      last[i]       = before_label[i];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = WINDOW_SPAN - 1; i >= 0; i--) begin
        if (i >= (1 << level)) begin
          open_at[i]    = open_at[i] | (all_middle[i] & open_at[i-(1<<level)]);
          last[i]       = found[i] ? last[i] : last[i-(1<<level)];
          found[i]      = found[i] | found[i-(1<<level)];
          all_middle[i] = all_middle[i] & all_middle[i-(1<<level)];
        end
      end
    end
    middles_above = 1'b1;
    for (int t = 0; t < WINDOW_SPAN; t++) begin
      if (t > 0) begin
        middles_above = middles_above & middle_rel[t];
      end
      choice[t] = {open_at[t] ? last[t] : top_label[t], all_middle[t], first_rel[0] & middles_above, 4'(t)};
    end
  end

  // The nearest non-middle below the arrival, for a run that opens there and
  // continues through the arrival to the top
  logic [WINDOW_SPAN-1:0]   lower_end;
  logic [WINDOW_SPAN-1:0]   opens_below;
  label_t                   lower_label;

  always_comb begin : p_lower
    lower_end    = ~middle_rel & ~carry_from_above(~middle_rel, '1, 1'b0);
    lower_end[0] = 1'b0;
    lower_label  = '0;
    for (int i = 1; i < WINDOW_SPAN; i++) begin
      lower_label = lower_label | (before_label[i] & {2'b00, {4{lower_end[i]}}});
      if (lower_end[i] & (int'(arrival) + i <= WINDOW_SPAN)) begin
        lower_label.down = 1'b1;
      end
    end
    // Opens below when the base lies under that first fragment
    for (int c = 0; c < WINDOW_SPAN; c++) begin
      opens_below[c] = 1'b0;
      for (int i = 0; i < WINDOW_SPAN; i++) begin
        if (i > c) begin
          opens_below[c] = opens_below[c] | (lower_end[i] & first_rel[i]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Choice at the first gap
  // ---------------------------------------------------------------------------

  // The top is the rel just under the first gap above the arrival, found by a
  // tree of two-way picks, each taking its lower half when that half holds a
  // gap. With every slot held the top is the base itself. After an insert at
  // the gap every slot from the base residue up to the arrival is held, so a
  // free slot always comes before the base and the base can be marked as a
  // gap as well.
  logic [WINDOW_SPAN-1:1]   held_rel;
  logic [WINDOW_SPAN-1:0]   base_rel;
  logic                     open_lower;
  choice_t                  gap_choice;

  for (genvar i = 0; i < WINDOW_SPAN; i++) begin : g_rel
    if (i > 0) begin : g_held
      assign held_rel[i] = bitmap[arrival + 4'(i)];
    end
    assign base_rel[i] = base_low == arrival + 4'(i);
  end

  assign open_lower = |(base_rel & opens_below);

  always_comb begin : p_pick
    logic [WINDOW_SPAN-1:0] gap;
    choice_t                pick       [WINDOW_SPAN];
    for (int t = 0; t < WINDOW_SPAN; t++) begin
      gap[t]        = (t == WINDOW_SPAN - 1) ? 1'b1 : ~held_rel[t+1] | base_rel[t];
      pick[t]       = choice[t];
    end
    for (int level = 0; level < 4; level++) begin
      for (int t = 0; t < WINDOW_SPAN; t++) begin
        if (t % (2 << level) == 0) begin
          pick[t]       = gap[t] ? pick[t] : pick[t+(1<<level)];
          gap[t]        = gap[t] | gap[t+(1<<level)];
        end
      end
    end
    gap_choice      = pick[0];
  end

  // ---------------------------------------------------------------------------
  // New base after an insert at the gap
  // ---------------------------------------------------------------------------

  // The released residues run from base+1 to the new base. The range wraps
  // past residue 15, or covers all 16, exactly when the upper bits of the new
  // base are one above those of the old base.
  logic [3:0]               shift;
  logic [3:0]               arrival_offset;
  logic                     lower_run;
  logic                     arrival_kept;
  label_t                   gap_label;
  logic                     gap_wrap;
  logic [4:0]               region_size;

  assign shift          = (cur_live ? base_low : seq_before[3:0]) + 1'b1;
  assign arrival_offset = arrival - shift;
  assign lower_run      = open_lower & gap_choice.middles;
  assign arrival_kept   = gap_choice.arrival_open | lower_run;
  assign gap_label      = lower_run ? lower_label : gap_choice.label;
  assign gap_wrap       = (gap_label.up & ~base_wrapped) | (~gap_label.up & ~gap_label.down & base_wrapped);
  assign region_size    = 5'(arrival_offset) + 5'd1 + 5'(gap_choice.top);

  // ---------------------------------------------------------------------------
  // New base after an expiry
  // ---------------------------------------------------------------------------

  // The last held residue, searched down from the base residue and then from
  // 15. A find at or below the base residue carries into the upper bits.
  logic [WINDOW_SPAN-1:0]   held_low;
  logic                     any_low;
  logic [3:0]               last_held;

  assign held_low     = bitmap & ~above_base;
  assign any_low      = |held_low;
  assign last_held    = any_low ? top_index(held_low) : top_index(bitmap);

  // ---------------------------------------------------------------------------
  // New window state
  // ---------------------------------------------------------------------------

  // One case is taken. An invalid window starts with base s-1 and nothing
  // held, which ends the same as a flush.
  logic                     take_flush;
  logic                     take_gap;
  logic                     take_insert;
  logic                     take_expiry;
  logic                     take_keep;
  logic                     arming;

  assign take_flush  = ~cur_live | is_flush;
  assign take_gap    = cur_live & is_insert & at_gap;
  assign take_insert = cur_live & is_insert & ~at_gap;
  assign take_expiry = expiry_hit & any_held;
  assign take_keep   = cur_live & ~is_insert & ~is_flush & ~take_expiry;

  // With nothing held before, the window holds something after exactly when
  // the arrival is held, so arming needs no reduction over the new bitmap
  always_comb begin
    if (!cur_live) begin
      arming = event_packet & frag_first;
    end else begin
      arming = ~any_held & event_packet &
               ((is_far & frag_first) | (in_window & (~at_first_offset | frag_first)));
    end
  end

  always_comb begin
    new_parts.live         = cur_live | event_packet;
    new_parts.window       = event_window;
    new_parts.arrival      = arrival;
    new_parts.from_seq     = take_flush | take_gap;
    new_parts.seq_high     = seq_high;
    new_parts.top_up       = gap_choice.label.up;
    new_parts.top_down     = gap_choice.label.down;
    new_parts.lower_down   = lower_label.down;
    new_parts.flush_down   = ~(event_packet & ~frag_first) & (arrival == 4'd0);
    new_parts.base_high    = base_high;
    new_parts.base_up      = take_expiry & any_low;
    new_parts.gap_low      = gap_choice.label.residue;
    new_parts.lower_low    = lower_label.residue;
    new_parts.lower_run    = lower_run;
    new_parts.low_back     = ~(event_packet & ~frag_first);
    new_parts.expiry       = take_expiry;
    new_parts.expiry_low   = last_held;
    new_parts.base_low     = base_low;
    new_parts.bitmap       = bitmap;
    new_parts.base_wrapped = base_wrapped;
    new_parts.gap          = take_gap;
    new_parts.add_arrival  = take_gap | take_insert;
    new_parts.keep_bitmap  = take_gap | take_insert | take_keep;
    new_parts.only_arrival = take_flush & event_packet & frag_first;
    new_parts.arming       = arming;
    new_parts.arm_bucket   = wheel_bucket + timeout_span;
    new_parts.bucket       = bucket;
    new_parts.frags        = cur_frags;
    new_parts.take_frag    = is_insert | is_flush;
    new_parts.frag         = event_frag;
    new_parts.held_insert  = is_insert;
    new_parts.held_flush   = is_flush & frag_first;
    new_parts.may_release  = cur_live ? take_gap : event_packet;
    new_parts.fresh        = ~cur_live;
    new_parts.first        = frag_first;
    new_parts.arrival_open = gap_choice.arrival_open;
  end

  // ---------------------------------------------------------------------------
  // Release record
  // ---------------------------------------------------------------------------

  // Offset p of the window is residue base+1+p. A flush or an expiry scans
  // every held slot; an insert at the gap scans the first region_size offsets
  // and releases them up to the new base.
  logic                     arrival_released;
  logic                     arrival_held;
  logic [FRAG_MAP_BITS-1:0] kinds;

  // The arrival heads the region after an insert at the gap, and it stays
  // only when it belongs to the open run
  always_comb begin
    if (!cur_live) begin
      arrival_released = event_packet & ~frag_first;
    end else begin
      arrival_released = is_insert & at_gap & ~arrival_kept;
    end
  end

  assign arrival_held = (is_insert & ~arrival_released) | (is_flush & frag_first);

  always_comb begin
    kinds = rotate_frags(cur_frags, shift);
    for (int slot = 0; slot < WINDOW_SPAN; slot++) begin
      if (is_insert && arrival_offset == 4'(slot)) begin
        kinds[2*slot +: 2] = event_frag;
      end
    end
  end

  always_comb begin
    rec_scan.held        = rotate_down(bitmap, shift);
    rec_scan.scan_held   = cur_live & (is_flush | expiry_hit);
    rec_scan.gap         = take_gap;
    rec_scan.region_size = region_size;
    rec_scan.new_low     = gap_label.residue;
    rec_scan.wrap        = gap_wrap;
    rec_scan.fresh       = ~cur_live & event_packet;
    rec_scan.fresh_kept  = frag_first;
  end

  assign rec_kinds         = kinds;
  assign rec_push          = fire & (event_packet | expiry_hit);
  assign rec_window        = event_window;
  assign rec_base          = cur_live ? base : seq_before;
  assign rec_direct        = arrival_released;
  assign rec_direct_offset = arrival_offset;
  assign rec_tail          = is_duplicate | is_late | (is_flush & ~frag_first);
  assign rec_tail_run      = is_flush & event_frag[1];
  assign rec_write         = arrival_held;
  assign rec_seq           = event_seq;
  assign rec_handle        = event_handle;
  assign rec_frag          = event_frag;

  always_comb begin
    if (is_flush) begin
      rec_kind = KIND_FLUSH;
    end else if (expiry_hit) begin
      rec_kind = KIND_TIMEOUT;
    end else begin
      rec_kind = KIND_IN_SEQUENCE;
    end
  end

  always_comb begin
    if (is_duplicate) begin
      rec_tail_kind = KIND_DUPLICATE;
    end else if (is_late) begin
      rec_tail_kind = KIND_LATE;
    end else if (event_frag == FRAG_NONE) begin
      rec_tail_kind = KIND_IN_SEQUENCE;
    end else begin
      rec_tail_kind = KIND_INCOMPLETE;
    end
  end

  // ---------------------------------------------------------------------------
  // Timer arm and counter pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid       <= 1'b0;
      count_packet    <= 1'b0;
      count_flush     <= 1'b0;
      count_expiry    <= 1'b0;
      count_duplicate <= 1'b0;
      count_late      <= 1'b0;
    end else begin
      arm_valid       <= fire & arming;
      count_packet    <= fire & event_packet;
      count_flush     <= fire & is_flush;
      count_expiry    <= fire & expiry_hit;
      count_duplicate <= fire & is_duplicate;
      count_late      <= fire & is_late;
    end
  end

  // The held count follows from the registered decision. The arrival stays
  // unless it heads a released region and belongs to no open run.
  logic                     newest_kept;

  assign newest_kept = newest.fresh ? newest.first : (newest.arrival_open | newest.lower_run);
  assign count_held  = newest_valid &
                       ((newest.held_insert & ~(newest.may_release & ~newest_kept)) | newest.held_flush);

  // The arm request goes out with the assembled bucket
  assign arm_window = newest.window;
  assign arm_bucket = newest.arm_bucket;

endmodule
