// -----------------------------------------------------------------------------
// rob_pkg.sv
// Shared widths, field positions and codes
// -----------------------------------------------------------------------------

package rob_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SLICES        = 8;
  localparam int WINDOWS       = 128;
  localparam int WINDOW_SPAN   = 16;
  localparam int LANDING_DEPTH = 8;
  localparam int LATE_SPAN     = 64;

  localparam int HANDLE_BITS   = 24;
  localparam int SEQ_BITS      = 16;
  localparam int LOCAL_BITS    = 7;
  localparam int GLOBAL_BITS   = 10;

  // ---------------------------------------------------------------------------
  // Top buffers and credit counters
  // ---------------------------------------------------------------------------

  localparam int SKID_DEPTH    = 8;
  localparam int BYPASS_DEPTH  = 4;
  localparam int OUTPUT_DEPTH  = 4;
  localparam int CREDIT_BITS   = 5;

  // ---------------------------------------------------------------------------
  // Slice packet word (pkt_data)
  // ---------------------------------------------------------------------------

  localparam int PKT_BITS      = 49;
  localparam int PKT_WINDOW_LO = 0;
  localparam int PKT_SEQ_LO    = 7;
  localparam int PKT_HANDLE_LO = 23;
  localparam int PKT_FRAG_LO   = 47;

  // ---------------------------------------------------------------------------
  // Release beat (rel_data, and rls_data without the slice index)
  // ---------------------------------------------------------------------------

  localparam int REL_BITS      = 128;
  localparam int RLS_BITS      = 125;
  localparam int REL_COUNT_LO  = 10;
  localparam int REL_KIND_LO   = 12;
  localparam int REL_RUN       = 15;
  localparam int REL_SEQ_LO    = 16;
  localparam int REL_HANDLE_LO = 32;

  // ---------------------------------------------------------------------------
  // Fragment codes {offset not zero, MF}
  // ---------------------------------------------------------------------------

  localparam logic [1:0] FRAG_NONE   = 2'b00;
  localparam logic [1:0] FRAG_FIRST  = 2'b01;
  localparam logic [1:0] FRAG_MIDDLE = 2'b11;
  localparam logic [1:0] FRAG_LAST   = 2'b10;

  // ---------------------------------------------------------------------------
  // Release kinds
  // ---------------------------------------------------------------------------

  localparam logic [2:0] KIND_IN_SEQUENCE = 3'd0;
  localparam logic [2:0] KIND_TIMEOUT     = 3'd1;
  localparam logic [2:0] KIND_FLUSH       = 3'd2;
  localparam logic [2:0] KIND_LATE        = 3'd3;
  localparam logic [2:0] KIND_DUPLICATE   = 3'd4;
  localparam logic [2:0] KIND_INCOMPLETE  = 3'd5;
  localparam logic [2:0] KIND_BYPASS      = 3'd6;

  // ---------------------------------------------------------------------------
  // Context word {state, bucket, bitmap, base}
  // ---------------------------------------------------------------------------

  localparam int CTX_BITS      = 46;
  localparam int CTX_BASE_LO   = 0;
  localparam int CTX_BITMAP_LO = 16;
  localparam int CTX_BUCKET_LO = 32;
  localparam int CTX_STATE_LO  = 38;

  // ---------------------------------------------------------------------------
  // Slice internals
  // ---------------------------------------------------------------------------

  localparam int CTX_ARMED      = 0;
  localparam int FRAG_MAP_BITS  = 2 * WINDOW_SPAN;
  localparam int BUCKET_BITS    = 6;
  localparam int EXPIRY_WAIT    = 64;
  localparam int RECORD_DEPTH   = 4;
  localparam int BEAT_HANDLES   = 4;
  localparam int SLOT_BANKS     = 8;
  localparam int SLOT_ADDR_BITS = 8;
  localparam int SLOT_BITS      = 32;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ROB_ID          = 32'h524F_4201;
  localparam logic [15:0] TICK_RESET      = 16'h03FF;
  localparam logic [5:0]  TIMEOUT_RESET   = 6'd8;

  localparam logic [9:0]  TOP_ID          = 10'h000;
  localparam logic [9:0]  TOP_TICK_PERIOD = 10'h001;
  localparam logic [9:0]  TOP_IN_PACKETS  = 10'h002;
  localparam logic [9:0]  TOP_BYPASS      = 10'h003;
  localparam logic [9:0]  TOP_REL_BEATS   = 10'h004;
  localparam logic [9:0]  TOP_SCRATCH     = 10'h005;

  localparam logic [5:0]  REG_STATUS      = 6'd0;
  localparam logic [5:0]  REG_TIMEOUT     = 6'd1;
  localparam logic [5:0]  REG_PACKETS     = 6'd2;
  localparam logic [5:0]  REG_HELD        = 6'd3;
  localparam logic [5:0]  REG_RELEASED    = 6'd4;
  localparam logic [5:0]  REG_FLUSHES     = 6'd5;
  localparam logic [5:0]  REG_EXPIRIES    = 6'd6;
  localparam logic [5:0]  REG_DUPLICATES  = 6'd7;
  localparam logic [5:0]  REG_LATE        = 6'd8;
  localparam logic [5:0]  REG_SLIDES      = 6'd9;

  // ---------------------------------------------------------------------------
  // Release scan
  // ---------------------------------------------------------------------------

  // Run masks of a scanned window, by offset
  typedef struct packed {
    logic [WINDOW_SPAN-1:0] start;
    logic [WINDOW_SPAN-1:0] incomplete;
    logic [WINDOW_SPAN-1:0] run;
  } run_masks_t;

  // Parallel prefix of the carry into each position from below
  function automatic logic [WINDOW_SPAN-1:0] carry_from_below(input logic [WINDOW_SPAN-1:0] generate_bits,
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
    carry_from_below = g[WINDOW_SPAN-1:0];
  endfunction

  function automatic logic [WINDOW_SPAN-1:0] reverse_span(input logic [WINDOW_SPAN-1:0] value);
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      reverse_span[p] = value[WINDOW_SPAN-1-p];
    end
  endfunction

  function automatic logic [WINDOW_SPAN-1:0] carry_from_above(input logic [WINDOW_SPAN-1:0] generate_bits,
                                                              input logic [WINDOW_SPAN-1:0] propagate_bits,
                                                              input logic                   carry_in);
    carry_from_above = reverse_span(carry_from_below(reverse_span(generate_bits), reverse_span(propagate_bits),
                                                     carry_in));
  endfunction

  // Runs over the scanned offsets: a first fragment opens a run, middles
  // continue it and a last completes it. Beats start at each run boundary,
  // at each change of kind and at every gap in the released offsets.
  function automatic run_masks_t run_masks(input logic [WINDOW_SPAN-1:0]     region,
                                           input logic [2*WINDOW_SPAN-1:0]   frags,
                                           input logic [WINDOW_SPAN-1:0]     released);
    logic [WINDOW_SPAN-1:0] kind_more;
    logic [WINDOW_SPAN-1:0] kind_offset;
    logic [WINDOW_SPAN-1:0] is_unfragmented;
    logic [WINDOW_SPAN-1:0] is_first;
    logic [WINDOW_SPAN-1:0] is_middle;
    logic [WINDOW_SPAN-1:0] is_last;
    logic [WINDOW_SPAN-1:0] run_open;
    logic [WINDOW_SPAN-1:0] continues;
    logic [WINDOW_SPAN-1:0] alone;
    logic [WINDOW_SPAN-1:0] member;
    logic [WINDOW_SPAN-1:0] ends_last;
    logic [WINDOW_SPAN-1:0] complete;
    for (int p = 0; p < WINDOW_SPAN; p++) begin
      kind_more[p]   = frags[2*p];
      kind_offset[p] = frags[2*p+1];
    end
    is_unfragmented      = region & ~kind_offset & ~kind_more;
    is_first             = region & ~kind_offset &  kind_more;
    is_middle            = region &  kind_offset &  kind_more;
    is_last              = region &  kind_offset & ~kind_more;
    run_open             = carry_from_below(is_first, is_middle, 1'b0);
    continues            = run_open & (is_middle | is_last);
    alone                = ~run_open & (is_middle | is_last);
    member               = is_first | continues;
    ends_last            = carry_from_above(is_last, is_middle, 1'b0);
    complete             = member & (is_last | ends_last);
    run_masks.incomplete = alone | (member & ~complete);
    run_masks.run        = member | alone;
    run_masks.start      = released & ~((released << 1) & (((is_unfragmented << 1) & is_unfragmented) | continues));
  endfunction

  // Record parts from the window update, expanded by the sequencer. Offsets
  // count from base+1.
  typedef struct packed {
    logic [WINDOW_SPAN-1:0]   held;
    logic                     scan_held;
    logic                     gap;
    logic [4:0]               region_size;
    logic [3:0]               new_low;
    logic                     wrap;
    logic                     fresh;
    logic                     fresh_kept;
  } scan_parts_t;

  typedef struct packed {
    logic [WINDOW_SPAN-1:0] region;
    logic [WINDOW_SPAN-1:0] released;
  } scan_offsets_t;

  // A flush or an expiry scans and releases every held offset. An insert at
  // the gap scans region_size offsets and releases those up to the new base,
  // all 16 when the range wraps onto the old base. A first packet of a window
  // scans offset 0 and keeps it when it opens a run.
  function automatic scan_offsets_t expand_scan(input scan_parts_t parts,
                                               input logic [3:0]  base_low);
    logic [3:0]             count_low;
    logic [4:0]             count;
    logic [WINDOW_SPAN-1:0] region_ones;
    logic [WINDOW_SPAN-1:0] release_ones;
    count_low    = parts.new_low - base_low;
    count        = {parts.wrap & (count_low == 4'd0), count_low};
    region_ones  = ~({WINDOW_SPAN{1'b1}} << parts.region_size);
    release_ones = ~({WINDOW_SPAN{1'b1}} << count);
    if (parts.gap) begin
      expand_scan = {region_ones, release_ones};
    end else if (parts.fresh) begin
      expand_scan = {WINDOW_SPAN'(1), {(WINDOW_SPAN-1){1'b0}}, ~parts.fresh_kept};
    end else begin
      expand_scan = {2{parts.held & {WINDOW_SPAN{parts.scan_held}}}};
    end
  endfunction

endpackage
