-- SIZES
-- Window 2 of 8 as in the message model. A payload is 1, 2 or 5 words:
-- one half row, one full row, or three rows ending on a half row, which is
-- enough to fill both read registers while a third row waits. Each slot has
-- its own bank, so the bank is the slot number.
const
  SEQS: 8;
  WINDOW: 2;
  MAX_WORDS: 5;
  ROWS: 3;
  UIDS: 16;           -- packer's packet numbers, two laps of the sequence
  CRC_WORD: 5;        -- word index that marks a CRC word (MAX_WORDS)
  REPLAY_BOUND: 6;

type
  seq_t: 0..SEQS-1;
  dist_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  uid_t: 0..UIDS-1;
  len_t: 1..MAX_WORDS;
  index_t: 0..MAX_WORDS;
  row_t: 0..ROWS-1;
  phase_t: enum { IDLE, HEAD0, HEAD1, PAYLOAD, TRAILER };
  kind_t: enum { K_H0, K_H1, K_PAY, K_CRC };
  op_t: enum { NOP, READ, WRITE };
  rx_t: enum { RX_H0, RX_H1, RX_PAY, RX_CRC };

  word_t: record
    uid: uid_t;
    index: index_t;
  end;

  row_data: record
    lo: word_t;
    hi: word_t;
  end;

  egress_word: record
    kind: kind_t;
    seq: seq_t;       -- H0
    len: len_t;       -- H0
    data: word_t;     -- H1 (uid only), payload, CRC
  end;

  descriptor: record
    len: len_t;
    block: uid_t;
    crc: word_t;
  end;

var
  -- acknowledge register
  ack_valid_q: boolean;
  ack_seq_q: seq_t;
  ack_retry_q: boolean;

  -- window and replay pointer
  oldest: seq_t;
  sent: seq_t;
  replay: boolean;
  replay_next: seq_t;

  -- output sequencer
  phase: phase_t;
  current: seq_t;
  current_new: boolean;
  fresh: boolean;
  word: index_t;

  -- descriptor table and slot memory
  table: array [slot_t] of descriptor;
  memory: array [slot_t] of array [row_t] of row_data;

  -- macro input registers, output and read registers
  mem_op: op_t;
  mem_slot: slot_t;
  mem_row: row_t;
  mem_wdata: row_data;
  mem_out_valid: boolean;
  mem_out_bank: slot_t;
  mem_out: row_data;
  read_row: 0..ROWS;
  rows_out: 0..3;
  rd_valid: boolean;
  rd: array [slot_t] of row_data;
  hold_valid: boolean;
  hold: row_data;

  -- payload write pairing
  wr_half: boolean;
  wr_low: word_t;
  wr_row: 0..ROWS;

  -- word offered on eg_* and not taken, which must stay
  offer_held: boolean;
  offer_word: egress_word;

  -- egress skid buffer
  out_valid: boolean;
  out: egress_word;
  skid_valid: boolean;
  skid: egress_word;

  -- packer
  pk_active: boolean;
  pk_len: len_t;
  pk_index: index_t;
  pk_uid: uid_t;

  -- link layer
  expected_uid: uid_t;
  lost: boolean;
  rx: rx_t;
  rx_take: boolean;
  rx_uid: uid_t;
  rx_len: len_t;
  rx_index: index_t;

  -- reference lengths of held packets
  reference_len: array [seq_t] of len_t;

  -- replay latency monitor
  idle_before: boolean;
  monitor: boolean;
  monitor_cycle: 0..REPLAY_BOUND;
  monitor_seq: seq_t;

-- HELPERS

function dist(first: seq_t; last: seq_t): dist_t;
begin
  return (last + SEQS - first) % SEQS;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function seq_of(u: uid_t): seq_t;
begin
  return u % SEQS;
end;

function rows_of(n: len_t): 1..ROWS;
begin
  return (n + 1) / 2;
end;

function held_by_window(k: slot_t): boolean;
begin
  for d: 0..WINDOW-1 do
    if d < dist(oldest, sent) & slot_of((oldest + d) % SEQS) = k then
      return true;
    end;
  end;
  return false;
end;

-- A slot is in use while held, and while the sequencer still sends from it.
function slot_in_use(k: slot_t): boolean;
begin
  return held_by_window(k) | (phase != IDLE & slot_of(current) = k);
end;

function seq_in_use(s: seq_t): boolean;
begin
  return dist(oldest, s) < dist(oldest, sent) | (phase != IDLE & current_new & current = s);
end;

function same_word(x: egress_word; y: egress_word): boolean;
begin
  if x.kind != y.kind then
    return false;
  elsif x.kind = K_H0 then
    return x.seq = y.seq & x.len = y.len;
  elsif x.kind = K_H1 then
    return x.data.uid = y.data.uid;
  end;
  return x.data.uid = y.data.uid & x.data.index = y.data.index;
end;

procedure check_defined_row(r: row_data);
begin
  assert !isundefined(r.lo.uid) & !isundefined(r.hi.uid) "data: read of a row never written";
end;

-- Forget whatever nothing will read again.
procedure scrub();
begin
  for k: slot_t do
    if !slot_in_use(k) then
      undefine table[k];
      undefine memory[k];
    end;
  end;
  for s: seq_t do
    if !seq_in_use(s) then
      undefine reference_len[s];
    end;
  end;
  if !ack_valid_q then
    undefine ack_seq_q;
    undefine ack_retry_q;
  end;
  if !replay then
    undefine replay_next;
  end;
  if phase = IDLE then
    undefine current;
    undefine current_new;
    undefine fresh;
  end;
  if phase != PAYLOAD | current_new then
    undefine word;
  end;
  if phase = IDLE | current_new then
    undefine read_row;
  end;
  if mem_op = NOP then
    undefine mem_slot;
    undefine mem_row;
  end;
  if mem_op != WRITE then
    undefine mem_wdata;
  end;
  if !mem_out_valid then
    undefine mem_out_bank;
    undefine mem_out;
  end;
  if !rd_valid then
    undefine rd;
  end;
  if !hold_valid then
    undefine hold;
  end;
  if !wr_half then
    undefine wr_low;
  end;
  if phase = IDLE | !current_new then
    undefine wr_row;
  end;
  if !offer_held then
    undefine offer_word;
  end;
  if !out_valid then
    undefine out;
  end;
  if !skid_valid then
    undefine skid;
  end;
  if !pk_active then
    undefine pk_len;
    undefine pk_index;
  end;
  if rx = RX_H0 then
    undefine rx_take;
    undefine rx_uid;
    undefine rx_len;
    undefine rx_index;
  end;
  if !monitor then
    undefine monitor_cycle;
    undefine monitor_seq;
  end;
end;

-- SYMMETRY
-- The design treats sequence numbers modulo the sequence space, so every
-- state is rotated to oldest = 0 after each cycle. The packer's numbers move
-- by the matching lap position, and slot-indexed tables move with them.

procedure rotate_word(var w: word_t; turn: uid_t);
begin
  if !isundefined(w.uid) then
    w.uid := (w.uid + UIDS - turn) % UIDS;
  end;
end;

procedure rotate_row(var r: row_data; turn: uid_t);
begin
  rotate_word(r.lo, turn);
  rotate_word(r.hi, turn);
end;

procedure rotate_egress(var e: egress_word; turn: uid_t);
begin
  if !isundefined(e.seq) then
    e.seq := (e.seq + SEQS - turn % SEQS) % SEQS;
  end;
  rotate_word(e.data, turn);
end;

procedure canonicalize();
var
  turn: uid_t;
  shift: slot_t;
  new_table: array [slot_t] of descriptor;
  new_memory: array [slot_t] of array [row_t] of row_data;
  new_rd: array [slot_t] of row_data;
  new_len: array [seq_t] of len_t;
begin
  assert seq_of(pk_uid) = sent "order: packer and sequence number out of step";
  turn := (pk_uid + UIDS - dist(oldest, sent)) % UIDS;
  shift := turn % WINDOW;

  for k: slot_t do
    new_table[k] := table[(k + shift) % WINDOW];
    new_memory[k] := memory[(k + shift) % WINDOW];
    new_rd[k] := rd[(k + shift) % WINDOW];
  end;
  table := new_table;
  memory := new_memory;
  rd := new_rd;
  for k: slot_t do
    if !isundefined(table[k].block) then
      table[k].block := (table[k].block + UIDS - turn) % UIDS;
    end;
    rotate_word(table[k].crc, turn);
    for r: row_t do
      rotate_row(memory[k][r], turn);
    end;
    rotate_row(rd[k], turn);
  end;
  for t: seq_t do
    if isundefined(reference_len[(t + turn) % SEQS]) then
      undefine new_len[t];
    else
      new_len[t] := reference_len[(t + turn) % SEQS];
    end;
  end;
  reference_len := new_len;

  if !isundefined(ack_seq_q) then
    ack_seq_q := (ack_seq_q + SEQS - turn % SEQS) % SEQS;
  end;
  oldest := (oldest + SEQS - turn % SEQS) % SEQS;
  sent := (sent + SEQS - turn % SEQS) % SEQS;
  if !isundefined(replay_next) then
    replay_next := (replay_next + SEQS - turn % SEQS) % SEQS;
  end;
  if !isundefined(current) then
    current := (current + SEQS - turn % SEQS) % SEQS;
  end;
  if !isundefined(monitor_seq) then
    monitor_seq := (monitor_seq + SEQS - turn % SEQS) % SEQS;
  end;
  if !isundefined(mem_slot) then
    mem_slot := (mem_slot + WINDOW - shift) % WINDOW;
  end;
  rotate_row(mem_wdata, turn);
  if !isundefined(mem_out_bank) then
    mem_out_bank := (mem_out_bank + WINDOW - shift) % WINDOW;
  end;
  rotate_row(mem_out, turn);
  rotate_row(hold, turn);
  rotate_word(wr_low, turn);
  rotate_egress(out, turn);
  rotate_egress(skid, turn);
  rotate_egress(offer_word, turn);
  pk_uid := (pk_uid + UIDS - turn) % UIDS;
  expected_uid := (expected_uid + UIDS - turn) % UIDS;
  if !isundefined(rx_uid) then
    rx_uid := (rx_uid + UIDS - turn) % UIDS;
  end;
end;

-- START

startstate
begin
  undefine table;
  undefine memory;
  ack_valid_q := false;
  oldest := 0;
  sent := 0;
  replay := false;
  phase := IDLE;
  mem_op := NOP;
  mem_out_valid := false;
  rows_out := 0;
  rd_valid := false;
  hold_valid := false;
  wr_half := false;
  offer_held := false;
  out_valid := false;
  skid_valid := false;
  pk_active := false;
  pk_uid := 0;
  expected_uid := 0;
  lost := false;
  rx := RX_H0;
  undefine reference_len;
  idle_before := false;
  monitor := false;
  scrub();
end;

-- ONE CLOCK CYCLE
-- Inputs: usb_tx_ready, an acknowledge at the port, a new packet from the
-- packer with its length, and whether the link layer takes a packet whose H0
-- reaches it. The acknowledge is none, the expected number with or without
-- retry, or a retry one behind it or outside every window. Counters are not
-- modelled, so an ignored acknowledge without retry is the same as none.

ruleset ready: boolean; ack_choice: 0..4; offer: 0..MAX_WORDS; take: boolean do
rule "cycle"
  (offer = 0 | offer = 1 | offer = 2 | offer = 5) &
  (offer = 0 | !pk_active) &
  (!take | (ready & out_valid & out.kind = K_H0 & out.seq = seq_of(expected_uid)))
==>
var
  in_window: boolean;
  any_retry: boolean;
  retry_now: boolean;
  skip: boolean;
  oldest_n: seq_t;
  replay_after: boolean;
  next_after: seq_t;
  cancel: boolean;
  free: boolean;
  start_replay: boolean;
  end_replay: boolean;
  start_new: boolean;
  pk_valid: boolean;
  pk_sop: boolean;
  pk_eop: boolean;
  pk_word: word_t;
  eg_valid: boolean;
  eg: egress_word;
  eg_ready: boolean;
  move: boolean;
  front: row_data;
  len_now: len_t;
  last_word: boolean;
  front_release: boolean;
  issue: boolean;
  write: boolean;
  pk_take: boolean;
  hold_load: boolean;
  w: egress_word;
  s: seq_t;
  d: dist_t;
  a: seq_t;
begin
  -- PACKER OFFER
  if offer > 0 then
    pk_active := true;
    pk_len := offer;
    pk_index := 0;
  end;
  pk_valid := pk_active;
  pk_sop := pk_active & pk_index = 0;
  pk_eop := pk_active & pk_index = pk_len;
  if pk_active then
    pk_word.uid := pk_uid;
    if pk_eop then
      pk_word.index := CRC_WORD;
    else
      pk_word.index := pk_index;
    end;
  end;

  -- ACKNOWLEDGE CHECK
  in_window := ack_valid_q & dist(oldest, ack_seq_q) <= dist(oldest, sent);
  any_retry := ack_valid_q & ack_retry_q;
  retry_now := in_window & ack_retry_q;
  skip := in_window & !ack_retry_q & replay;
  if skip then
    skip := dist(oldest, replay_next) < dist(oldest, ack_seq_q);
  end;
  if in_window then
    oldest_n := ack_seq_q;
  else
    oldest_n := oldest;
  end;
  replay_after := replay | retry_now;
  if retry_now | skip then
    next_after := ack_seq_q;
  elsif replay then
    next_after := replay_next;
  end;

  -- SEQUENCER DECISIONS
  cancel := phase = HEAD0 & current_new & fresh & any_retry;
  free := phase = IDLE | cancel;
  start_replay := free & replay_after;
  if start_replay then
    start_replay := next_after != sent;
  end;
  end_replay := free & replay_after & !start_replay;
  start_new := phase = IDLE & !replay & !any_retry & pk_sop & dist(oldest, sent) < WINDOW;

  -- WORD OFFERED TO THE EGRESS
  eg_valid := false;
  if phase = HEAD0 then
    eg_valid := !cancel;
    eg.kind := K_H0;
    eg.seq := current;
    eg.len := table[slot_of(current)].len;
  elsif phase = HEAD1 then
    eg_valid := true;
    eg.kind := K_H1;
    eg.data.uid := table[slot_of(current)].block;
  elsif phase = PAYLOAD & current_new then
    eg_valid := pk_valid;
    if pk_valid then
      if pk_eop then
        eg.kind := K_CRC;
      else
        eg.kind := K_PAY;
      end;
      eg.data := pk_word;
    end;
  elsif phase = PAYLOAD then
    eg_valid := hold_valid | rd_valid;
    if eg_valid then
      if hold_valid then
        front := hold;
      else
        front := rd[slot_of(current)];
      end;
      eg.kind := K_PAY;
      if word % 2 = 1 then
        eg.data := front.hi;
      else
        eg.data := front.lo;
      end;
    end;
  elsif phase = TRAILER then
    eg_valid := true;
    eg.kind := K_CRC;
    eg.data := table[slot_of(current)].crc;
  end;
  eg_ready := !skid_valid;
  move := eg_valid & eg_ready;
  if offer_held then
    assert eg_valid "order: offered word withdrawn";
    assert same_word(eg, offer_word) "order: offered word changed before it moved";
  end;
  offer_held := eg_valid & !eg_ready;
  if offer_held then
    offer_word := eg;
  end;
  pk_take := phase = PAYLOAD & current_new & move;

  -- READ ISSUE AND ROW RELEASE
  front_release := false;
  last_word := false;
  if phase = PAYLOAD & !current_new & move then
    len_now := table[slot_of(current)].len;
    last_word := word + 1 = len_now;
    front_release := word % 2 = 1 | last_word;
  end;
  issue := false;
  if !start_replay & (phase = HEAD1 | phase = PAYLOAD) & !current_new then
    len_now := table[slot_of(current)].len;
    issue := read_row < rows_of(len_now);
    if front_release then
      issue := issue & rows_out - 1 < 2;
    else
      issue := issue & rows_out < 2;
    end;
  end;
  write := pk_take & wr_half;
  assert !(write & (issue | start_replay)) "ownership: read and write in one cycle";

  -- LINK LAYER RECEIVES AT THE PORT
  if out_valid & ready then
    w := out;
    if rx = RX_H0 then
      assert w.kind = K_H0 "order: packet does not start with H0";
      s := w.seq;
      rx_len := w.len;
      rx_index := 0;
      rx_take := false;
      if s = seq_of(expected_uid) then
        rx_uid := expected_uid;
        if take then
          assert w.len = reference_len[s] "data: H0 length differs";
          rx_take := true;
        else
          lost := true;
        end;
      elsif dist(seq_of(expected_uid), s) <= WINDOW then
        assert lost "order: packet skipped";
        rx_uid := (expected_uid + dist(seq_of(expected_uid), s)) % UIDS;
      else
        d := dist(s, seq_of(expected_uid));
        assert d <= WINDOW "order: sequence number outside the window";
        rx_uid := (expected_uid + UIDS - d) % UIDS;
      end;
      rx := RX_H1;
    elsif rx = RX_H1 then
      assert w.kind = K_H1 "order: H1 expected";
      assert w.data.uid = rx_uid "data: H1 differs";
      rx := RX_PAY;
    elsif rx = RX_PAY then
      assert w.kind = K_PAY "order: payload word expected";
      assert w.data.uid = rx_uid & w.data.index = rx_index "data: payload word differs";
      if rx_index + 1 = rx_len then
        rx := RX_CRC;
      else
        rx_index := rx_index + 1;
      end;
    else
      assert w.kind = K_CRC "order: CRC word expected";
      assert w.data.uid = rx_uid & w.data.index = CRC_WORD "data: CRC word differs";
      if rx_take then
        expected_uid := (expected_uid + 1) % UIDS;
        lost := false;
      end;
      rx := RX_H0;
    end;
  end;

  -- REPLAY LATENCY
  if monitor then
    if !ready then
      monitor := false;
    elsif out_valid & out.kind = K_H0 & out.seq = monitor_seq then
      assert monitor_cycle <= REPLAY_BOUND "replay bound: H0 late";
      monitor := false;
    else
      assert monitor_cycle < REPLAY_BOUND "replay bound: H0 late";
      monitor_cycle := monitor_cycle + 1;
    end;
  end;
  if idle_before & ready & retry_now & ack_seq_q != sent then
    -- the retry was at the port in the previous cycle
    monitor := true;
    monitor_cycle := 2;
    monitor_seq := ack_seq_q;
  end;
  idle_before := ready & phase = IDLE & !start_replay;

  -- EGRESS REGISTERS
  if !out_valid | ready then
    if skid_valid then
      out := skid;
      skid_valid := false;
    elsif move then
      out := eg;
      out_valid := true;
    else
      out_valid := false;
    end;
  elsif move then
    assert !skid_valid "ownership: skid entry overwritten";
    skid := eg;
    skid_valid := true;
  end;

  -- READ REGISTERS
  hold_load := mem_out_valid & rd_valid & !hold_valid & !front_release;
  assert !(mem_out_valid & rd_valid & hold_valid) "ownership: read buffer overrun";
  if hold_load then
    hold := rd[slot_of(current)];
  end;
  rd_valid := mem_out_valid | rd_valid & !(front_release & !hold_valid);
  if mem_out_valid then
    assert mem_out_bank = slot_of(current) "ownership: row returns after its packet";
    rd[mem_out_bank] := mem_out;
  end;
  if hold_load then
    hold_valid := true;
  elsif front_release & hold_valid then
    hold_valid := false;
  end;

  -- SLOT MEMORY EDGE
  if mem_op = WRITE then
    memory[mem_slot][mem_row] := mem_wdata;
  end;
  mem_out_valid := mem_op = READ;
  if mem_op = READ then
    check_defined_row(memory[mem_slot][mem_row]);
    mem_out_bank := mem_slot;
    mem_out := memory[mem_slot][mem_row];
  end;

  -- MACRO INPUT REGISTERS
  mem_op := NOP;
  if start_replay then
    assert rows_out = 0 "ownership: rows left from the previous packet";
    mem_op := READ;
    mem_slot := slot_of(next_after);
    mem_row := 0;
  elsif issue then
    mem_op := READ;
    mem_slot := slot_of(current);
    mem_row := read_row;
  elsif write then
    assert !held_by_window(slot_of(current)) "ownership: held slot overwritten";
    mem_op := WRITE;
    mem_slot := slot_of(current);
    mem_row := wr_row;
    mem_wdata.lo := wr_low;
    mem_wdata.hi := pk_word;
  end;
  if start_replay then
    rows_out := 1;
    read_row := 1;
  else
    if issue then
      read_row := read_row + 1;
    end;
    if issue & !front_release then
      rows_out := rows_out + 1;
    elsif front_release & !issue then
      rows_out := rows_out - 1;
    end;
  end;

  -- PAYLOAD WRITE PAIRING
  if start_new then
    wr_half := false;
    wr_row := 0;
  elsif pk_take then
    if write then
      wr_half := false;
      if !pk_eop then
        wr_row := wr_row + 1;
      end;
    elsif !pk_eop then
      wr_half := true;
      wr_low := pk_word;
    end;
  end;

  -- DESCRIPTOR TABLE
  if start_new then
    assert !held_by_window(slot_of(sent)) "ownership: held slot overwritten";
    assert seq_of(pk_uid) = sent "order: sequence number out of step";
    table[slot_of(sent)].len := pk_len;
    table[slot_of(sent)].block := pk_uid;
    reference_len[sent] := pk_len;
  end;
  if pk_take & pk_eop then
    table[slot_of(current)].crc := pk_word;
  end;

  -- SEQUENCER REGISTERS
  if start_replay then
    phase := HEAD0;
    current := next_after;
    current_new := false;
    fresh := false;
    replay_next := (next_after + 1) % SEQS;
  elsif start_new then
    phase := HEAD0;
    current := sent;
    current_new := true;
    fresh := true;
  elsif cancel then
    phase := IDLE;
  elsif phase = HEAD0 then
    fresh := false;
    if move then
      phase := HEAD1;
    end;
  elsif phase = HEAD1 then
    if move then
      phase := PAYLOAD;
      if !current_new then
        word := 0;
      end;
    end;
  elsif phase = PAYLOAD & current_new then
    if move & pk_eop then
      phase := IDLE;
      sent := (sent + 1) % SEQS;
    end;
  elsif phase = PAYLOAD then
    if move then
      if last_word then
        phase := TRAILER;
      else
        word := word + 1;
      end;
    end;
  elsif phase = TRAILER then
    if move then
      phase := IDLE;
    end;
  end;
  if !start_replay then
    if replay_after & !end_replay then
      replay_next := next_after;
    end;
  end;
  replay := replay_after & !end_replay;
  oldest := oldest_n;

  -- PACKER ADVANCE
  if pk_take then
    if pk_eop then
      pk_active := false;
      pk_uid := (pk_uid + 1) % UIDS;
    else
      pk_index := pk_index + 1;
    end;
  end;

  -- ACKNOWLEDGE REGISTER
  a := seq_of(expected_uid);
  ack_valid_q := ack_choice != 0;
  if ack_choice != 0 then
    ack_retry_q := ack_choice != 1;
    if ack_choice <= 2 then
      ack_seq_q := a;
    elsif ack_choice = 3 then
      ack_seq_q := (a + SEQS - 1) % SEQS;
    else
      ack_seq_q := (a + WINDOW + 1) % SEQS;
    end;
  end;

  scrub();
  canonicalize();
end;
end;

-- PROPERTIES

invariant "window never above its size"
  dist(oldest, sent) <= WINDOW;

invariant "replay pointer inside the window"
  replay -> dist(oldest, replay_next) <= dist(oldest, sent);

invariant "link never ahead of the sender"
  dist(oldest, seq_of(expected_uid)) <= dist(oldest, sent);

liveness "every packet delivered and released"
  phase = IDLE & !replay & !out_valid & !skid_valid & oldest = sent & seq_of(expected_uid) = sent;
