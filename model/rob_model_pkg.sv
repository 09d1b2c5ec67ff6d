// -----------------------------------------------------------------------------
// rob_model_pkg.sv
// Transaction-level reference model of the reorder engine
// -----------------------------------------------------------------------------

package rob_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int WINDOWS = 1024;
  localparam int SLICES  = 8;
  localparam int SPAN    = 16;

  localparam logic [2:0] KIND_IN_SEQUENCE = 3'd0;
  localparam logic [2:0] KIND_TIMEOUT     = 3'd1;
  localparam logic [2:0] KIND_FLUSH       = 3'd2;
  localparam logic [2:0] KIND_LATE        = 3'd3;
  localparam logic [2:0] KIND_DUPLICATE   = 3'd4;
  localparam logic [2:0] KIND_INCOMPLETE  = 3'd5;
  localparam logic [2:0] KIND_BYPASS      = 3'd6;

  localparam logic [1:0] FRAG_NONE   = 2'b00;
  localparam logic [1:0] FRAG_FIRST  = 2'b01;
  localparam logic [1:0] FRAG_MIDDLE = 2'b11;
  localparam logic [1:0] FRAG_LAST   = 2'b10;

  typedef struct {
    logic [15:0] seq;
    logic [23:0] handle;
    logic [1:0]  frag;
  } item_t;

  typedef struct {
    bit          sequenced;
    logic [15:0] seq;
    logic [1:0]  frag;
  } parse_t;

  // ---------------------------------------------------------------------------
  // Release beat coding
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] encode_beat(int window, int count, logic [2:0] kind, bit run,
                                               logic [15:0] first_seq, logic [23:0] handles [4]);
    logic [127:0] beat;
    beat          = '0;
    beat[9:0]     = 10'(window);
    beat[11:10]   = 2'(count - 1);
    beat[14:12]   = kind;
    beat[15]      = run;
    beat[31:16]   = first_seq;
    for (int i = 0; i < count; i++)
      beat[32 + 24 * i +: 24] = handles[i];
    return beat;
  endfunction

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      KIND_IN_SEQUENCE: return "in_sequence";
      KIND_TIMEOUT:     return "timeout";
      KIND_FLUSH:       return "flush";
      KIND_LATE:        return "late";
      KIND_DUPLICATE:   return "duplicate";
      KIND_INCOMPLETE:  return "incomplete";
      KIND_BYPASS:      return "bypass";
      default:          return "unused";
    endcase
  endfunction

  function automatic string describe_beat(logic [127:0] beat);
    string text;
    text = $sformatf("window %0d kind %s count %0d run %0d first_seq %0d handles",
                     beat[9:0], kind_name(beat[14:12]), beat[11:10] + 1, beat[15], beat[31:16]);
    for (int i = 0; i < 4; i++)
      text = {text, $sformatf(" %06h", beat[32 + 24 * i +: 24])};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Header checks and fragment fields
  // ---------------------------------------------------------------------------

  function automatic parse_t parse_header(logic [511:0] data, logic [15:0] length);
    parse_t     result;
    logic [7:0] flags;
    logic [7:0] next_type;
    logic [7:0] inner_flags;
    int         position;
    int         headers;
    int         size;

    result = '{sequenced: 1'b0, seq: 16'd0, frag: FRAG_NONE};
    flags  = data[7:0];

    if (flags[7:5] != 3'd1 || !flags[4])
      return result;
    if (data[15:8] != 8'hFF)
      return result;
    if (!flags[1])
      return result;
    if ({data[23:16], data[31:24]} != 16'(length - 16'd8))
      return result;

    // extension header chain
    position = 12;
    if (flags[2]) begin
      next_type = data[95:88];
      headers   = 0;
      while (next_type != 8'd0) begin
        if (headers == 4 || position >= 64)
          return result;
        size = 4 * int'(data[8 * position +: 8]);
        if (size == 0 || position + size > 64)
          return result;
        next_type = data[8 * (position + size - 1) +: 8];
        position  = position + size;
        headers++;
      end
    end

    if (position + 8 > 64 || position + 8 > int'(length))
      return result;

    result.sequenced = 1'b1;
    result.seq       = {data[71:64], data[79:72]};
    if (data[8 * position + 4 +: 4] == 4'd4) begin
      inner_flags = data[8 * (position + 6) +: 8];
      result.frag = {({inner_flags[4:0], data[8 * (position + 7) +: 8]} != 13'd0), inner_flags[5]};
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Engine model
  // ---------------------------------------------------------------------------

  class rob_model;

    // window state
    bit          valid       [WINDOWS];
    logic [15:0] base        [WINDOWS];
    bit          held        [WINDOWS][SPAN];
    logic [23:0] slot_handle [WINDOWS][SPAN];
    logic [1:0]  slot_frag   [WINDOWS][SPAN];
    int          held_count  [WINDOWS];

    // event counts, modulo 2^32 like the registers
    logic [31:0] packets    [SLICES];
    logic [31:0] written    [SLICES];
    logic [31:0] released   [SLICES];
    logic [31:0] flushes    [SLICES];
    logic [31:0] expiries   [SLICES];
    logic [31:0] duplicates [SLICES];
    logic [31:0] late       [SLICES];
    logic [31:0] ingress;
    logic [31:0] bypassed;

    // beats of the last call, in release order
    logic [127:0] beats [$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int w = 0; w < WINDOWS; w++) begin
        valid[w]      = 1'b0;
        base[w]       = 16'd0;
        held_count[w] = 0;
        for (int r = 0; r < SPAN; r++)
          held[w][r] = 1'b0;
      end
      for (int s = 0; s < SLICES; s++) begin
        packets[s]    = 0;
        written[s]    = 0;
        released[s]   = 0;
        flushes[s]    = 0;
        expiries[s]   = 0;
        duplicates[s] = 0;
        late[s]       = 0;
      end
      ingress  = 0;
      bypassed = 0;
      beats.delete();
    endfunction

    // one ingress beat, parsed
    function void accept(int window, logic [511:0] data, logic [15:0] length, logic [23:0] handle);
      parse_t header;
      beats.delete();
      ingress++;
      header = parse_header(data, length);
      if (header.sequenced)
        decide(window, header.seq, handle, header.frag);
      else
        bypass(window, handle);
    endfunction

    function void bypass(int window, logic [23:0] handle);
      logic [23:0] handles [4];
      handles = '{handle, 24'd0, 24'd0, 24'd0};
      bypassed++;
      beats.push_back(encode_beat(window, 1, KIND_BYPASS, 1'b0, 16'd0, handles));
    endfunction

    // decision for one sequenced packet (interface specification, section 3.2)
    function void decide(int window, logic [15:0] seq, logic [23:0] handle, logic [1:0] frag);
      int          slice;
      int          gap;
      logic [15:0] distance;

      slice = window % SLICES;
      packets[slice]++;

      if (!valid[window]) begin
        valid[window] = 1'b1;
        base[window]  = seq - 16'd1;
      end
      distance = seq - base[window];

      if (distance == 16'd0 || (distance <= 16'd16 && held[window][seq[3:0]])) begin
        duplicates[slice]++;
        release_single(window, seq, handle, KIND_DUPLICATE);
      end else if (distance <= 16'd16) begin
        gap = first_gap(window);
        insert(window, seq, handle, frag);
        if (int'(distance) == gap)
          scan(window);
        if (held[window][seq[3:0]])
          written[slice]++;
      end else if (distance <= 16'd65471) begin
        flushes[slice]++;
        release_all(window, KIND_FLUSH);
        base[window] = seq - 16'd1;
        insert(window, seq, handle, frag);
        scan(window);
        if (held[window][seq[3:0]])
          written[slice]++;
      end else begin
        late[slice]++;
        release_single(window, seq, handle, KIND_LATE);
      end
    endfunction

    // timer expiry of a window; returns 1 when it was acted on
    function bit expire(int window);
      beats.delete();
      if (held_count[window] == 0)
        return 1'b0;
      expiries[window % SLICES]++;
      release_all(window, KIND_TIMEOUT);
      return 1'b1;
    endfunction

    function int first_gap(int window);
      for (int d = 1; d <= SPAN; d++)
        if (!held[window][4'(base[window] + 16'(d))])
          return d;
      return SPAN + 1;
    endfunction

    function void insert(int window, logic [15:0] seq, logic [23:0] handle, logic [1:0] frag);
      held[window][seq[3:0]]        = 1'b1;
      slot_handle[window][seq[3:0]] = handle;
      slot_frag[window][seq[3:0]]   = frag;
      held_count[window]++;
    endfunction

    // held packets from distance 1, up to the first gap or to all of them
    function void collect(int window, bit to_first_gap, ref item_t items [$]);
      logic [15:0] seq;
      items.delete();
      for (int d = 1; d <= SPAN; d++) begin
        seq = base[window] + 16'(d);
        if (held[window][seq[3:0]])
          items.push_back('{seq: seq, handle: slot_handle[window][seq[3:0]], frag: slot_frag[window][seq[3:0]]});
        else if (to_first_gap)
          break;
      end
    endfunction

    // release scan (section 3.3)
    function void scan(int window);
      item_t items [$];
      int    count;
      collect(window, 1'b1, items);
      count = release_units(window, items, KIND_IN_SEQUENCE, 1'b1);
      if (count > 0)
        base[window] = items[count - 1].seq;
    endfunction

    // flush and timeout release every held packet
    function void release_all(int window, logic [2:0] kind);
      item_t items [$];
      int    count;
      collect(window, 1'b0, items);
      count = release_units(window, items, kind, 1'b0);
      if (count > 0 && kind == KIND_TIMEOUT)
        base[window] = items[count - 1].seq;
    endfunction

    function void release_single(int window, logic [15:0] seq, logic [23:0] handle, logic [2:0] kind);
      logic [23:0] handles [4];
      handles = '{handle, 24'd0, 24'd0, 24'd0};
      released[window % SLICES]++;
      beats.push_back(encode_beat(window, 1, kind, 1'b0, seq, handles));
    endfunction

    // Split items into runs and single packets and emit them as beats. In a
    // scan the items are consecutive and a run still open at the end stays
    // held. Returns the number of items released, from the first.
    function int release_units(int window, item_t items [$], logic [2:0] kind, bit scan_mode);
      item_t group [$];
      int    first;
      int    last;
      bit    complete;

      group.delete();
      first = 0;
      while (first < items.size()) begin

        // single packet
        if (items[first].frag == FRAG_NONE) begin
          if (group.size() == 4 || (group.size() > 0 && items[first].seq != group[$].seq + 16'd1)) begin
            emit(window, group, kind, 1'b0);
            group.delete();
          end
          group.push_back(items[first]);
          first++;
          continue;
        end

        if (group.size() > 0) begin
          emit(window, group, kind, 1'b0);
          group.delete();
        end

        // orphan middle or last fragment
        if (items[first].frag != FRAG_FIRST) begin
          group.push_back(items[first]);
          emit(window, group, KIND_INCOMPLETE, 1'b1);
          group.delete();
          first++;
          continue;
        end

        // run from a first fragment
        last     = first;
        complete = 1'b0;
        while (last + 1 < items.size() && items[last + 1].seq == items[last].seq + 16'd1) begin
          if (items[last + 1].frag == FRAG_MIDDLE) begin
            last++;
          end else if (items[last + 1].frag == FRAG_LAST) begin
            last++;
            complete = 1'b1;
            break;
          end else begin
            break;
          end
        end

        if (!complete && scan_mode && last + 1 == items.size())
          break;

        for (int i = first; i <= last; i++)
          group.push_back(items[i]);
        emit(window, group, complete ? kind : KIND_INCOMPLETE, 1'b1);
        group.delete();
        first = last + 1;
      end

      if (group.size() > 0)
        emit(window, group, kind, 1'b0);

      for (int i = 0; i < first; i++) begin
        held[window][items[i].seq[3:0]] = 1'b0;
        held_count[window]--;
      end
      return first;
    endfunction

    // consecutive items of one kind, four handles to a beat
    function void emit(int window, item_t group [$], logic [2:0] kind, bit run);
      logic [23:0] handles [4];
      int          count;
      for (int start = 0; start < group.size(); start += 4) begin
        count   = (group.size() - start > 4) ? 4 : group.size() - start;
        handles = '{24'd0, 24'd0, 24'd0, 24'd0};
        for (int i = 0; i < count; i++)
          handles[i] = group[start + i].handle;
        released[window % SLICES] += 32'(count);
        beats.push_back(encode_beat(window, count, kind, run, group[start].seq, handles));
      end
    endfunction

  endclass

endpackage
