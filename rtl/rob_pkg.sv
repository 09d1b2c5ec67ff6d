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

endpackage
