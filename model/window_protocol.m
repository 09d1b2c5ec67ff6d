-- -----------------------------------------------------------------------------
-- window_protocol.m
-- Reorder window rules as packets, expiries and beats
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Size
-- -----------------------------------------------------------------------------

const
  WINDOWS     : 1;
  MODULUS     : 8;
  WINDOW_SPAN : 4;
  LATE_SPAN   : 2;
  BEAT        : 2;
  HANDLES     : 6;
  BUCKETS     : 3;
  TIMEOUT_SET : 1;
  CHANNEL     : 2;
  REORDER     : 2;
  DRAIN_STEPS : 16;

  -- variants, each expected to fail
  BANKED_TICK      : false;
  STRICT_DUPLICATE : false;

#include "window_rules.m"

type
  channel_t : 0..CHANNEL-1;
  fill_t    : 0..CHANNEL;
  tick_t    : 0..TIMEOUT_SET+1;
  owner_t   : enum { FREE, FLIGHT, ENGINE };

  packet_t : record
    window : window_t;
    seq    : seq_t;
    frag   : frag_t;
    handle : handle_t;
  end;

  -- everything below the sender
  system_t : record
    owner    : array [handle_t] of owner_t;
    fill     : fill_t;
    flight   : array [channel_t] of packet_t;
    view     : array [window_t] of view_t;
    stored   : array [window_t] of array [slot_t] of handle_t;
    current  : bucket_t;
    row      : array [bucket_t] of array [window_t] of boolean;
    banked   : boolean;
    ticks    : array [window_t] of tick_t;
    released : array [window_t] of array [seq_t] of boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  sys : system_t;

-- -----------------------------------------------------------------------------
-- Sender limits
-- -----------------------------------------------------------------------------

-- numbers behind the newest one sent
function Age(s: seq_t): seq_t;
begin
  return MODULUS - 1 - s;
end;

-- The network overtakes a packet by at most REORDER numbers, and never loses
-- so many in a row that a new number would fall in the late range.
function CanAdvance(w: window_t; lost: boolean): boolean;
var lead: seq_t;
begin
  for i: channel_t do
    if i < sys.fill then
      if sys.flight[i].window = w & Age(sys.flight[i].seq) >= REORDER then
        return false;
      end;
    end;
  end;
  if sys.view[w].valid then
    lead := Distance(0, sys.view[w].base);
    if lost then
      lead := (lead + 1) % MODULUS;
    end;
    if lead = 0 | lead > MODULUS - LATE_SPAN - 1 then
      return false;
    end;
  end;
  return true;
end;

-- Every number is kept relative to the next one to send, which stays 0, so
-- states that differ only by an offset in sequence space are one state.
procedure Step(w: window_t);
var z: system_t;
    q: slot_t;
begin
  z := sys;
  for i: channel_t do
    if i < sys.fill & sys.flight[i].window = w then
      sys.flight[i].seq := Advance(z.flight[i].seq, MODULUS - 1);
    end;
  end;
  if sys.view[w].valid then
    sys.view[w].base := Advance(z.view[w].base, MODULUS - 1);
  end;
  for r: slot_t do
    q := SlotOf(Advance(r, MODULUS - 1));
    sys.view[w].held[q] := z.view[w].held[r];
    if z.view[w].held[r] then
      sys.view[w].frag[q] := z.view[w].frag[r];
      sys.stored[w][q] := z.stored[w][r];
    else
      undefine sys.view[w].frag[q];
      undefine sys.stored[w][q];
    end;
  end;
  for s: seq_t do
    sys.released[w][Advance(s, MODULUS - 1)] := z.released[w][s];
  end;
  sys.released[w][0] := false;
end;

-- -----------------------------------------------------------------------------
-- Receiver
-- -----------------------------------------------------------------------------

procedure Receive(var z: system_t; var b: beat_t; var before: seq_t; after: seq_t);
var s: seq_t;
begin
  assert b.count >= 1 "empty beat";

  for i: lane_t do
    if i <= b.count then
      s := Advance(b.seq, i - 1);
      assert z.owner[b.handle[i]] = ENGINE "handle released twice or never decided";
      z.owner[b.handle[i]] := FREE;

      if b.kind = DUPLICATE & STRICT_DUPLICATE then
        assert z.released[b.window][s]
             | (z.view[b.window].held[SlotOf(s)]
                & Distance(s, z.view[b.window].base) >= 1
                & Distance(s, z.view[b.window].base) <= WINDOW_SPAN)
          "duplicate of a number that never left and is not held";
      end;
      if STRICT_DUPLICATE then
        z.released[b.window][s] := true;
      end;

      -- An ordered release lies above the base before the decision and not
      -- above the base after it, and the base never moves back.
      if b.kind != LATE & b.kind != DUPLICATE then
        if !isundefined(before) then
          assert Age(s) < Age(before) "release behind the base";
          assert Age(after) <= Age(before) "base moved back";
        end;
        assert Age(s) >= Age(after) "release ahead of the base";
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Release of a plan
-- -----------------------------------------------------------------------------

procedure Apply(var z: system_t; w: window_t; var p: plan_t; s: seq_t; var h: handle_t;
                var before: seq_t);
var b: beat_t;
    after: seq_t;
begin
  after := z.view[w].base;

  ClearBeat(b);
  for i: entry_t do
    if i <= p.count then
      if StartsBeat(p, i, b.count) then
        if b.count > 0 then
          Receive(z, b, before, after);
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
        b.handle[b.count] := z.stored[w][SlotOf(p.entry[i].seq)];
        undefine z.stored[w][SlotOf(p.entry[i].seq)];
      end;
    end;
  end;
  if b.count > 0 then
    Receive(z, b, before, after);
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
    Receive(z, b, before, after);
  case HOLD:
    assert isundefined(z.stored[w][SlotOf(s)]) "held packet overwrites a slot";
    z.stored[w][SlotOf(s)] := h;
  else
  end;

  if p.arm then
    z.row[z.view[w].bucket][w] := true;
    z.ticks[w] := 0;
  end;
  if !Holding(z.view[w]) then
    undefine z.ticks[w];
  end;
end;

-- -----------------------------------------------------------------------------
-- Events
-- -----------------------------------------------------------------------------

procedure Deliver(var z: system_t; i: channel_t);
var pkt: packet_t;
    p: plan_t;
    before: seq_t;
begin
  pkt := z.flight[i];
  for j: channel_t do
    if j >= i & j + 1 < z.fill then
      z.flight[j] := z.flight[j + 1];
    end;
  end;
  z.fill := z.fill - 1;
  undefine z.flight[z.fill];

  assert z.owner[pkt.handle] = FLIGHT "packet delivered twice";
  z.owner[pkt.handle] := ENGINE;
  undefine before;
  if z.view[pkt.window].valid then
    before := z.view[pkt.window].base;
  end;
  Decide(z.view[pkt.window], p, pkt.seq, pkt.frag, z.current, TIMEOUT_SET);
  Apply(z, pkt.window, p, pkt.seq, pkt.handle, before);
end;

procedure ExpireWindow(var z: system_t; w: window_t);
var p: plan_t;
    h: handle_t;
    before: seq_t;
begin
  z.row[z.current][w] := false;
  assert z.view[w].valid "expiry for a window that was never used";
  before := z.view[w].base;
  Expire(z.view[w], p, z.current);
  if p.count > 0 then
    assert z.ticks[w] = TIMEOUT_SET + 1 "timeout before its period";
  end;
  undefine h;
  Apply(z, w, p, 0, h, before);
end;

function Drained(var z: system_t): boolean;
begin
  return forall w: window_t do !z.row[z.current][w] end;
end;

-- A tick that comes while the current row still holds expiries is dropped,
-- so the wheel falls behind and no timer can expire early.
procedure Tick(var z: system_t);
begin
  for w: window_t do
    if !isundefined(z.ticks[w]) then
      if z.ticks[w] <= TIMEOUT_SET then
        z.ticks[w] := z.ticks[w] + 1;
      end;
    end;
  end;
  if Drained(z) then
    z.current := (z.current + 1) % BUCKETS;
  elsif BANKED_TICK then
    z.banked := true;
  end;
end;

procedure WheelAdvance(var z: system_t);
begin
  z.banked := false;
  z.current := (z.current + 1) % BUCKETS;
end;

-- With the sender stopped, delivering what is in flight and letting time
-- pass must return every handle.
function Drains(): boolean;
var z: system_t;
    steps: 0..DRAIN_STEPS;
begin
  z := sys;
  while z.fill > 0 do
    Deliver(z, 0);
  end;
  steps := 0;
  while exists h: handle_t do z.owner[h] != FREE end do
    if steps = DRAIN_STEPS then
      return false;
    end;
    steps := steps + 1;
    if !Drained(z) then
      for w: window_t do
        if z.row[z.current][w] then
          ExpireWindow(z, w);
        end;
      end;
    elsif z.banked then
      WheelAdvance(z);
    else
      Tick(z);
    end;
  end;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

-- Any free handle will do, because free handles are interchangeable.
function FreeHandle(): handle_t;
begin
  for h: handle_t do
    if sys.owner[h] = FREE then
      return h;
    end;
  end;
  error "no free handle";
end;

procedure Send(w: window_t; s: seq_t; f: frag_t);
var h: handle_t;
begin
  h := FreeHandle();
  sys.flight[sys.fill].window := w;
  sys.flight[sys.fill].seq    := s;
  sys.flight[sys.fill].frag   := f;
  sys.flight[sys.fill].handle := h;
  sys.fill := sys.fill + 1;
  sys.owner[h] := FLIGHT;
end;

function CanSend(): boolean;
begin
  return sys.fill < CHANNEL & exists h: handle_t do sys.owner[h] = FREE end;
end;

ruleset w: window_t; f: frag_t do

  rule "send"
    CanSend() & CanAdvance(w, false)
  ==>
  begin
    Send(w, 0, f);
    Step(w);
  end;

  ruleset a: 0..REORDER do
    rule "send again"
      CanSend()
    ==>
    begin
      Send(w, MODULUS - 1 - a, f);
    end;
  end;

end;

ruleset w: window_t do
  rule "lose"
    CanAdvance(w, true)
  ==>
  begin
    Step(w);
  end;
end;

ruleset i: channel_t do
  rule "deliver"
    i < sys.fill
  ==>
  begin
    Deliver(sys, i);
  end;
end;

ruleset w: window_t do
  rule "expire"
    sys.row[sys.current][w]
  ==>
  begin
    ExpireWindow(sys, w);
  end;
end;

rule "tick"
  true
==>
begin
  Tick(sys);
end;

rule "wheel advance"
  sys.banked & Drained(sys)
==>
begin
  WheelAdvance(sys);
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine sys;
  for h: handle_t do
    sys.owner[h] := FREE;
  end;
  sys.fill := 0;
  for w: window_t do
    sys.view[w].valid := false;
    for r: slot_t do
      sys.view[w].held[r] := false;
    end;
    for s: seq_t do
      sys.released[w][s] := false;
    end;
  end;
  sys.current := 0;
  for b: bucket_t do
    for w: window_t do
      sys.row[b][w] := false;
    end;
  end;
  sys.banked := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "held slot keeps a decided handle"
  forall w: window_t do forall r: slot_t do
    sys.view[w].held[r]
      -> (!isundefined(sys.stored[w][r]) & sys.owner[sys.stored[w][r]] = ENGINE)
  end end;

invariant "idle slot is empty"
  forall w: window_t do forall r: slot_t do
    !sys.view[w].held[r] -> isundefined(sys.stored[w][r])
  end end;

invariant "decided handle is held"
  forall h: handle_t do
    sys.owner[h] = ENGINE
      -> exists w: window_t do exists r: slot_t do
           sys.view[w].held[r] & sys.stored[w][r] = h
         end end
  end;

invariant "handle in flight is in the network"
  forall h: handle_t do
    sys.owner[h] = FLIGHT
      -> exists i: channel_t do i < sys.fill & sys.flight[i].handle = h end
  end;

invariant "holding window has its timer"
  forall w: window_t do
    Holding(sys.view[w]) -> sys.row[sys.view[w].bucket][w]
  end;

invariant "traffic that stops drains"
  Drains();
