-- SIZES
-- The design holds 8 packets of a 32-number sequence space. The model keeps
-- the same 1:4 ratio with 2 of 8, so a stale acknowledge aliases after the
-- same fraction of a lap, and slot = sequence mod window still holds.
const
  SEQS: 8;
  WINDOW: 2;
  LINK_DEPTH: 2;   -- packets between the egress and the link layer
  ACK_DEPTH: 2;    -- acknowledges on their way back

type
  seq_t: 0..SEQS-1;
  dist_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  data_t: 0..1;
  busy_t: enum { IDLE, SEND_NEW, SEND_REPLAY };

  slot_entry: record
    held: boolean;
    seq: seq_t;
    data: data_t;
  end;

  packet: record
    seq: seq_t;
    data: data_t;
  end;

  ack: record
    seq: seq_t;
    retry: boolean;
  end;

var
  -- retry buffer
  oldest: seq_t;
  sent: seq_t;
  busy: busy_t;
  current: seq_t;
  replay: boolean;
  replay_next: seq_t;
  slots: array [slot_t] of slot_entry;

  -- egress to link layer, in order
  link_fifo: array [0..LINK_DEPTH-1] of packet;
  link_count: 0..LINK_DEPTH;

  -- link layer
  expected: seq_t;
  lost: boolean;

  -- link layer to retry buffer, in order
  ack_fifo: array [0..ACK_DEPTH-1] of ack;
  ack_count: 0..ACK_DEPTH;

  -- reference copy of every held packet
  original: array [seq_t] of data_t;

-- HELPERS

function dist(first: seq_t; last: seq_t): dist_t;
begin
  return (last + SEQS - first) % SEQS;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function held_count(): dist_t;
begin
  if busy = SEND_NEW then
    return dist(oldest, sent) + 1;
  end;
  return dist(oldest, sent);
end;

procedure push_packet(s: seq_t);
begin
  assert !isundefined(slots[slot_of(s)].data) "data: sent slot is empty";
  assert slots[slot_of(s)].seq = s "data: slot holds another packet";
  link_fifo[link_count].seq := s;
  link_fifo[link_count].data := slots[slot_of(s)].data;
  link_count := link_count + 1;
end;

procedure pop_packet();
begin
  for i: 0..LINK_DEPTH-2 do
    link_fifo[i] := link_fifo[i+1];
  end;
  undefine link_fifo[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

procedure pop_ack();
begin
  for i: 0..ACK_DEPTH-2 do
    ack_fifo[i] := ack_fifo[i+1];
  end;
  undefine ack_fifo[ACK_DEPTH-1];
  ack_count := ack_count - 1;
end;

-- Drop a released packet's contents unless the egress is still replaying it.
procedure scrub(s: seq_t);
begin
  if !(busy = SEND_REPLAY & current = s) then
    undefine slots[slot_of(s)].seq;
    undefine slots[slot_of(s)].data;
    undefine original[s];
  end;
end;

-- START

startstate
begin
  oldest := 0;
  sent := 0;
  busy := IDLE;
  undefine current;
  replay := false;
  undefine replay_next;
  for k: slot_t do
    slots[k].held := false;
    undefine slots[k].seq;
    undefine slots[k].data;
  end;
  undefine link_fifo;
  link_count := 0;
  expected := 0;
  lost := false;
  undefine ack_fifo;
  ack_count := 0;
  undefine original;
end;

-- RETRY BUFFER

ruleset d: data_t do
  rule "commit new packet"
    busy = IDLE & !replay & held_count() < WINDOW
  ==>
  begin
    assert !slots[slot_of(sent)].held "ownership: held slot overwritten";
    slots[slot_of(sent)].held := true;
    slots[slot_of(sent)].seq := sent;
    slots[slot_of(sent)].data := d;
    original[sent] := d;
    busy := SEND_NEW;
    current := sent;
  end;
end;

rule "send new packet"
  busy = SEND_NEW & link_count < LINK_DEPTH
==>
begin
  push_packet(current);
  sent := (sent + 1) % SEQS;
  busy := IDLE;
  undefine current;
end;

rule "start replay packet"
  busy = IDLE & replay
==>
begin
  if replay_next = sent then
    replay := false;
    undefine replay_next;
  else
    assert slots[slot_of(replay_next)].held "ownership: replay of a free slot";
    busy := SEND_REPLAY;
    current := replay_next;
    replay_next := (replay_next + 1) % SEQS;
  end;
end;

rule "send replay packet"
  busy = SEND_REPLAY & link_count < LINK_DEPTH
==>
begin
  push_packet(current);
  if !slots[slot_of(current)].held then
    undefine slots[slot_of(current)].seq;
    undefine slots[slot_of(current)].data;
    undefine original[current];
  end;
  busy := IDLE;
  undefine current;
end;

rule "take acknowledge"
  ack_count > 0
==>
var
  a: seq_t;
  retry: boolean;
  old: seq_t;
begin
  a := ack_fifo[0].seq;
  retry := ack_fifo[0].retry;
  pop_ack();
  old := oldest;

  if dist(old, a) <= dist(old, sent) then
    -- release
    while oldest != a do
      assert slots[slot_of(oldest)].held "ownership: release of a free slot";
      assert slots[slot_of(oldest)].seq = oldest "ownership: release of another packet";
      slots[slot_of(oldest)].held := false;
      scrub(oldest);
      oldest := (oldest + 1) % SEQS;
    end;

    -- replay or skip
    if retry then
      replay := true;
      replay_next := a;
    elsif replay then
      if dist(old, replay_next) < dist(old, a) then
        replay_next := a;
      end;
    end;
  end;
end;

-- LINK LAYER

rule "accept packet"
  link_count > 0 & link_fifo[0].seq = expected
==>
begin
  assert link_fifo[0].data = original[expected] "data: packet differs from the original";
  pop_packet();
  expected := (expected + 1) % SEQS;
  lost := false;
end;

rule "lose or corrupt packet"
  link_count > 0 & link_fifo[0].seq = expected
==>
begin
  pop_packet();
  lost := true;
end;

rule "discard other packet"
  link_count > 0 & link_fifo[0].seq != expected
==>
begin
  -- Ahead of the expected number only after a loss, behind it only by a replay.
  assert dist(expected, link_fifo[0].seq) > WINDOW | lost "order: packet skipped";
  assert dist(link_fifo[0].seq, expected) <= WINDOW | dist(expected, link_fifo[0].seq) <= WINDOW "order: packet from outside the window";
  pop_packet();
end;

-- The link layer never sends a number ahead of the one it expects. Any other
-- number, stale or corrupt, can arrive.
ruleset a: seq_t; retry: boolean do
  rule "send acknowledge"
    ack_count < ACK_DEPTH & (dist(expected, a) = 0 | dist(expected, a) > WINDOW)
  ==>
  begin
    ack_fifo[ack_count].seq := a;
    ack_fifo[ack_count].retry := retry;
    ack_count := ack_count + 1;
  end;
end;

-- PROPERTIES

invariant "window never above its size"
  held_count() <= WINDOW;

invariant "link never ahead of the sender"
  dist(oldest, expected) <= dist(oldest, sent);

invariant "replay pointer inside the window"
  replay -> dist(oldest, replay_next) <= dist(oldest, sent);

liveness "every packet delivered and released"
  busy = IDLE & !replay & link_count = 0 & ack_count = 0 & expected = sent & oldest = sent;
