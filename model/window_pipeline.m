-- -----------------------------------------------------------------------------
-- window_pipeline.m
-- Window update pipeline against the atomic window rules
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Size
-- -----------------------------------------------------------------------------

const
  WINDOWS      : 2;
  MODULUS      : 6;
  WINDOW_SPAN  : 3;
  LATE_SPAN    : 1;
  BEAT         : 2;
  HANDLES      : 4;
  BUCKETS      : 3;
  TIMEOUT_SET  : 1;
  REORDER      : 1;
  QUEUE_DEPTH  : 2;
  RECORD_DEPTH : 3;
  RECORD_ROOM  : 2;
  EXPIRY_WAIT  : 2;
  DRAIN_CYCLES : 40;
  MIDDLES      : false;
  FULL_WINDOWS : 1;

  -- slot write order
  IN_ORDER     : 0;
  AT_DECISION  : 1;
  READS_FIRST  : 2;

  -- variants, each expected to fail
  REREAD_ON_STALL : true;
  SECOND_BYPASS   : true;
  SLOT_WRITE      : IN_ORDER;
  BANKED_TICK     : false;

#include "window_rules.m"

type
  queue_t   : 0..QUEUE_DEPTH-1;
  qfill_t   : 0..QUEUE_DEPTH;
  record_i  : 0..RECORD_DEPTH-1;
  rfill_t   : 0..RECORD_DEPTH;
  expect_i  : 0..HANDLES-1;
  efill_t   : 0..HANDLES;
  wait_t    : 0..EXPIRY_WAIT;
  tick_t    : 0..TIMEOUT_SET+1;
  choice_t  : 0..REORDER+2;

  owner_t   : enum { FREE, LIVE };
  op_kind_t : enum { PACKET, EXPIRY };
  rec_kind  : enum { REC_RELEASE, REC_SINGLE, REC_HOLD };
  phase_t   : enum { DRAINING, CLEARING, WAITING };

  packet_t : record
    window : window_t;
    seq    : seq_t;
    frag   : frag_t;
    handle : handle_t;
  end;

  -- operation in the window update stage
  op_t : record
    valid  : boolean;
    kind   : op_kind_t;
    window : window_t;
    seq    : seq_t;
    frag   : frag_t;
    handle : handle_t;
    bucket : bucket_t;
  end;

  -- context and fragment map write in flight
  write_t : record
    valid  : boolean;
    window : window_t;
    view   : view_t;
  end;

  -- slot store word, with the number it was written for
  cell_t : record
    handle : handle_t;
    seq    : seq_t;
  end;

  record_t : record
    kind   : rec_kind;
    window : window_t;
    plan   : plan_t;
    seq    : seq_t;
    frag   : frag_t;
    handle : handle_t;
  end;

  buffer_t : record
    valid  : boolean;
    window : window_t;
    cell   : cell_t;
  end;

  wheel_t : record
    row     : array [bucket_t] of array [window_t] of boolean;
    pending : array [window_t] of boolean;
    phase   : phase_t;
    wait    : wait_t;
    banked  : boolean;
  end;

  -- atomic rules and the beats they expect
  reference_t : record
    view   : array [window_t] of view_t;
    stored : array [window_t] of array [slot_t] of handle_t;
    ticks  : array [window_t] of tick_t;
    fill   : efill_t;
    expect : array [expect_i] of beat_t;
  end;

  chip_t : record
    owner   : array [handle_t] of owner_t;
    qfill   : qfill_t;
    queue   : array [queue_t] of packet_t;
    upd     : op_t;
    read    : view_t;
    wb      : write_t;
    wb2     : write_t;
    context : array [window_t] of view_t;
    valid   : array [window_t] of boolean;
    rfill   : rfill_t;
    records : array [record_i] of record_t;
    cursor  : offset_t;
    out     : beat_t;
    slots   : array [window_t] of array [slot_t] of cell_t;
    buffer  : buffer_t;
    wheel   : wheel_t;
    ref     : reference_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  chip : chip_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

-- a is read from the pipeline, where a stale word can still be undefined
function SameView(var a: view_t; var b: view_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  if isundefined(a.base) then
    return false;
  end;
  if a.base != b.base then
    return false;
  end;
  for r: slot_t do
    if isundefined(a.held[r]) then
      return false;
    end;
    if a.held[r] != b.held[r] then
      return false;
    end;
    if a.held[r] then
      if isundefined(a.frag[r]) then
        return false;
      end;
      if a.frag[r] != b.frag[r] then
        return false;
      end;
    end;
  end;
  if Holding(a) then
    if isundefined(a.bucket) then
      return false;
    end;
    if a.bucket != b.bucket then
      return false;
    end;
  end;
  return true;
end;

function SameBeat(var a: beat_t; var b: beat_t): boolean;
begin
  if a.window != b.window | a.kind != b.kind | a.run != b.run
   | a.seq != b.seq | a.count != b.count then
    return false;
  end;
  for i: lane_t do
    if i <= a.count then
      if a.handle[i] != b.handle[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure EmptyView(var v: view_t);
begin
  undefine v;
  v.valid := false;
  for r: slot_t do
    v.held[r] := false;
  end;
end;

-- Every number of a window is kept relative to the next one to offer, which
-- stays 0, so states that differ only by an offset in sequence space are one.
function Age(s: seq_t): seq_t;
begin
  return MODULUS - 1 - s;
end;

-- Same network limits as the protocol model, applied to packets not yet decided.
function CanAdvance(var c: chip_t; w: window_t; steps: 1..2): boolean;
var lead: seq_t;
begin
  for i: queue_t do
    if i < c.qfill then
      if c.queue[i].window = w & Age(c.queue[i].seq) + steps > REORDER then
        return false;
      end;
    end;
  end;
  if c.upd.valid & c.upd.kind = PACKET & c.upd.window = w then
    if Age(c.upd.seq) + steps > REORDER then
      return false;
    end;
  end;
  if c.ref.view[w].valid then
    lead := (Distance(0, c.ref.view[w].base) + steps - 1) % MODULUS;
    if lead = 0 | lead > MODULUS - LATE_SPAN - 1 then
      return false;
    end;
  end;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Sequence offset
-- -----------------------------------------------------------------------------

function Back(s: seq_t; k: 1..2): seq_t;
begin
  return (s + MODULUS - k) % MODULUS;
end;

procedure ShiftView(var v: view_t; k: 1..2);
var u: view_t;
begin
  if isundefined(v.base) then
    return;
  end;
  u := v;
  v.base := Back(u.base, k);
  for r: slot_t do
    v.held[SlotOf(Back(r, k))] := u.held[r];
    if u.held[r] then
      v.frag[SlotOf(Back(r, k))] := u.frag[r];
    else
      undefine v.frag[SlotOf(Back(r, k))];
    end;
  end;
end;

procedure ShiftBeat(var b: beat_t; w: window_t; k: 1..2);
begin
  if b.count > 0 then
    if b.window = w then
      b.seq := Back(b.seq, k);
    end;
  end;
end;

-- the offered number moves from 0 to MODULUS - k
procedure Shift(var c: chip_t; w: window_t; k: 1..2);
var cells: array [slot_t] of cell_t;
    held: array [slot_t] of handle_t;
begin
  for i: queue_t do
    if i < c.qfill then
      if c.queue[i].window = w then
        c.queue[i].seq := Back(c.queue[i].seq, k);
      end;
    end;
  end;

  if c.upd.valid then
    if c.upd.window = w then
      if c.upd.kind = PACKET then
        c.upd.seq := Back(c.upd.seq, k);
      end;
      ShiftView(c.read, k);
    end;
  end;
  if c.wb.valid then
    if c.wb.window = w then
      ShiftView(c.wb.view, k);
    end;
  end;
  if c.wb2.valid then
    if c.wb2.window = w then
      ShiftView(c.wb2.view, k);
    end;
  end;
  ShiftView(c.context[w], k);
  ShiftView(c.ref.view[w], k);

  for i: record_i do
    if i < c.rfill then
      if c.records[i].window = w then
        for j: entry_t do
          if j <= c.records[i].plan.count then
            c.records[i].plan.entry[j].seq := Back(c.records[i].plan.entry[j].seq, k);
          end;
        end;
        if c.records[i].kind != REC_RELEASE then
          c.records[i].seq := Back(c.records[i].seq, k);
        end;
      end;
    end;
  end;

  ShiftBeat(c.out, w, k);
  for i: expect_i do
    if i < c.ref.fill then
      ShiftBeat(c.ref.expect[i], w, k);
    end;
  end;

  if c.buffer.valid then
    if c.buffer.window = w then
      c.buffer.cell.seq := Back(c.buffer.cell.seq, k);
    end;
  end;

  cells := c.slots[w];
  held := c.ref.stored[w];
  for r: slot_t do
    if isundefined(cells[r].handle) then
      undefine c.slots[w][SlotOf(Back(r, k))];
    else
      c.slots[w][SlotOf(Back(r, k))].handle := cells[r].handle;
      c.slots[w][SlotOf(Back(r, k))].seq    := Back(cells[r].seq, k);
    end;
    if isundefined(held[r]) then
      undefine c.ref.stored[w][SlotOf(Back(r, k))];
    else
      c.ref.stored[w][SlotOf(Back(r, k))] := held[r];
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reference
-- -----------------------------------------------------------------------------

procedure Expect(var c: chip_t; var b: beat_t);
begin
  assert c.ref.fill < HANDLES "expected beats overflow";
  c.ref.expect[c.ref.fill] := b;
  c.ref.fill := c.ref.fill + 1;
end;

procedure RefApply(var c: chip_t; w: window_t; var p: plan_t; s: seq_t; var h: handle_t);
var b: beat_t;
begin
  ClearBeat(b);
  for i: entry_t do
    if i <= p.count then
      if StartsBeat(p, i, b.count) then
        if b.count > 0 then
          Expect(c, b);
        end;
        ClearBeat(b);
        b.window := w;
        b.kind   := p.entry[i].kind;
        b.run    := p.entry[i].run;
        b.seq    := p.entry[i].seq;
      end;
      b.count := b.count + 1;
      if p.entry[i].arrival then
        b.handle[b.count] := h;
      else
        b.handle[b.count] := c.ref.stored[w][SlotOf(p.entry[i].seq)];
        undefine c.ref.stored[w][SlotOf(p.entry[i].seq)];
      end;
    end;
  end;
  if b.count > 0 then
    Expect(c, b);
  end;

  switch p.fate
  case SINGLE:
    ClearBeat(b);
    b.window    := w;
    b.kind      := p.kind;
    b.run       := p.run;
    b.seq       := s;
    b.count     := 1;
    b.handle[1] := h;
    Expect(c, b);
  case HOLD:
    c.ref.stored[w][SlotOf(s)] := h;
  else
  end;

  if p.arm then
    c.ref.ticks[w] := 0;
  end;
  if !Holding(c.ref.view[w]) then
    undefine c.ref.ticks[w];
  end;
end;

-- -----------------------------------------------------------------------------
-- Release sequencer
-- -----------------------------------------------------------------------------

procedure PopRecord(var c: chip_t);
begin
  for i: record_i do
    if i + 1 < c.rfill then
      c.records[i] := c.records[i + 1];
    end;
  end;
  c.rfill := c.rfill - 1;
  undefine c.records[c.rfill];
  c.cursor := 0;
end;

procedure PushRecord(var c: chip_t; var r: record_t);
begin
  assert c.rfill < RECORD_DEPTH "record FIFO overflow";
  c.records[c.rfill] := r;
  c.rfill := c.rfill + 1;
end;

procedure ReadCell(var c: chip_t; var r: record_t; i: entry_t; var h: handle_t);
var q: slot_t;
begin
  if r.plan.entry[i].arrival then
    h := r.handle;
  else
    q := SlotOf(r.plan.entry[i].seq);
    assert !isundefined(c.slots[r.window][q].handle) "slot read before its write";
    assert c.slots[r.window][q].seq = r.plan.entry[i].seq "slot read returns a stale handle";
    h := c.slots[r.window][q].handle;
    undefine c.slots[r.window][q];
  end;
end;

procedure WriteCell(var c: chip_t; w: window_t; s: seq_t; h: handle_t);
begin
  assert isundefined(c.slots[w][SlotOf(s)].handle)
    "slot write overwrites a handle still to be read";
  c.slots[w][SlotOf(s)].handle := h;
  c.slots[w][SlotOf(s)].seq    := s;
end;

-- one beat or one slot write
procedure Sequencer(var c: chip_t; out_free: boolean);
var r: record_t;
    b: beat_t;
    i: 1..WINDOW_SPAN+1;
begin
  if c.rfill = 0 then
    return;
  end;
  r := c.records[0];

  switch r.kind
  case REC_HOLD:
    if SLOT_WRITE = READS_FIRST then
      if !c.buffer.valid then
        c.buffer.valid       := true;
        c.buffer.window      := r.window;
        c.buffer.cell.handle := r.handle;
        c.buffer.cell.seq    := r.seq;
        PopRecord(c);
      end;
    else
      WriteCell(c, r.window, r.seq, r.handle);
      PopRecord(c);
    end;

  case REC_SINGLE:
    if out_free then
      ClearBeat(c.out);
      c.out.window    := r.window;
      c.out.kind      := r.plan.kind;
      c.out.run       := r.plan.run;
      c.out.seq       := r.seq;
      c.out.count     := 1;
      c.out.handle[1] := r.handle;
      PopRecord(c);
    end;

  case REC_RELEASE:
    if out_free then
      i := c.cursor + 1;
      ClearBeat(b);
      b.window := r.window;
      b.kind   := r.plan.entry[i].kind;
      b.run    := r.plan.entry[i].run;
      b.seq    := r.plan.entry[i].seq;
      b.count := 1;
      ReadCell(c, r, i, b.handle[1]);
      i := i + 1;
      while i <= r.plan.count & !StartsBeat(r.plan, i, b.count) do
        b.count := b.count + 1;
        ReadCell(c, r, i, b.handle[b.count]);
        i := i + 1;
      end;
      c.out := b;
      if i > r.plan.count then
        PopRecord(c);
      else
        c.cursor := i - 1;
      end;
    end;
  end;
end;

-- The write buffer only takes a cycle in which no beat is read.
procedure DrainBuffer(var c: chip_t; busy: boolean);
begin
  if SLOT_WRITE = READS_FIRST & c.buffer.valid & !busy then
    WriteCell(c, c.buffer.window, c.buffer.cell.seq, c.buffer.cell.handle);
    undefine c.buffer;
    c.buffer.valid := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Window update
-- -----------------------------------------------------------------------------

procedure Update(var c: chip_t; var wb: write_t; var arm: boolean; var arm_bucket: bucket_t);
var op: op_t;
    w: window_t;
    v: view_t;
    p: plan_t;
    rp: plan_t;
    r: record_t;
begin
  op := c.upd;
  w := op.window;

  -- context select, newest first
  if c.valid[w] then
    if c.wb.valid & c.wb.window = w then
      v := c.wb.view;
    elsif SECOND_BYPASS & c.wb2.valid & c.wb2.window = w then
      v := c.wb2.view;
    else
      v := c.read;
    end;
    v.valid := true;
  else
    EmptyView(v);
  end;
  assert SameView(v, c.ref.view[w]) "context read returns stale state";

  -- decision, and the same event on the reference
  if op.kind = PACKET then
    Decide(v, p, op.seq, op.frag, 0, TIMEOUT_SET);
    Decide(c.ref.view[w], rp, op.seq, op.frag, 0, TIMEOUT_SET);
    RefApply(c, w, rp, op.seq, op.handle);
  else
    assert v.valid "expiry for a window that was never used";
    Expire(v, p, op.bucket);
    Expire(c.ref.view[w], rp, op.bucket);
    if rp.count > 0 then
      assert c.ref.ticks[w] = TIMEOUT_SET + 1 "timeout before its period";
    end;
    RefApply(c, w, rp, 0, op.handle);
  end;

  c.valid[w] := v.valid;
  wb.valid  := true;
  wb.window := w;
  wb.view   := v;

  -- records for the sequencer, releases ahead of the slot write
  if p.count > 0 then
    undefine r;
    r.kind   := REC_RELEASE;
    r.window := w;
    r.plan   := p;
    r.plan.fate := NO_FATE;
    undefine r.plan.kind;
    undefine r.plan.run;
    r.plan.arm := false;
    if exists i: entry_t do i <= p.count & p.entry[i].arrival end then
      r.handle := op.handle;
    end;
    PushRecord(c, r);
  end;

  switch p.fate
  case SINGLE:
    undefine r;
    r.kind   := REC_SINGLE;
    r.window := w;
    ClearPlan(r.plan);
    Single(r.plan, p.kind, p.run);
    r.seq    := op.seq;
    r.handle := op.handle;
    PushRecord(c, r);
  case HOLD:
    if SLOT_WRITE = AT_DECISION then
      WriteCell(c, w, op.seq, op.handle);
    else
      undefine r;
      r.kind   := REC_HOLD;
      r.window := w;
      ClearPlan(r.plan);
      r.seq    := op.seq;
      r.frag   := op.frag;
      r.handle := op.handle;
      PushRecord(c, r);
    end;
  else
  end;

  if p.arm then
    arm := true;
    arm_bucket := v.bucket;
  end;
end;

-- -----------------------------------------------------------------------------
-- Context read, one cycle ahead
-- -----------------------------------------------------------------------------

procedure ReadStage(var c: chip_t; stall: boolean);
var op: op_t;
    chosen: boolean;
begin
  chosen := false;
  undefine op;
  op.valid := false;

  if c.upd.valid & stall then
    -- Re-read every stalled cycle, because the two writes that the bypass
    -- covers drain into the store meanwhile.
    if REREAD_ON_STALL then
      c.read := c.context[c.upd.window];
    end;

  elsif exists w: window_t do c.wheel.pending[w] end
      & (c.qfill = 0 | c.wheel.wait = EXPIRY_WAIT) then
    for w: window_t do
      if c.wheel.pending[w] & !chosen then
        op.valid  := true;
        op.kind   := EXPIRY;
        op.window := w;
        op.bucket := 0;
        c.wheel.pending[w] := false;
        chosen := true;
      end;
    end;
    c.wheel.wait := 0;

  elsif c.qfill > 0 then
    op.valid  := true;
    op.kind   := PACKET;
    op.window := c.queue[0].window;
    op.seq    := c.queue[0].seq;
    op.frag   := c.queue[0].frag;
    op.handle := c.queue[0].handle;
    for i: queue_t do
      if i + 1 < c.qfill then
        c.queue[i] := c.queue[i + 1];
      end;
    end;
    c.qfill := c.qfill - 1;
    undefine c.queue[c.qfill];
  end;

  if !chosen & exists w: window_t do c.wheel.pending[w] end then
    if c.wheel.wait < EXPIRY_WAIT then
      c.wheel.wait := c.wheel.wait + 1;
    end;
  end;

  if !(c.upd.valid & stall) then
    c.upd := op;
    if op.valid then
      c.read := c.context[op.window];
    else
      undefine c.read;
    end;
  end;

  if c.wheel.phase = DRAINING & !exists w: window_t do c.wheel.pending[w] end then
    c.wheel.phase := CLEARING;
  end;
end;

-- -----------------------------------------------------------------------------
-- Timer wheel
-- -----------------------------------------------------------------------------

function Earlier(b: bucket_t): bucket_t;
begin
  return (b + BUCKETS - 1) % BUCKETS;
end;

procedure EarlierView(var v: view_t);
begin
  if !isundefined(v.bucket) then
    v.bucket := Earlier(v.bucket);
  end;
end;

-- Buckets are kept relative to the current row, which stays 0, so the wheel
-- moves by renaming every bucket one lower.
procedure WheelAdvance(var c: chip_t; arm: boolean; arm_bucket: bucket_t);
var rows: array [bucket_t] of array [window_t] of boolean;
begin
  if arm then
    assert arm_bucket != 1 "arming the row being read";
  end;

  rows := c.wheel.row;
  for b: bucket_t do
    c.wheel.row[b] := rows[(b + 1) % BUCKETS];
  end;
  for w: window_t do
    EarlierView(c.ref.view[w]);
    EarlierView(c.context[w]);
  end;
  EarlierView(c.read);
  EarlierView(c.wb.view);
  EarlierView(c.wb2.view);
  if c.upd.valid then
    if c.upd.kind = EXPIRY then
      c.upd.bucket := Earlier(c.upd.bucket);
    end;
  end;

  c.wheel.pending := c.wheel.row[0];
  if exists w: window_t do c.wheel.pending[w] end then
    c.wheel.phase := DRAINING;
  else
    c.wheel.phase := WAITING;
  end;
  c.wheel.wait := 0;
end;

-- -----------------------------------------------------------------------------
-- One core cycle
-- -----------------------------------------------------------------------------

procedure Cycle(var c: chip_t; offer: boolean; var pkt: packet_t; ready: boolean; tick: boolean);
var stall: boolean;
    out_free: boolean;
    phase: phase_t;
    wb: write_t;
    arm: boolean;
    arm_bucket: bucket_t;
    arm_window: window_t;
    busy: boolean;
begin
  stall    := RECORD_DEPTH - c.rfill < RECORD_ROOM;
  out_free := c.out.count = 0 | ready;
  phase    := c.wheel.phase;

  -- release port
  if c.out.count > 0 & ready then
    assert c.ref.fill > 0 "release that the reference does not expect";
    assert SameBeat(c.out, c.ref.expect[0]) "release differs from the reference";
    for i: lane_t do
      if i <= c.out.count then
        c.owner[c.out.handle[i]] := FREE;
      end;
    end;
    for i: expect_i do
      if i + 1 < c.ref.fill then
        c.ref.expect[i] := c.ref.expect[i + 1];
      end;
    end;
    c.ref.fill := c.ref.fill - 1;
    undefine c.ref.expect[c.ref.fill];
    ClearBeat(c.out);
  end;

  -- release sequencer
  busy := c.rfill > 0 & out_free;
  if busy then
    busy := c.records[0].kind = REC_RELEASE;
  end;
  DrainBuffer(c, busy);
  Sequencer(c, out_free);

  -- window update
  undefine wb;
  wb.valid := false;
  arm := false;
  undefine arm_bucket;
  if c.upd.valid & !stall then
    arm_window := c.upd.window;
    Update(c, wb, arm, arm_bucket);
  end;

  -- next operation and its context read
  ReadStage(c, stall);

  -- context store write through the write-back register
  if c.wb.valid then
    c.context[c.wb.window] := c.wb.view;
  end;
  c.wb2 := c.wb;
  c.wb  := wb;

  -- wheel write port, arming first
  if arm then
    assert !(c.wheel.phase != WAITING & arm_bucket = 0) "arming the row being drained";
    c.wheel.row[arm_bucket][arm_window] := true;
  elsif c.wheel.phase = CLEARING then
    for w: window_t do
      c.wheel.row[0][w] := false;
    end;
    c.wheel.phase := WAITING;
  end;

  -- A tick that finds the row still draining is dropped, so the wheel falls
  -- behind and never expires a timer early.
  if tick then
    for w: window_t do
      if !isundefined(c.ref.ticks[w]) then
        if c.ref.ticks[w] <= TIMEOUT_SET then
          c.ref.ticks[w] := c.ref.ticks[w] + 1;
        end;
      end;
    end;
    if phase = WAITING then
      WheelAdvance(c, arm, arm_bucket);
    elsif BANKED_TICK then
      c.wheel.banked := true;
    end;
  elsif c.wheel.banked & phase = WAITING then
    c.wheel.banked := false;
    WheelAdvance(c, arm, arm_bucket);
  end;

  -- ingress
  if offer then
    c.queue[c.qfill] := pkt;
    c.qfill := c.qfill + 1;
    c.owner[pkt.handle] := LIVE;
  end;
end;

-- -----------------------------------------------------------------------------
-- Drain check
-- -----------------------------------------------------------------------------

function Idle(var c: chip_t): boolean;
begin
  return forall h: handle_t do c.owner[h] = FREE end & c.ref.fill = 0;
end;

-- With no new packet, a ready release port and a tick every cycle, every
-- handle must leave within DRAIN_CYCLES.
function Drains(): boolean;
var c: chip_t;
    pkt: packet_t;
    n: 0..DRAIN_CYCLES;
begin
  c := chip;
  undefine pkt;
  n := 0;
  while !Idle(c) do
    if n = DRAIN_CYCLES then
      return false;
    end;
    n := n + 1;
    Cycle(c, false, pkt, true, true);
  end;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

ruleset ready: boolean; tick: boolean do

  rule "cycle"
    ready | chip.out.count > 0
  ==>
  var pkt: packet_t;
  begin
    undefine pkt;
    Cycle(chip, false, pkt, ready, tick);
  end;

  -- choice 0 sends the next number, 1 loses it and sends the one after, and
  -- 2 and up send an older number again. Any free handle will do, because
  -- free handles are interchangeable.
  ruleset w: window_t; f: frag_t; choice: choice_t do
    rule "cycle with packet"
      (ready | chip.out.count > 0)
      & exists h: handle_t do chip.owner[h] = FREE end & chip.qfill < QUEUE_DEPTH
      & (MIDDLES | f != MIDDLE)
      & (w < FULL_WINDOWS | (f = UNFRAG & choice = 0))
      & (choice >= 2 | CanAdvance(chip, w, choice + 1))
    ==>
    var pkt: packet_t;
        found: boolean;
    begin
      pkt.window := w;
      pkt.frag   := f;
      found := false;
      for h: handle_t do
        if !found & chip.owner[h] = FREE then
          pkt.handle := h;
          found := true;
        end;
      end;
      if choice >= 2 then
        pkt.seq := MODULUS - 1 - (choice - 2);
      else
        pkt.seq := choice;
      end;
      Cycle(chip, true, pkt, ready, tick);
      if choice < 2 then
        Shift(chip, w, choice + 1);
      end;
    end;
  end;

end;

-- -----------------------------------------------------------------------------
-- Start, after the wheel clear that follows a core reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine chip;
  for h: handle_t do
    chip.owner[h] := FREE;
  end;
  for w: window_t do
    chip.valid[w] := false;
    EmptyView(chip.ref.view[w]);
  end;
  chip.qfill := 0;
  chip.upd.valid := false;
  chip.wb.valid := false;
  chip.wb2.valid := false;
  chip.rfill := 0;
  chip.cursor := 0;
  ClearBeat(chip.out);
  chip.buffer.valid := false;
  for b: bucket_t do
    for w: window_t do
      chip.wheel.row[b][w] := false;
    end;
  end;
  for w: window_t do
    chip.wheel.pending[w] := false;
  end;
  chip.wheel.phase := WAITING;
  chip.wheel.wait := 0;
  chip.wheel.banked := false;
  chip.ref.fill := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "held window has an expiry on its way"
  forall w: window_t do
    Holding(chip.ref.view[w])
      -> (chip.wheel.row[chip.ref.view[w].bucket][w]
          | (chip.ref.view[w].bucket = 0 & chip.wheel.pending[w])
          | (chip.upd.valid & chip.upd.kind = EXPIRY & chip.upd.window = w
             & chip.upd.bucket = chip.ref.view[w].bucket))
  end;

-- Checked where the ingress queue and the update stage are empty. Any other
-- state reaches one of those within a few drain cycles, through states that
-- are themselves explored.
invariant "traffic that stops drains"
  chip.qfill > 0 | chip.upd.valid | Drains();
