// -----------------------------------------------------------------------------
// release_sequencer.sv
// Release record queue, slot access and beat assembly
// -----------------------------------------------------------------------------

module release_sequencer
  import rob_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Release record
  input  logic                                     rec_push,
  input  logic [LOCAL_BITS-1:0]                    rec_window,
  input  logic [SEQ_BITS-1:0]                      rec_base,
  input  scan_parts_t                              rec_scan,
  input  logic [FRAG_MAP_BITS-1:0]                 rec_kinds,
  input  logic [2:0]                               rec_kind,
  input  logic                                     rec_direct,
  input  logic [3:0]                               rec_direct_offset,
  input  logic                                     rec_tail,
  input  logic [2:0]                               rec_tail_kind,
  input  logic                                     rec_tail_run,
  input  logic                                     rec_write,
  input  logic [SEQ_BITS-1:0]                      rec_seq,
  input  logic [HANDLE_BITS-1:0]                   rec_handle,
  input  logic [1:0]                               rec_frag,
  output logic                                     full,

  // Slot store
  output logic [SLOT_BANKS-1:0]                    slot_enable,
  output logic [SLOT_BANKS-1:0]                    slot_write,
  output logic [SLOT_BANKS-1:0][SLOT_ADDR_BITS-1:0] slot_addr,
  output logic [SLOT_BITS-1:0]                     slot_write_data,
  input  logic [SLOT_BANKS-1:0][SLOT_BITS-1:0]     slot_read_data,

  // Release port
  input  logic                                     credit,
  output logic                                     rls_valid,
  output logic [RLS_BITS-1:0]                      rls_data,
  output logic [2:0]                               count_released
);

  typedef struct packed {
    logic [LOCAL_BITS-1:0]  window;
    logic [SEQ_BITS-1:0]    base;
    logic [2:0]             kind;
    logic [3:0]             direct_offset;
    logic                   tail;
    logic [2:0]             tail_kind;
    logic                   tail_run;
    logic [SEQ_BITS-1:0]    seq;
    logic [HANDLE_BITS-1:0] handle;
    logic [1:0]             frag;
  } record_t;

  // Fields that come from the scan, a cycle after the push
  typedef struct packed {
    logic [WINDOW_SPAN-1:0] release_mask;
    run_masks_t             masks;
    logic                   direct;
    logic                   write;
  } late_t;

  localparam int PTR_BITS    = $clog2(RECORD_DEPTH);
  localparam int COUNT_BITS  = $clog2(RECORD_DEPTH + 1);
  localparam int CREDIT_COUNT_BITS = $clog2(LANDING_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------

  record_t               incoming;
  record_t               entry [RECORD_DEPTH];
  record_t               head;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  head_valid;
  logic                  pop;

  assign incoming.window        = rec_window;
  assign incoming.base          = rec_base;
  assign incoming.kind          = rec_kind;
  assign incoming.direct_offset = rec_direct_offset;
  assign incoming.tail          = rec_tail;
  assign incoming.tail_kind     = rec_tail_kind;
  assign incoming.tail_run      = rec_tail_run;
  assign incoming.seq           = rec_seq;
  assign incoming.handle        = rec_handle;
  assign incoming.frag          = rec_frag;

  for (genvar index = 0; index < RECORD_DEPTH; index++) begin : g_entry
    record_t entry_data;

    always_ff @(posedge clk) begin
      if (rec_push & (write_ptr == PTR_BITS'(index))) begin
        entry_data <= incoming;
      end
    end

    assign entry[index] = entry_data;
  end

  // The late fields of a record are expanded from a copy of the scan parts in
  // the cycle after its push and land in their own flops at the end of that
  // cycle. Meanwhile a record at the head, which is then the only one queued,
  // takes them straight from the copy. The copy loads every cycle;
  // pushed_due marks a push.
  logic                     pushed_due;
  logic [PTR_BITS-1:0]      pushed_index;
  scan_parts_t              pushed_scan;
  logic [FRAG_MAP_BITS-1:0] pushed_kinds;
  logic [3:0]               pushed_base_low;
  logic                     pushed_direct;
  logic                     pushed_write;
  scan_offsets_t            pushed_offsets;
  late_t                    pushed_late;
  late_t                    late_entry [RECORD_DEPTH];
  late_t                    head_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed_due <= 1'b0;
    end else begin
      pushed_due <= rec_push;
    end
  end

  always_ff @(posedge clk) begin
    pushed_index    <= write_ptr;
    pushed_scan     <= rec_scan;
    pushed_kinds    <= rec_kinds;
    pushed_base_low <= rec_base[3:0];
    pushed_direct   <= rec_direct;
    pushed_write    <= rec_write;
  end

  assign pushed_offsets           = expand_scan(pushed_scan, pushed_base_low);
  assign pushed_late.release_mask = pushed_offsets.released;
  assign pushed_late.masks        = run_masks(pushed_offsets.region, pushed_kinds, pushed_offsets.released);
  assign pushed_late.direct       = pushed_direct;
  assign pushed_late.write        = pushed_write;

  for (genvar index = 0; index < RECORD_DEPTH; index++) begin : g_late
    late_t late_data;

    always_ff @(posedge clk) begin
      if (pushed_due & (pushed_index == PTR_BITS'(index))) begin
        late_data <= pushed_late;
      end
    end

    assign late_entry[index] = late_data;
  end

  logic [WINDOW_SPAN-1:0] head_start;
  logic [WINDOW_SPAN-1:0] head_incomplete;
  logic [WINDOW_SPAN-1:0] head_run;

  assign head            = entry[read_ptr];
  assign head_late       = (pushed_due & (count == COUNT_BITS'(1))) ? pushed_late : late_entry[read_ptr];
  assign head_start      = head_late.masks.start;
  assign head_incomplete = head_late.masks.incomplete;
  assign head_run        = head_late.masks.run;
  assign head_valid      = count != '0;
  assign count_next      = count + COUNT_BITS'(rec_push) - COUNT_BITS'(pop);

  // The window update sees a full queue one cycle late, so full means no room
  // for the record it may push in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      full      <= 1'b0;
    end else begin
      if (rec_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      full  <= count_next == COUNT_BITS'(RECORD_DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Record progress
  // ---------------------------------------------------------------------------

  // Range beats, then the tail beat, then the slot write, one a cycle. Every
  // slot write and read passes through here in decision order, so a read
  // always finds the handle that an earlier decision wrote.
  logic                   active;
  logic [WINDOW_SPAN-1:0] range_left;
  logic                   tail_left;
  logic                   write_left;
  logic [WINDOW_SPAN-1:0] range_now;
  logic                   tail_now;
  logic                   write_now;

  assign range_now = active ? range_left : head_late.release_mask;
  assign tail_now  = active ? tail_left  : head.tail;
  assign write_now = active ? write_left : head_late.write;

  // ---------------------------------------------------------------------------
  // Range beat
  // ---------------------------------------------------------------------------

  logic [WINDOW_SPAN-1:0] first_bit;
  logic [3:0]             first_offset;
  logic [WINDOW_SPAN+BEAT_HANDLES-2:0] range_padded;
  logic [WINDOW_SPAN+BEAT_HANDLES-2:0] start_padded;
  logic [BEAT_HANDLES-1:0] used;
  logic [WINDOW_SPAN-1:0] beat_mask;
  logic [SEQ_BITS-1:0]    range_seq;

  assign first_bit        = range_now & (~range_now + 1'b1);
  assign range_padded     = {(BEAT_HANDLES-1)'(0), range_now};
  assign start_padded     = {(BEAT_HANDLES-1)'(0), head_start};
  assign range_seq        = head.base + SEQ_BITS'(first_offset) + 1'b1;

  always_comb begin
    first_offset = '0;
    for (int offset = 0; offset < WINDOW_SPAN; offset++) begin
      first_offset = first_offset | (4'(offset) & {4{first_bit[offset]}});
    end
  end

  // Up to four consecutive offsets with no beat boundary between them
  assign used[0] = 1'b1;
  assign used[1] = used[0] & range_padded[5'(first_offset) + 5'd1] & ~start_padded[5'(first_offset) + 5'd1];
  assign used[2] = used[1] & range_padded[5'(first_offset) + 5'd2] & ~start_padded[5'(first_offset) + 5'd2];
  assign used[3] = used[2] & range_padded[5'(first_offset) + 5'd3] & ~start_padded[5'(first_offset) + 5'd3];

  assign beat_mask = WINDOW_SPAN'(used) << first_offset;

  // ---------------------------------------------------------------------------
  // Operation select
  // ---------------------------------------------------------------------------

  logic [CREDIT_COUNT_BITS-1:0] credits;
  logic                   have_credit;
  logic                   do_range;
  logic                   do_tail;
  logic                   do_write;
  logic [WINDOW_SPAN-1:0] range_after;
  logic                   tail_after;
  logic                   write_after;

  assign have_credit = credits != '0;
  assign do_range    = head_valid & (range_now != '0) & have_credit;
  assign do_tail     = head_valid & (range_now == '0) & tail_now & have_credit;
  assign do_write    = head_valid & (range_now == '0) & ~tail_now & write_now;
  assign range_after = do_range ? range_now & ~beat_mask : range_now;
  assign tail_after  = tail_now & ~do_tail;
  assign write_after = write_now & ~do_write;
  assign pop         = head_valid & (range_after == '0) & ~tail_after & ~write_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= head_valid & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    range_left <= range_after;
    tail_left  <= tail_after;
    write_left <= write_after;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_COUNT_BITS'(LANDING_DEPTH);
    end else begin
      credits <= credits + CREDIT_COUNT_BITS'(credit) - CREDIT_COUNT_BITS'(do_range | do_tail);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot access
  // ---------------------------------------------------------------------------

  logic [BEAT_HANDLES-1:0][SEQ_BITS-1:0] handle_seq;
  logic [BEAT_HANDLES-1:0][2:0]          bank;
  logic [BEAT_HANDLES-1:0]               upper_half;
  logic [BEAT_HANDLES-1:0]               direct;

  for (genvar index = 0; index < BEAT_HANDLES; index++) begin : g_handle
    assign handle_seq[index] = range_seq + SEQ_BITS'(index);
    assign bank[index]       = handle_seq[index][2:0];
    assign upper_half[index] = handle_seq[index][3];
    assign direct[index]     = head_late.direct & (head.direct_offset == first_offset + 4'(index));
  end

  // Four consecutive numbers fall in four different banks
  for (genvar index = 0; index < SLOT_BANKS; index++) begin : g_bank
    logic [BEAT_HANDLES-1:0] match;
    logic                    write_here;

    assign match              = {BEAT_HANDLES{do_range}} & used & ~direct &
                                {bank[3] == 3'(index), bank[2] == 3'(index), bank[1] == 3'(index), bank[0] == 3'(index)};
    assign write_here         = do_write & (head.seq[2:0] == 3'(index));
    assign slot_enable[index] = write_here | (|match);
    assign slot_write[index]  = write_here;
    assign slot_addr[index]   = {head.window, (|match) ? |(match & upper_half) : head.seq[3]};
  end

  assign slot_write_data = {{(SLOT_BITS-HANDLE_BITS-2){1'b0}}, head.frag, head.handle};

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic                         beat_valid;
  logic [LOCAL_BITS-1:0]        beat_window;
  logic [1:0]                   beat_count;
  logic [2:0]                   beat_kind;
  logic                         beat_run;
  logic [SEQ_BITS-1:0]          beat_seq;
  logic [BEAT_HANDLES-1:0]      beat_used;
  logic [BEAT_HANDLES-1:0]      beat_direct;
  logic [BEAT_HANDLES-1:0][2:0] beat_bank;
  logic [HANDLE_BITS-1:0]       beat_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      count_released <= '0;
    end else begin
      beat_valid     <= do_range | do_tail;
      if (do_range) begin
        count_released <= 3'(used[0]) + 3'(used[1]) + 3'(used[2]) + 3'(used[3]);
      end else begin
        count_released <= 3'(do_tail);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_range) begin
      beat_window <= head.window;
      beat_count  <= 2'(used[1]) + 2'(used[2]) + 2'(used[3]);
      beat_kind   <= head_incomplete[first_offset] ? KIND_INCOMPLETE : head.kind;
      beat_run    <= head_run[first_offset];
      beat_seq    <= range_seq;
      beat_used   <= used;
      beat_direct <= direct;
      beat_bank   <= bank;
      beat_handle <= head.handle;
    end else if (do_tail) begin
      beat_window <= head.window;
      beat_count  <= 2'd0;
      beat_kind   <= head.tail_kind;
      beat_run    <= head.tail_run;
      beat_seq    <= head.seq;
      beat_used   <= 4'b0001;
      beat_direct <= 4'b0001;
      beat_bank   <= bank;
      beat_handle <= head.handle;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [BEAT_HANDLES-1:0][HANDLE_BITS-1:0] handles;

  for (genvar index = 0; index < BEAT_HANDLES; index++) begin : g_assemble
    logic [SLOT_BITS-1:0] word;

    assign word = slot_read_data[beat_bank[index]];

    always_comb begin
      if (!beat_used[index]) begin
        handles[index] = '0;
      end else if (beat_direct[index]) begin
        handles[index] = beat_handle;
      end else begin
        handles[index] = word[HANDLE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rls_valid <= 1'b0;
    end else begin
      rls_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      rls_data <= {handles[3], handles[2], handles[1], handles[0], beat_seq, beat_run, beat_kind, beat_count,
                   beat_window};
    end
  end

endmodule
