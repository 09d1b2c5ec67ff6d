// -----------------------------------------------------------------------------
// gtpu_parser.sv
// GTP-U header checks and extension header walk
// -----------------------------------------------------------------------------

module gtpu_parser
  import rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [511:0]           in_data,
  input  logic [49:0]            in_user,

  output logic                   out_valid,
  output logic                   out_sequenced,
  output logic [GLOBAL_BITS-1:0] out_window,
  output logic [SEQ_BITS-1:0]    out_seq,
  output logic [HANDLE_BITS-1:0] out_handle,
  output logic [1:0]             out_frag
);

  // Extension headers and the inner header start on 32-bit words 3 to 14. The
  // inner header needs two words, so word 14 is the last place it can start.
  localparam int FIRST_WORD = 3;
  localparam int LAST_WORD  = 14;

  typedef struct packed {
    logic       done;
    logic       bad;
    logic [3:0] word;
  } walk_t;

  typedef struct packed {
    logic [15:0][3:0] next_word;
    logic [15:0]      link_ok;
    logic [15:0]      link_last;
  } chain_t;

  typedef struct packed {
    logic [15:0][1:0] frag;
    logic [15:0]      fits;
  } inner_t;

  // ---------------------------------------------------------------------------
  // One header of the walk
  // ---------------------------------------------------------------------------

  function automatic walk_t walk_step(walk_t state, chain_t chain);
    walk_t result;
    result = state;
    if (!state.done && !state.bad) begin
      if (!chain.link_ok[state.word]) begin
        result.bad = 1'b1;
      end else begin
        result.word = chain.next_word[state.word];
        result.done = chain.link_last[state.word];
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: fixed fields and per-word link table
  // ---------------------------------------------------------------------------

  logic [31:0] word [16];
  logic [7:0]  message_type;
  logic [15:0] gtp_length;
  logic [15:0] packet_length;

  logic        header_ok;
  logic        chain_present;
  logic [15:0] type_zero;
  chain_t      chain;
  inner_t      inner;
  walk_t       walk_start;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word[i] = in_data[32*i +: 32];
    end
  end

  assign message_type  = word[0][15:8];
  assign gtp_length    = {word[0][23:16], word[0][31:24]};
  assign packet_length = in_user[39:24];

  // Version 1, protocol type, G-PDU, S flag, GTP-U length
  assign header_ok = (word[0][7:5] == 3'd1) &&
                     word[0][4] &&
                     (message_type == 8'hFF) &&
                     word[0][1] &&
                     ({1'b0, gtp_length} + 17'd8 == {1'b0, packet_length});

  // E flag with a non-zero next type in byte 11
  assign chain_present = word[0][2] && (word[2][31:24] != 8'd0);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      type_zero[i] = (word[i][31:24] == 8'd0);
    end
  end

  // Extension header and inner IPv4 fragment fields at each word
  always_comb begin
    chain = '0;
    inner = '0;
    for (int k = FIRST_WORD; k <= LAST_WORD; k++) begin
      logic [8:0]  next_word;
      logic        version4;
      logic        more_fragments;
      logic [12:0] offset;

      next_word          = 9'(k) + {1'b0, word[k][7:0]};
      chain.next_word[k] = next_word[3:0];
      chain.link_ok[k]   = (word[k][7:0] != 8'd0) && (next_word <= 9'(LAST_WORD));
      chain.link_last[k] = type_zero[next_word[3:0] - 4'd1];

      version4            = (word[k][7:4] == 4'd4);
      more_fragments      = word[k+1][21];
      offset              = {word[k+1][20:16], word[k+1][31:24]};
      inner.frag[k]       = version4 ? {offset != 13'd0, more_fragments} : FRAG_NONE;
      inner.fits[k]       = (packet_length >= 16'(4 * k + 8));
    end
  end

  // First header sits at word 3
  always_comb begin
    walk_start = '{done: 1'b1, bad: 1'b0, word: 4'(FIRST_WORD)};
    if (chain_present) begin
      walk_start = walk_step('{done: 1'b0, bad: 1'b0, word: 4'(FIRST_WORD)}, chain);
    end
  end

  logic                   stage1_valid;
  logic                   stage1_header_ok;
  logic [GLOBAL_BITS-1:0] stage1_window;
  logic [SEQ_BITS-1:0]    stage1_seq;
  logic [HANDLE_BITS-1:0] stage1_handle;
  chain_t                 stage1_chain;
  inner_t                 stage1_inner;
  walk_t                  stage1_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_header_ok <= header_ok;
    stage1_window    <= in_user[49:40];
    stage1_seq       <= {word[2][7:0], word[2][15:8]};
    stage1_handle    <= in_user[23:0];
    stage1_chain     <= chain;
    stage1_inner     <= inner;
    stage1_walk      <= walk_start;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: second and third headers
  // ---------------------------------------------------------------------------

  logic                   stage2_valid;
  logic                   stage2_header_ok;
  logic [GLOBAL_BITS-1:0] stage2_window;
  logic [SEQ_BITS-1:0]    stage2_seq;
  logic [HANDLE_BITS-1:0] stage2_handle;
  chain_t                 stage2_chain;
  inner_t                 stage2_inner;
  walk_t                  stage2_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_header_ok <= stage1_header_ok;
    stage2_window    <= stage1_window;
    stage2_seq       <= stage1_seq;
    stage2_handle    <= stage1_handle;
    stage2_chain     <= stage1_chain;
    stage2_inner     <= stage1_inner;
    stage2_walk      <= walk_step(walk_step(stage1_walk, stage1_chain), stage1_chain);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: fourth header, inner header select
  // ---------------------------------------------------------------------------

  walk_t walk_end;
  logic  sequenced;

  assign walk_end  = walk_step(stage2_walk, stage2_chain);
  assign sequenced = stage2_header_ok &&
                     walk_end.done &&
                     !walk_end.bad &&
                     stage2_inner.fits[walk_end.word];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sequenced <= sequenced;
    out_window    <= stage2_window;
    out_seq       <= stage2_seq;
    out_handle    <= stage2_handle;
    out_frag      <= stage2_inner.frag[walk_end.word];
  end

endmodule
