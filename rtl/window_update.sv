// -----------------------------------------------------------------------------
// window_update.sv
// Per-packet reorder window decision
// -----------------------------------------------------------------------------

module window_update
  import rob_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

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

  // Release record
  output logic                     rec_push,
  output logic [LOCAL_BITS-1:0]    rec_window,
  output logic [SEQ_BITS-1:0]      rec_base,
  output logic [WINDOW_SPAN-1:0]   rec_release,
  output logic [WINDOW_SPAN-1:0]   rec_start,
  output logic [WINDOW_SPAN-1:0]   rec_incomplete,
  output logic [WINDOW_SPAN-1:0]   rec_run,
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

  localparam int CLASS_DUPLICATE = 0;
  localparam int CLASS_WINDOW    = 1;
  localparam int CLASS_FLUSH     = 2;
  localparam int CLASS_LATE      = 3;

  function automatic logic [3:0] classify(input logic [SEQ_BITS-1:0] distance);
    logic zero;
    logic behind;
    logic near;
    zero   = distance == '0;
    behind = &distance[SEQ_BITS-1:6];
    near   = (distance[SEQ_BITS-1:4] == '0) | (distance == SEQ_BITS'(WINDOW_SPAN));
    classify[CLASS_DUPLICATE] = zero;
    classify[CLASS_WINDOW]    = near & ~zero;
    classify[CLASS_LATE]      = behind;
    classify[CLASS_FLUSH]     = ~near & ~behind;
  endfunction

  // Offset p of the result is residue (amount + p) of the source
  function automatic logic [WINDOW_SPAN-1:0] rotate_down(input logic [WINDOW_SPAN-1:0] value,
                                                         input logic [3:0]             amount);
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      rotate_down[p] = value[4'(p) + amount];
    end
  endfunction

  function automatic logic [WINDOW_SPAN-1:0] rotate_up(input logic [WINDOW_SPAN-1:0] value,
                                                       input logic [3:0]             amount);
    for (int r = 0; r < WINDOW_SPAN; r++) begin
      rotate_up[r] = value[4'(r) - amount];
    end
  endfunction

  function automatic logic [FRAG_MAP_BITS-1:0] rotate_frags(input logic [FRAG_MAP_BITS-1:0] value,
                                                            input logic [3:0]               amount);
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      rotate_frags[2*p +: 2] = value[{4'(p) + amount, 1'b0} +: 2];
    end
  endfunction

  function automatic logic [WINDOW_SPAN-1:0] reverse(input logic [WINDOW_SPAN-1:0] value);
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      reverse[p] = value[WINDOW_SPAN-1-p];
    end
  endfunction

  // Parallel prefix of the carry into each position from below
  function automatic logic [WINDOW_SPAN-1:0] carry_up(input logic [WINDOW_SPAN-1:0] generate_bits,
                                                      input logic [WINDOW_SPAN-1:0] propagate_bits,
                                                      input logic                   carry_in);
    logic [WINDOW_SPAN:0] g;
    logic [WINDOW_SPAN:0] p;
    g = {generate_bits, carry_in};
    p = {propagate_bits, 1'b0};
    for (int span = 1; span <= WINDOW_SPAN; span = span * 2) begin
      g = g | (p & (g << span));
      p = p & (p << span);
    end
    carry_up = g[WINDOW_SPAN-1:0];
  endfunction

  function automatic logic [WINDOW_SPAN-1:0] carry_down(input logic [WINDOW_SPAN-1:0] generate_bits,
                                                        input logic [WINDOW_SPAN-1:0] propagate_bits,
                                                        input logic                   carry_in);
    carry_down = reverse(carry_up(reverse(generate_bits), reverse(propagate_bits), carry_in));
  endfunction

  // One-hot positions are encoded by OR, not by a priority chain
  function automatic logic [4:0] count_leading(input logic [WINDOW_SPAN-1:0] value);
    logic [WINDOW_SPAN-1:0] ones_below;
    logic [WINDOW_SPAN-1:0] first_zero;
    ones_below    = carry_up('0, value, 1'b1);
    first_zero    = ~value & ones_below;
    count_leading = {&value, 4'd0};
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      count_leading = count_leading | (5'(p) & {5{first_zero[p]}});
    end
  endfunction

  function automatic logic [4:0] count_to_last(input logic [WINDOW_SPAN-1:0] value);
    logic [WINDOW_SPAN-1:0] set_above;
    logic [WINDOW_SPAN-1:0] last_set;
    set_above     = carry_down(value, '1, 1'b0);
    last_set      = value & ~set_above;
    count_to_last = '0;
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      count_to_last = count_to_last | (5'(p + 1) & {5{last_set[p]}});
    end
  endfunction

  // Upper bits take the carry of the low nibble, incremented in parallel
  function automatic logic [SEQ_BITS-1:0] advance(input logic [SEQ_BITS-1:0] base,
                                                  input logic [4:0]          step);
    logic [4:0]          low;
    logic [SEQ_BITS-5:0] high;
    low     = {1'b0, base[3:0]} + {1'b0, step[3:0]};
    high    = (low[4] | step[4]) ? base[SEQ_BITS-1:4] + 1'b1 : base[SEQ_BITS-1:4];
    advance = {high, low[3:0]};
  endfunction

  function automatic logic [SEQ_BITS-1:0] distance_from(input logic                live,
                                                        input logic [SEQ_BITS-1:0] base,
                                                        input logic [SEQ_BITS-1:0] seq);
    distance_from = live ? seq - base : SEQ_BITS'(1);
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
  // written at the edge that captured this cycle's read data.
  logic                     newest_valid;
  logic [LOCAL_BITS-1:0]    newest_window;
  logic                     newest_live;
  logic [CTX_BITS-1:0]      newest_context;
  logic [FRAG_MAP_BITS-1:0] newest_frags;
  logic                     older_live;
  logic [CTX_BITS-1:0]      older_context;
  logic [FRAG_MAP_BITS-1:0] older_frags;

  logic                     new_live;
  logic [CTX_BITS-1:0]      new_context;
  logic [FRAG_MAP_BITS-1:0] new_frags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      newest_window  <= event_window;
      newest_live    <= new_live;
      newest_context <= new_context;
      newest_frags   <= new_frags;
    end
  end

  always_ff @(posedge clk) begin
    older_live    <= newest_live;
    older_context <= newest_context;
    older_frags   <= newest_frags;
  end

  assign ctx_write        = newest_valid;
  assign ctx_write_window = newest_window;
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
      window_valid[newest_window] <= newest_live;
    end
  end

  for (genvar row = 0; row < WINDOWS; row++) begin : g_frag_row
    logic                     row_clk;
    logic [FRAG_MAP_BITS-1:0] row_frags;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (newest_valid & (newest_window == LOCAL_BITS'(row))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_frags <= newest_frags;
    end

    assign frag_map[row] = row_frags;
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // A stalled event re-reads its window every cycle, so the stored copy and
  // the two write-back registers always cover every write in flight.
  logic                     hit_newest;
  logic                     hit_older;
  logic                     stored_live;
  logic [FRAG_MAP_BITS-1:0] stored_frags;

  assign ctx_read        = stall ? event_valid  : sel_valid;
  assign ctx_read_window = stall ? event_window : sel_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_newest <= 1'b0;
      hit_older  <= 1'b0;
    end else begin
      hit_newest <= fire & (ctx_read_window == event_window);
      hit_older  <= newest_valid & (ctx_read_window == newest_window);
    end
  end

  always_ff @(posedge clk) begin
    stored_live  <= window_valid[ctx_read_window];
    stored_frags <= frag_map[ctx_read_window];
  end

  // ---------------------------------------------------------------------------
  // Context select
  // ---------------------------------------------------------------------------

  logic [SEQ_BITS-1:0]      distance_newest;
  logic [SEQ_BITS-1:0]      distance_older;
  logic [SEQ_BITS-1:0]      distance_stored;
  logic [3:0]               class_newest;
  logic [3:0]               class_older;
  logic [3:0]               class_stored;

  assign distance_newest = distance_from(newest_live, newest_context[CTX_BASE_LO +: SEQ_BITS], event_seq);
  assign distance_older  = distance_from(older_live, older_context[CTX_BASE_LO +: SEQ_BITS], event_seq);
  assign distance_stored = distance_from(stored_live, ctx_read_data[CTX_BASE_LO +: SEQ_BITS], event_seq);
  assign class_newest    = classify(distance_newest);
  assign class_older     = classify(distance_older);
  assign class_stored    = classify(distance_stored);

  logic                     cur_live;
  logic [CTX_BITS-1:0]      cur_context;
  logic [FRAG_MAP_BITS-1:0] cur_frags;
  logic [3:0]               cur_class;

  always_comb begin
    if (hit_newest) begin
      cur_live    = newest_live;
      cur_context = newest_context;
      cur_frags   = newest_frags;
      cur_class   = class_newest;
    end else if (hit_older) begin
      cur_live    = older_live;
      cur_context = older_context;
      cur_frags   = older_frags;
      cur_class   = class_older;
    end else begin
      cur_live    = stored_live;
      cur_context = ctx_read_data;
      cur_frags   = stored_frags;
      cur_class   = class_stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Window fields
  // ---------------------------------------------------------------------------

  // An invalid window starts with base s-1 and nothing held
  logic [SEQ_BITS-1:0]      seq_before;
  logic [SEQ_BITS-1:0]      base;
  logic [WINDOW_SPAN-1:0]   bitmap;
  logic                     armed;
  logic [BUCKET_BITS-1:0]   bucket;

  assign seq_before = event_seq - 1'b1;
  assign base       = cur_live ? cur_context[CTX_BASE_LO +: SEQ_BITS] : seq_before;
  assign bitmap     = cur_live ? cur_context[CTX_BITMAP_LO +: WINDOW_SPAN] : '0;
  assign armed      = cur_live & cur_context[CTX_STATE_LO + CTX_ARMED];
  assign bucket     = cur_context[CTX_BUCKET_LO +: BUCKET_BITS];

  // Offset p of the window is residue base+1+p
  logic [3:0]               shift;
  logic [WINDOW_SPAN-1:0]   held;
  logic [3:0]               arrival_offset;
  logic [WINDOW_SPAN-1:0]   arrival_bit;
  logic [WINDOW_SPAN-1:0]   arrival_residue;
  logic                     slot_taken;

  assign shift           = base[3:0] + 1'b1;
  assign held            = rotate_down(bitmap, shift);
  assign arrival_offset  = event_seq[3:0] - shift;
  assign arrival_bit     = WINDOW_SPAN'(1) << arrival_offset;
  assign arrival_residue = WINDOW_SPAN'(1) << event_seq[3:0];
  assign slot_taken      = |(bitmap & arrival_residue);

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic                     is_insert;
  logic                     is_flush;
  logic                     is_duplicate;
  logic                     is_late;
  logic                     expiry_hit;

  assign is_insert    = event_packet & cur_class[CLASS_WINDOW] & ~slot_taken;
  assign is_flush     = event_packet & cur_class[CLASS_FLUSH];
  assign is_late      = event_packet & cur_class[CLASS_LATE];
  assign is_duplicate = event_packet & (cur_class[CLASS_DUPLICATE] | (cur_class[CLASS_WINDOW] & slot_taken));
  assign expiry_hit   = ~event_packet & armed & (bucket == event_bucket);

  // Fragment kinds with the arrival inserted
  logic [FRAG_MAP_BITS-1:0] frags_inserted;
  logic [FRAG_MAP_BITS-1:0] scan_frags;
  logic [WINDOW_SPAN-1:0]   kind_more;
  logic [WINDOW_SPAN-1:0]   kind_offset;

  always_comb begin
    frags_inserted = cur_frags;
    frags_inserted[2*event_seq[3:0] +: 2] = event_frag;
  end

  assign scan_frags = rotate_frags(is_insert ? frags_inserted : cur_frags, shift);

  always_comb begin
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      kind_more[p]   = scan_frags[2*p];
      kind_offset[p] = scan_frags[2*p+1];
    end
  end

  // Scan region
  logic [WINDOW_SPAN-1:0]   held_inserted;
  logic [WINDOW_SPAN-1:0]   below_arrival;
  logic                     at_gap;
  logic [WINDOW_SPAN-1:0]   first_gap;
  logic [WINDOW_SPAN-1:0]   region;

  assign held_inserted = held | (arrival_bit & {WINDOW_SPAN{is_insert}});
  assign below_arrival = arrival_bit - 1'b1;
  assign at_gap        = (held & below_arrival) == below_arrival;
  assign first_gap     = ~held_inserted & (held_inserted + 1'b1);

  always_comb begin
    if (is_insert) begin
      region = at_gap ? first_gap - 1'b1 : '0;
    end else if (is_flush | expiry_hit) begin
      region = held;
    end else begin
      region = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Release scan
  // ---------------------------------------------------------------------------

  logic [WINDOW_SPAN-1:0]   is_unfragmented;
  logic [WINDOW_SPAN-1:0]   is_first;
  logic [WINDOW_SPAN-1:0]   is_middle;
  logic [WINDOW_SPAN-1:0]   is_last;
  logic [WINDOW_SPAN-1:0]   run_open;
  logic [WINDOW_SPAN-1:0]   continues;
  logic [WINDOW_SPAN-1:0]   alone;
  logic [WINDOW_SPAN-1:0]   member;
  logic [WINDOW_SPAN-1:0]   ends_last;
  logic [WINDOW_SPAN-1:0]   ends_gap;
  logic [WINDOW_SPAN-1:0]   complete;
  logic [WINDOW_SPAN-1:0]   kept;
  logic [WINDOW_SPAN-1:0]   released;
  logic [WINDOW_SPAN-1:0]   incomplete;
  logic [WINDOW_SPAN-1:0]   run;
  logic [WINDOW_SPAN-1:0]   start;

  assign is_unfragmented = region & ~kind_offset & ~kind_more;
  assign is_first        = region & ~kind_offset &  kind_more;
  assign is_middle       = region &  kind_offset &  kind_more;
  assign is_last         = region &  kind_offset & ~kind_more;

  assign run_open   = carry_up(is_first, is_middle, 1'b0);
  assign continues  = run_open & (is_middle | is_last);
  assign alone      = ~run_open & (is_middle | is_last);
  assign member     = is_first | continues;
  assign ends_last  = carry_down(is_last, is_middle, 1'b0);
  assign ends_gap   = carry_down(~region, is_middle, 1'b1);
  assign complete   = member & (is_last | ends_last);

  // A run still open at the first gap stays held after an in-window scan
  assign kept       = member & ~complete & ends_gap & {WINDOW_SPAN{is_insert}};
  assign released   = region & ~kept;
  assign incomplete = alone | (member & ~complete);
  assign run        = member | alone;
  assign start      = released & ~((released << 1) & (((is_unfragmented << 1) & is_unfragmented) | continues));

  // ---------------------------------------------------------------------------
  // New window state
  // ---------------------------------------------------------------------------

  logic                     arrival_released;
  logic                     arrival_held;
  logic                     flush_first;
  logic [SEQ_BITS-1:0]      new_base;
  logic [WINDOW_SPAN-1:0]   new_bitmap;
  logic                     arming;
  logic [BUCKET_BITS-1:0]   new_bucket;

  assign arrival_released = is_insert & |(released & arrival_bit);
  assign flush_first      = is_flush & (event_frag == FRAG_FIRST);
  assign arrival_held     = (is_insert & ~arrival_released) | flush_first;

  always_comb begin
    if (is_insert) begin
      new_base   = advance(base, count_leading(released));
      new_bitmap = rotate_up(held_inserted & ~released, shift);
    end else if (is_flush) begin
      new_base   = flush_first ? seq_before : event_seq;
      new_bitmap = flush_first ? arrival_residue : '0;
    end else if (expiry_hit) begin
      new_base   = advance(base, count_to_last(held));
      new_bitmap = '0;
    end else begin
      new_base   = base;
      new_bitmap = bitmap;
    end
  end

  assign arming      = (|new_bitmap) & ~(|bitmap);
  assign new_bucket  = arming ? wheel_bucket + timeout_span : bucket;
  assign new_live    = cur_live | event_packet;
  assign new_frags   = (is_insert | is_flush) ? frags_inserted : cur_frags;

  always_comb begin
    new_context                                      = '0;
    new_context[CTX_BASE_LO +: SEQ_BITS]             = new_base;
    new_context[CTX_BITMAP_LO +: WINDOW_SPAN]        = new_bitmap;
    new_context[CTX_BUCKET_LO +: BUCKET_BITS]        = new_bucket;
    new_context[CTX_STATE_LO + CTX_ARMED]            = |new_bitmap;
  end

  // ---------------------------------------------------------------------------
  // Release record
  // ---------------------------------------------------------------------------

  assign rec_push          = fire & (event_packet | expiry_hit);
  assign rec_window        = event_window;
  assign rec_base          = base;
  assign rec_release       = released;
  assign rec_start         = start;
  assign rec_incomplete    = incomplete;
  assign rec_run           = run;
  assign rec_direct        = arrival_released;
  assign rec_direct_offset = arrival_offset;
  assign rec_tail          = is_duplicate | is_late | (is_flush & ~flush_first);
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
      count_held      <= 1'b0;
      count_flush     <= 1'b0;
      count_expiry    <= 1'b0;
      count_duplicate <= 1'b0;
      count_late      <= 1'b0;
    end else begin
      arm_valid       <= fire & arming;
      count_packet    <= fire & event_packet;
      count_held      <= fire & arrival_held;
      count_flush     <= fire & is_flush;
      count_expiry    <= fire & expiry_hit;
      count_duplicate <= fire & is_duplicate;
      count_late      <= fire & is_late;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      arm_window <= event_window;
      arm_bucket <= new_bucket;
    end
  end

endmodule
