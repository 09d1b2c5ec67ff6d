// -----------------------------------------------------------------------------
// rob_bench_pkg.sv
// Packet builder and release scoreboard of the testbench
// -----------------------------------------------------------------------------

package rob_bench_pkg;

  import rob_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------

  // A packet, or with quiet_window set, a mark that the window has been
  // sent its last packet and is left to its timer.
  typedef struct {
    logic [511:0] data;
    logic [49:0]  user;
    int           gap;
    int           quiet_window;
  } packet_t;

  // engine inputs as the bench requests them
  typedef struct {
    logic         core_rst_n;
    logic         axil_rst_n;
    logic         in_tvalid;
    logic [511:0] in_tdata;
    logic [49:0]  in_tuser;
    logic         rel_ready;
    logic         axil_awvalid;
    logic [11:0]  axil_awaddr;
    logic         axil_wvalid;
    logic [31:0]  axil_wdata;
    logic [3:0]   axil_wstrb;
    logic         axil_bready;
    logic         axil_arvalid;
    logic [11:0]  axil_araddr;
    logic         axil_rready;
    logic         scan_en;
    logic [7:0]   scan_in;
  } engine_inputs_t;

  typedef enum int {
    BYPASS_VERSION,
    BYPASS_PROTOCOL,
    BYPASS_MESSAGE,
    BYPASS_NO_SEQUENCE,
    BYPASS_LENGTH,
    BYPASS_CHAIN_LONG,
    BYPASS_CHAIN_ZERO,
    BYPASS_INNER_PAST_HEADER,
    BYPASS_INNER_PAST_LENGTH,
    BYPASS_REASONS
  } bypass_reason_t;

  int unsigned handle_counter = 0;

  // Handles are a bijection of a counter, so every packet of a run carries
  // its own handle and all 24 bits toggle.
  function automatic logic [23:0] next_handle();
    handle_counter++;
    return 24'(handle_counter * 32'h009E_3779);
  endfunction

  function automatic logic [511:0] random_bytes();
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  function automatic void put_byte(ref logic [511:0] data, input int index, input logic [7:0] value);
    data[8 * index +: 8] = value;
  endfunction

  // Outer header with S set, extension headers of the given sizes in words,
  // and an inner header. Returns the inner header's position.
  function automatic int build_header(ref logic [511:0] data, input logic [15:0] seq, input logic [1:0] frag,
                                      input int sizes [$], input bit inner_ipv6);
    int          position;
    logic [12:0] offset;
    logic [7:0]  flags;

    flags = {3'd1, 1'b1, 1'($urandom), (sizes.size() > 0), 1'b1, 1'($urandom)};
    put_byte(data, 0, flags);
    put_byte(data, 1, 8'hFF);
    put_byte(data, 8, seq[15:8]);
    put_byte(data, 9, seq[7:0]);

    position = 12;
    if (sizes.size() > 0)
      put_byte(data, 11, 8'h85);
    else
      put_byte(data, 11, 8'($urandom));
    foreach (sizes[i]) begin
      put_byte(data, position, 8'(sizes[i]));
      put_byte(data, position + 4 * sizes[i] - 1, (i == sizes.size() - 1) ? 8'h00 : 8'($urandom_range(255, 1)));
      position += 4 * sizes[i];
    end

    // inner header
    if (position + 8 > 64)
      return position;
    if (inner_ipv6) begin
      put_byte(data, position, {4'd6, 4'($urandom)});
    end else begin
      offset = (frag[1]) ? 13'($urandom_range(8191, 1)) : 13'd0;
      put_byte(data, position, 8'h45);
      put_byte(data, position + 6, {1'b0, 1'($urandom), frag[0], offset[12:8]});
      put_byte(data, position + 7, offset[7:0]);
    end
    return position;
  endfunction

  function automatic void set_length(ref logic [511:0] data, input logic [15:0] length);
    logic [15:0] field;
    field = length - 16'd8;
    put_byte(data, 2, field[15:8]);
    put_byte(data, 3, field[7:0]);
  endfunction

  function automatic logic [15:0] random_length(int inner);
    if ($urandom_range(3, 0) == 0)
      return 16'($urandom_range(63, inner + 8));
    return 16'($urandom_range(1500, inner + 8));
  endfunction

  function automatic packet_t make_packet(logic [511:0] data, logic [15:0] length, int window, logic [23:0] handle);
    packet_t packet;
    packet.data = data;
    packet.user         = {10'(window), length, handle};
    packet.gap          = 0;
    packet.quiet_window = -1;
    return packet;
  endfunction

  function automatic void random_sizes(ref int sizes [$]);
    int headers;
    sizes.delete();
    case ($urandom_range(9, 0))
      0, 1, 2, 3, 4: headers = 0;
      5, 6:          headers = 1;
      7:             headers = 2;
      8:             headers = 3;
      default:       headers = 4;
    endcase
    for (int i = 0; i < headers; i++)
      sizes.push_back($urandom_range(2, 1));
  endfunction

  // sequenced packet with random extension headers and length
  function automatic packet_t sequenced_packet(int window, logic [15:0] seq, logic [1:0] frag);
    logic [511:0] data;
    logic [15:0]  length;
    int           sizes [$];
    int           inner;
    bit           ipv6;
    random_sizes(sizes);
    data   = random_bytes();
    ipv6   = (frag == FRAG_NONE) && ($urandom_range(3, 0) == 0);
    inner  = build_header(data, seq, frag, sizes, ipv6);
    length = random_length(inner);
    set_length(data, length);
    return make_packet(data, length, window, next_handle());
  endfunction

  // packet that fails exactly one header check
  function automatic packet_t bypass_packet(int window, bypass_reason_t reason);
    logic [511:0] data;
    logic [15:0]  length;
    logic [15:0]  seq;
    int           sizes [$];
    int           inner;
    logic [2:0]   version;
    logic [7:0]   message;

    data = random_bytes();
    seq  = 16'($urandom);
    random_sizes(sizes);
    if (reason == BYPASS_CHAIN_LONG) begin
      sizes.delete();
      repeat (5) sizes.push_back(1);
    end
    if (reason == BYPASS_INNER_PAST_HEADER) begin
      sizes.delete();
      sizes.push_back(12);
    end
    if (reason == BYPASS_CHAIN_ZERO && sizes.size() == 0)
      sizes.push_back(1);

    inner  = build_header(data, seq, 2'($urandom), sizes, 1'b0);
    length = random_length(inner < 56 ? inner : 56);
    set_length(data, length);

    case (reason)
      BYPASS_VERSION: begin
        do version = 3'($urandom); while (version == 3'd1);
        data[7:5] = version;
      end
      BYPASS_PROTOCOL:
        data[4] = 1'b0;
      BYPASS_MESSAGE: begin
        do message = 8'($urandom); while (message == 8'hFF);
        put_byte(data, 1, message);
      end
      BYPASS_NO_SEQUENCE:
        data[1] = 1'b0;
      BYPASS_LENGTH:
        put_byte(data, 3, data[31:24] ^ 8'(1 << $urandom_range(7, 0)));
      BYPASS_CHAIN_ZERO:
        put_byte(data, 12 + 4 * (sizes.size() > 1 ? sizes[0] : 0), 8'h00);
      BYPASS_INNER_PAST_LENGTH: begin
        length = 16'($urandom_range(inner + 7, 8));
        set_length(data, length);
      end
      default: ;
    endcase
    return make_packet(data, length, window, next_handle());
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    longint       origin;
    bit           in_order;
    bit           expiry;
    longint       early;
    longint       late;
    longint       stalls;
  } expect_t;

  class rob_scoreboard;

    rob_model    model;
    expect_t     expected  [WINDOWS][$];
    logic [127:0] bypass_expected [logic [23:0]];
    bit          seen_handles [logic [23:0]];
    longint      arm_cycle [WINDOWS];
    int          expiry_beats [WINDOWS];
    int          expiry_windows [SLICES];
    int          outstanding;
    string       failure;
    longint      last_origin;

    // figures
    int          latency_max [SLICES];
    longint      beats;
    longint      bypass_beats;
    longint      accepted;
    longint      handles_released;

    function new();
      model = new();
      clear();
      for (int s = 0; s < SLICES; s++)
        latency_max[s] = 0;
      beats            = 0;
      bypass_beats     = 0;
      accepted         = 0;
      handles_released = 0;
    endfunction

    // everything inside the engine is dropped by a core reset
    function void clear();
      model.reset();
      for (int w = 0; w < WINDOWS; w++) begin
        expected[w].delete();
        arm_cycle[w]    = 0;
        expiry_beats[w] = 0;
      end
      for (int s = 0; s < SLICES; s++)
        expiry_windows[s] = 0;
      bypass_expected.delete();
      outstanding = 0;
      beats        = 0;
      bypass_beats = 0;
    endfunction

    // moves the expected beats to a new board and starts this one afresh
    function rob_scoreboard hand_over();
      rob_scoreboard old;
      old = new();
      for (int w = 0; w < WINDOWS; w++)
        old.expected[w] = expected[w];
      old.bypass_expected = bypass_expected;
      old.outstanding     = outstanding;
      old.model           = model;
      model = new();
      clear();
      return old;
    endfunction

    function void ingress(packet_t packet, longint cycle);
      int          window;
      int          held_before;
      logic [23:0] handle;
      expect_t     entry;

      window      = int'(packet.user[49:40]);
      handle      = packet.user[23:0];
      held_before = model.held_count[window];
      accepted++;
      model.accept(window, packet.data, packet.user[39:24], handle);
      if (held_before == 0 && model.held_count[window] > 0)
        arm_cycle[window] = cycle;

      foreach (model.beats[i]) begin
        if (model.beats[i][14:12] == KIND_BYPASS) begin
          bypass_expected[handle] = model.beats[i];
          outstanding++;
          continue;
        end
        entry          = '{data: model.beats[i], origin: cycle, in_order: 1'b0, expiry: 1'b0, early: 0, late: 0, stalls: 0};
        entry.in_order = model.beats[i][14:12] == KIND_IN_SEQUENCE && model.beats[i][11:10] == 2'd0
                         && model.beats[i][55:32] == handle;
        expected[window].push_back(entry);
        outstanding++;
      end
    endfunction

    // The window is kept quiet from now until its expiry beats are seen, so
    // the expiry lands after every packet the window was sent. Past the end
    // of its bucket, each pending expiry of the slice may wait 65 cycles
    // behind packets, and the tick transport, row read and release path add
    // under 20. The wheel drains a row in window order, not in arming order,
    // so a new expiry also extends the bounds of those already pending.
    localparam int EXPIRY_WAIT = 65;
    localparam int EXPIRY_PATH = 20;

    function bit expire(int window, int early_buckets, int late_buckets, int early_tick, int late_tick,
                        longint stalls, longint allowance);
      expect_t entry;
      int      slice;

      slice = window % SLICES;
      if (!model.expire(window))
        return 1'b0;

      for (int w = slice; w < WINDOWS; w += SLICES)
        if (expiry_beats[w] > 0)
          foreach (expected[w][i])
            if (expected[w][i].expiry)
              expected[w][i].late += EXPIRY_WAIT;

      foreach (model.beats[i]) begin
        entry        = '{data: model.beats[i], origin: arm_cycle[window], in_order: 1'b0, expiry: 1'b1,
                         early: 0, late: 0, stalls: stalls};
        entry.early  = arm_cycle[window] + longint'(early_buckets) * (early_tick + 1);
        entry.late   = arm_cycle[window] + longint'(late_buckets + 1) * (late_tick + 1) + EXPIRY_PATH
                       + EXPIRY_WAIT * (expiry_windows[slice] + 1) + 4 * model.beats.size() + allowance;
        expected[window].push_back(entry);
        outstanding++;
        expiry_beats[window]++;
      end
      expiry_windows[slice]++;
      return 1'b1;
    endfunction

    function bit waiting_expiry(int window);
      return expiry_beats[window] > 0;
    endfunction

    // one release beat; returns 0 and sets failure on a mismatch
    function bit release_beat(logic [127:0] beat, longint cycle, longint stalls, int latency_limit);
      int          window;
      int          count;
      int          slice;
      int          latency;
      expect_t     entry;
      logic [23:0] handle;

      window = int'(beat[9:0]);
      count  = int'(beat[11:10]) + 1;
      slice  = window % SLICES;
      beats++;

      if (beat[14:12] == 3'd7) begin
        failure = $sformatf("release kind 7 is never sent: %s", describe_beat(beat));
        return 1'b0;
      end
      for (int i = count; i < 4; i++)
        if (beat[32 + 24 * i +: 24] != 24'd0) begin
          failure = $sformatf("handle %0d beyond the count is not 0: %s", i, describe_beat(beat));
          return 1'b0;
        end

      for (int i = 0; i < count; i++) begin
        handle = beat[32 + 24 * i +: 24];
        if (seen_handles.exists(handle)) begin
          failure = $sformatf("handle %06h released twice: %s", handle, describe_beat(beat));
          return 1'b0;
        end
        seen_handles[handle] = 1'b1;
      end
      handles_released += count;

      if (beat[14:12] == KIND_BYPASS) begin
        handle = beat[55:32];
        if (!bypass_expected.exists(handle)) begin
          failure = $sformatf("unexpected bypass beat: %s", describe_beat(beat));
          return 1'b0;
        end
        if (bypass_expected[handle] != beat) begin
          failure = $sformatf("bypass beat differs\n  expected %s\n  released %s",
                              describe_beat(bypass_expected[handle]), describe_beat(beat));
          return 1'b0;
        end
        bypass_expected.delete(handle);
        bypass_beats++;
        outstanding--;
        return 1'b1;
      end

      if (expected[window].size() == 0) begin
        failure = $sformatf("unexpected beat, window %0d expects nothing: %s", window, describe_beat(beat));
        return 1'b0;
      end
      entry = expected[window].pop_front();
      outstanding--;
      last_origin = entry.origin;
      if (entry.data != beat) begin
        failure = $sformatf("beat differs from the model in window %0d\n  expected %s\n  released %s",
                            window, describe_beat(entry.data), describe_beat(beat));
        return 1'b0;
      end

      if (entry.expiry) begin
        if (cycle < entry.early) begin
          failure = $sformatf("timeout early: window %0d armed at cycle %0d released at %0d, not before %0d: %s",
                              window, entry.origin, cycle, entry.early, describe_beat(beat));
          return 1'b0;
        end
        if (cycle > entry.late + (stalls - entry.stalls)) begin
          failure = $sformatf("timeout late: window %0d armed at cycle %0d released at %0d, bound %0d: %s",
                              window, entry.origin, cycle, entry.late + (stalls - entry.stalls), describe_beat(beat));
          return 1'b0;
        end
        expiry_beats[window]--;
        if (expiry_beats[window] == 0)
          expiry_windows[slice]--;
      end

      if (entry.in_order) begin
        latency = int'(cycle - entry.origin);
        if (latency > latency_max[slice])
          latency_max[slice] = latency;
        if (latency_limit > 0 && latency > latency_limit) begin
          failure = $sformatf("in-order latency %0d cycles above %0d in slice %0d: %s",
                              latency, latency_limit, slice, describe_beat(beat));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // beat at the head of a window, used while a reset drops the rest
    function bit matches_head(logic [127:0] beat);
      int window;
      window = int'(beat[9:0]);
      if (beat[14:12] == KIND_BYPASS)
        return bypass_expected.exists(beat[55:32]) && bypass_expected[beat[55:32]] == beat;
      return expected[window].size() > 0 && expected[window][0].data == beat;
    endfunction

    function int held_windows();
      int count;
      count = 0;
      for (int w = 0; w < WINDOWS; w++)
        if (model.held_count[w] > 0)
          count++;
      return count;
    endfunction

  endclass

endpackage
