-- CONFIGURATION

-- Variants are made by editing these lines (model.mk does it with sed).
const
  UPDATE_IGNORES_RULES: false; -- true applies the update to dropped segments
  CLOSING_REOPENS: true;       -- a pure SYN from side 0 in CLOSING reads the word as CLOSED
  SYN_WINDOW_UNSCALED: true;   -- side 1 window from the SYN-ACK is used unscaled, rule 2 skips it
  RST_HAS_NO_WINDOW: true;     -- rule 2 skips RST segments
  RST_CROSSING: false;         -- true lets the peer keep sending after an RST is sent

-- TYPES

type
  Seq: 0..7;              -- sequence numbers modulo 8
  Window: 0..3;           -- window field
  Bit: 0..1;              -- window scale, so a shift of 0 or 1
  Side: 0..1;
  Code: 0..15;            -- observer state code
  Length: 0..2;
  RuleBit: 0..15;
  Verdict: array [RuleBit] of boolean;
  Phase: enum { IDLE, HANDSHAKE, OPEN, DOOMED, DONE };

  Segment: record
    d: Side;
    seq: Seq;
    ack: Seq;
    win: Window;
    syn: boolean;
    ackf: boolean;
    fin: boolean;
    rst: boolean;
    len: Length;
    wsp: boolean;
    wsv: Bit;
  end;

  Direction: record
    nxt: Seq;
    hack: Seq;
    wnd: Window;
    wsc: Bit;
    dup: 0..7;
    rtx: 0..15;
  end;

  Word: record
    side: array [Side] of Direction;
    st: Code;
    wsok: boolean;
    wsyn: boolean;          -- side 1 window still the one from its SYN-ACK (bit 187)
  end;

  Endpoint: record
    phase: Phase;
    snd_nxt: Seq;
    snd_una: Seq;
    snd_edge: Seq;          -- right edge of the peer's window as last received
    rcv_nxt: Seq;
    adv_edge: Seq;          -- right edge last advertised
    advertised: boolean;    -- adv_edge holds a value
    ack_due: boolean;
    fin_sent: boolean;
    fin_rcvd: boolean;
    offer: boolean;         -- window scale option sent in own SYN
    scaled: boolean;        -- both sides offered it
  end;

  Channel: record
    count: 0..2;
    item: array [0..1] of Segment;
  end;

-- STATE

var
  word: Word;
  host: array [Side] of Endpoint;
  wire: array [Side] of Channel;   -- wire[x] carries segments sent by x

-- OBSERVER STATES

const
  CLOSED: 0;
  SYN_SENT: 1;
  SYN_RCVD: 2;
  ESTABLISHED: 3;
  FIN_0: 4;
  FIN_1: 5;
  CLOSING: 6;

-- ARITHMETIC

function add(a: Seq; b: 0..7): Seq;
begin
  return (a + b) % 8;
end;

function sub(a: Seq; b: Seq): 0..7;
begin
  return (a + 8 - b) % 8;
end;

function lt(a: Seq; b: Seq): boolean;
begin
  return sub(a, b) >= 4;
end;

-- OBSERVER

function sent_syn(w: Word; x: Side): boolean;
begin
  if x = 0 then
    return w.st >= SYN_SENT;
  end;
  return w.st >= SYN_RCVD;
end;

function ack_seen(w: Word; x: Side): boolean;
begin
  if x = 1 then
    return w.st >= SYN_RCVD;
  end;
  return w.st >= ESTABLISHED;
end;

function fin_seen(w: Word; x: Side): boolean;
begin
  if x = 0 then
    return w.st = FIN_0 | w.st = CLOSING;
  end;
  return w.st = FIN_1 | w.st = CLOSING;
end;

function scale(w: Word; x: Side): Bit;
begin
  if w.wsok then
    return w.side[x].wsc;
  end;
  return 0;
end;

function reopens(w: Word; s: Segment): boolean;
begin
  return CLOSING_REOPENS & w.st = CLOSING & s.d = 0
         & s.syn & !s.ackf & !s.rst & !s.fin;
end;

-- The forwarded word as the rules see it.
function effective(w: Word; s: Segment): Word;
var
  z: Word;
begin
  if reopens(w, s) then
    for x: Side do
      z.side[x].nxt := 0;
      z.side[x].hack := 0;
      z.side[x].wnd := 0;
      z.side[x].wsc := 0;
      z.side[x].dup := 0;
      z.side[x].rtx := 0;
    end;
    z.st := CLOSED;
    z.wsok := false;
    z.wsyn := false;
    return z;
  end;
  return w;
end;

procedure evaluate(w: Word; s: Segment; var r: Verdict);
var
  d: Side;
  o: Side;
  seglen: 0..4;
  seq_end: Seq;
  data: boolean;
  pure_syn: boolean;
  synack: boolean;
  est: boolean;
  rwnd: 0..6;
  in_win: boolean;
  chk_win: boolean;
  ack_diff: 0..7;
  retx: boolean;
  dup_cand: boolean;
  syn_retx: boolean;
  rst_ok: boolean;
  window_from_syn: boolean;
begin
  d := s.d;
  o := 1 - d;
  data := s.len != 0;
  seglen := s.len + (s.syn ? 1 : 0) + (s.fin ? 1 : 0);
  seq_end := add(s.seq, seglen);
  pure_syn := s.syn & !s.ackf & !s.rst & !s.fin;
  synack := s.syn & s.ackf & !s.rst & !s.fin;
  est := w.st >= ESTABLISHED;
  window_from_syn := SYN_WINDOW_UNSCALED & o = 1 & w.wsyn;
  if window_from_syn then
    rwnd := w.side[o].wnd;
  else
    rwnd := w.side[o].wnd * (scale(w, o) = 1 ? 2 : 1);
  end;
  -- first or last sequence number in the window
  in_win := sub(s.seq, w.side[o].hack) < rwnd
            | sub(sub(seq_end, 1), w.side[o].hack) < rwnd;
  chk_win := !s.syn & !s.rst & (est | (w.st = SYN_RCVD & d = 0));
  ack_diff := sub(w.side[d].hack, s.ack);
  retx := seglen != 0 & !s.rst & sent_syn(w, d) & lt(s.seq, w.side[d].nxt);
  dup_cand := est & s.ackf & !s.syn & !s.fin & !s.rst & !data
              & s.ack = w.side[d].hack & s.win = w.side[d].wnd
              & lt(w.side[d].hack, w.side[o].nxt);
  syn_retx := s.syn & w.st <= SYN_RCVD & add(s.seq, 1) = w.side[d].nxt;
  rst_ok := s.seq = w.side[d].nxt
            | (w.st = SYN_SENT & d = 1 & s.ackf & s.ack = w.side[0].nxt);

  r[0] := chk_win & seglen != 0 & rwnd != 0 & !in_win;
  r[1] := chk_win & seglen != 0 & rwnd = 0;
  r[2] := est & s.ackf & !lt(w.side[d].hack, s.ack) & s.win < w.side[d].wnd
          & !(SYN_WINDOW_UNSCALED & d = 1 & w.wsyn)
          & !(RST_HAS_NO_WINDOW & s.rst);
  r[3] := s.ackf & sent_syn(w, o) & lt(w.side[o].nxt, s.ack);
  -- more than 65,535 behind becomes 2 or 3 behind in 3 bits
  r[4] := s.ackf & ack_seen(w, d) & ack_diff < 4 & ack_diff >= 2;
  r[5] := !s.ackf & !s.rst & !s.syn & (est | (w.st = SYN_RCVD & d = 0));
  r[6] := dup_cand & w.side[d].dup = 2;
  r[7] := retx;
  r[8] := retx & w.side[d].rtx >= 8;
  r[9] := fin_seen(w, d) & seglen != 0 & lt(w.side[d].nxt, seq_end);
  r[10] := s.syn & sent_syn(w, d) & !syn_retx;
  r[11] := (s.syn & s.fin) | (s.syn & s.rst) | (s.rst & s.fin)
           | !(s.ackf | s.rst | s.syn | s.fin);
  r[12] := w.st = CLOSED & !s.syn;
  r[13] := s.rst & w.st != CLOSED & !rst_ok;
  r[14] := s.wsp & !s.syn;
  r[15] := (w.st = CLOSED & s.syn & (d = 1 | s.ackf))
           | (w.st = SYN_SENT & d = 0 & !s.syn & !s.rst)
           | (w.st = SYN_SENT & d = 1 & !s.rst & !synack)
           | (w.st = SYN_SENT & d = 1 & synack & s.ack != w.side[0].nxt
              & !lt(w.side[0].nxt, s.ack))
           | (w.st = SYN_RCVD & d = 1 & !s.syn & !s.rst);
end;

function accepted(r: Verdict): boolean;
begin
  return !(r[0] | r[1] | r[3] | r[4] | r[5] | r[9] | r[10] | r[11]
           | r[12] | r[13] | r[15]);
end;

function updated(w: Word; s: Segment): Word;
var
  n: Word;
  d: Side;
  seglen: 0..4;
  seq_end: Seq;
  moved: boolean;
  dup_cand: boolean;
  retx: boolean;
begin
  n := w;
  d := s.d;
  seglen := s.len + (s.syn ? 1 : 0) + (s.fin ? 1 : 0);
  seq_end := add(s.seq, seglen);

  -- accepted RST
  if s.rst then
    for x: Side do
      n.side[x].nxt := 0;
      n.side[x].hack := 0;
      n.side[x].wnd := 0;
      n.side[x].wsc := 0;
      n.side[x].dup := 0;
      n.side[x].rtx := 0;
    end;
    n.st := CLOSED;
    n.wsok := false;
    n.wsyn := false;
    return n;
  end;

  -- connection start
  if w.st = CLOSED & d = 0 & s.syn & !s.ackf & !s.fin then
    for x: Side do
      n.side[x].nxt := 0;
      n.side[x].hack := 0;
      n.side[x].wnd := 0;
      n.side[x].wsc := 0;
      n.side[x].dup := 0;
      n.side[x].rtx := 0;
    end;
    n.side[0].nxt := seq_end;
    n.side[0].wnd := s.win;
    n.side[0].wsc := s.wsp ? s.wsv : 0;
    n.wsok := s.wsp;
    n.wsyn := false;
    n.st := SYN_SENT;
    return n;
  end;

  -- SYN-ACK
  if w.st = SYN_SENT & d = 1 & s.syn & s.ackf & !s.fin then
    n.side[1].nxt := seq_end;
    n.side[1].hack := s.ack;
    n.side[1].wnd := s.win;
    n.side[1].wsc := s.wsp ? s.wsv : 0;
    n.wsok := w.wsok & s.wsp;
    n.wsyn := SYN_WINDOW_UNSCALED & w.wsok & s.wsp;
    n.st := SYN_RCVD;
    return n;
  end;

  -- side d
  if lt(w.side[d].nxt, seq_end) then
    n.side[d].nxt := seq_end;
  end;
  moved := s.ackf & (!ack_seen(w, d) | lt(w.side[d].hack, s.ack));
  if moved then
    n.side[d].hack := s.ack;
  end;
  dup_cand := w.st >= ESTABLISHED & s.ackf & !s.syn & !s.fin & !s.rst
              & s.len = 0 & s.ack = w.side[d].hack & s.win = w.side[d].wnd
              & lt(w.side[d].hack, w.side[1 - d].nxt);
  if moved then
    n.side[d].dup := 0;
  elsif dup_cand & w.side[d].dup < 7 then
    n.side[d].dup := w.side[d].dup + 1;
  end;
  n.side[d].wnd := s.win;
  -- a retransmitted SYN-ACK leaves the stored window unscaled
  if d = 1 & !s.syn then
    n.wsyn := false;
  end;
  retx := seglen != 0 & sent_syn(w, d) & lt(s.seq, w.side[d].nxt);
  if retx then
    if w.side[d].rtx < 15 then
      n.side[d].rtx := w.side[d].rtx + 1;
    end;
  elsif s.len != 0 & s.seq = w.side[d].nxt then
    n.side[d].rtx := 0;
  end;

  -- observer state, which a FIN below nxt leaves alone
  if !s.fin | lt(w.side[d].nxt, seq_end) then
    if w.st = SYN_RCVD & d = 0 & s.ackf & s.ack = w.side[1].nxt then
      n.st := s.fin ? FIN_0 : ESTABLISHED;
    elsif s.fin & w.st = ESTABLISHED then
      n.st := d = 0 ? FIN_0 : FIN_1;
    elsif s.fin & w.st = FIN_0 & d = 1 then
      n.st := CLOSING;
    elsif s.fin & w.st = FIN_1 & d = 0 then
      n.st := CLOSING;
    end;
  end;
  return n;
end;

-- One descriptor through the observer, with the checks that hold for any segment.
function next_word(s: Segment; var r: Verdict): Word;
var
  w: Word;
  n: Word;
  accept: boolean;
begin
  w := effective(word, s);
  evaluate(w, s, r);
  accept := accepted(r);
  if accept | UPDATE_IGNORES_RULES then
    n := updated(w, s);
  else
    n := word;
  end;
  assert n.st <= CLOSING "state code above 6 written";
  if accept & s.rst then
    assert n.st = CLOSED "accepted RST did not close the connection";
  end;
  if !accept then
    assert n = word "dropped segment changed the state";
  end;
  return n;
end;

-- LEGAL TRAFFIC

procedure expect_clean(r: Verdict);
begin
  assert !r[0] "legal segment: rule 0 SEQ_OUT_OF_WINDOW";
  assert !r[1] "legal segment: rule 1 ZERO_WINDOW_DATA";
  assert !r[2] "legal segment: rule 2 WINDOW_SHRINK";
  assert !r[3] "legal segment: rule 3 ACK_UNSENT";
  assert !r[4] "legal segment: rule 4 ACK_TOO_OLD";
  assert !r[5] "legal segment: rule 5 ACK_FLAG_MISSING";
  assert !r[6] "legal segment: rule 6 DUP_ACK_3";
  assert !r[7] "legal segment: rule 7 RETRANSMIT";
  assert !r[8] "legal segment: rule 8 RETX_LIMIT";
  assert !r[9] "legal segment: rule 9 DATA_AFTER_FIN";
  assert !r[10] "legal segment: rule 10 SYN_ON_OPEN";
  assert !r[11] "legal segment: rule 11 ILLEGAL_FLAGS";
  assert !r[12] "legal segment: rule 12 NO_HANDSHAKE";
  assert !r[13] "legal segment: rule 13 RST_OUT_OF_WINDOW";
  assert !r[14] "legal segment: rule 14 WSCALE_ON_NON_SYN";
  assert !r[15] "legal segment: rule 15 ILLEGAL_TRANSITION";
end;

procedure transmit(s: Segment);
var
  r: Verdict;
begin
  word := next_word(s, r);
  expect_clean(r);
  wire[s.d].item[wire[s.d].count] := s;
  wire[s.d].count := wire[s.d].count + 1;
end;

function blank(x: Side): Segment;
var
  s: Segment;
begin
  s.d := x;
  s.seq := host[x].snd_nxt;
  s.ack := 0;
  s.win := 0;
  s.syn := false;
  s.ackf := false;
  s.fin := false;
  s.rst := false;
  s.len := 0;
  s.wsp := false;
  s.wsv := 0;
  return s;
end;

function shift(x: Side): Bit;
begin
  return host[x].scaled ? 1 : 0;
end;

-- A window field keeps the right edge from moving left, and the scaled window within 4.
function window_ok(x: Side; f: Window): boolean;
var
  size: 0..6;
begin
  size := f * (shift(x) = 1 ? 2 : 1);
  if size > 4 then
    return false;
  end;
  if !host[x].advertised then
    return true;
  end;
  return !lt(add(host[x].rcv_nxt, size), host[x].adv_edge);
end;

function room(x: Side): 0..7;
begin
  return sub(host[x].snd_edge, host[x].snd_nxt);
end;

function in_flight(x: Side): 0..7;
begin
  return sub(host[x].snd_nxt, host[x].snd_una);
end;

procedure with_ack(x: Side; f: Window; var s: Segment);
begin
  s.ackf := true;
  s.ack := host[x].rcv_nxt;
  s.win := f;
  host[x].ack_due := false;
  host[x].adv_edge := add(host[x].rcv_nxt, f * (shift(x) = 1 ? 2 : 1));
  host[x].advertised := true;
end;

function quiet(): boolean;
begin
  return wire[0].count = 0 & wire[1].count = 0;
end;

function wire_open(x: Side): boolean;
begin
  return wire[x].count < 2;
end;

procedure pop(x: Side);
begin
  if wire[x].count = 2 then
    wire[x].item[0] := wire[x].item[1];
  else
    undefine wire[x].item[0];
  end;
  undefine wire[x].item[1];
  wire[x].count := wire[x].count - 1;
end;

procedure fresh_endpoints();
begin
  for x: Side do
    undefine host[x];
    host[x].phase := IDLE;
    host[x].advertised := false;
    host[x].ack_due := false;
    host[x].fin_sent := false;
    host[x].fin_rcvd := false;
    host[x].offer := false;
    host[x].scaled := false;
  end;
end;

function finished(): boolean;
begin
  if !quiet() then
    return false;
  end;
  if host[0].phase = DONE & host[1].phase = DONE then
    return true;
  end;
  return host[0].phase = OPEN & host[1].phase = OPEN
         & host[0].fin_sent & host[1].fin_sent
         & host[0].fin_rcvd & host[1].fin_rcvd
         & host[0].snd_una = host[0].snd_nxt
         & host[1].snd_una = host[1].snd_nxt
         & !host[0].ack_due & !host[1].ack_due;
end;

-- CANONICAL FORM

-- The rules compare sequence numbers of one space only, so each space is
-- shifted to put the observer's nxt of its sender at zero (or the sender's
-- oldest unacknowledged number while the observer holds none), and states that
-- differ by an offset merge. Fields still at their cleared value are not moved.
procedure move(var v: Seq; base: Seq);
begin
  if !isundefined(v) then
    v := sub(v, base);
  end;
end;

procedure normalize();
var
  base: Seq;
  live: boolean;
begin
  -- side 0 sequence space
  live := true;
  if word.st >= SYN_SENT then
    base := word.side[0].nxt;
  elsif host[0].phase = HANDSHAKE | host[0].phase = OPEN then
    base := host[0].snd_una;
  else
    live := false;
  end;
  if live then
    move(host[0].snd_nxt, base);
    move(host[0].snd_una, base);
    move(host[0].snd_edge, base);
    move(host[1].rcv_nxt, base);
    move(host[1].adv_edge, base);
    if word.st >= SYN_SENT then
      word.side[0].nxt := sub(word.side[0].nxt, base);
    end;
    if word.st >= SYN_RCVD then
      word.side[1].hack := sub(word.side[1].hack, base);
    end;
    for i: 0..1 do
      if i < wire[0].count then
        wire[0].item[i].seq := sub(wire[0].item[i].seq, base);
      end;
      if i < wire[1].count & wire[1].item[i].ackf then
        wire[1].item[i].ack := sub(wire[1].item[i].ack, base);
      end;
    end;
  end;

  -- side 1 sequence space
  live := true;
  if word.st >= SYN_RCVD then
    base := word.side[1].nxt;
  elsif host[1].phase = HANDSHAKE | host[1].phase = OPEN then
    base := host[1].snd_una;
  else
    live := false;
  end;
  if live then
    move(host[1].snd_nxt, base);
    move(host[1].snd_una, base);
    move(host[1].snd_edge, base);
    move(host[0].rcv_nxt, base);
    move(host[0].adv_edge, base);
    if word.st >= SYN_RCVD then
      word.side[1].nxt := sub(word.side[1].nxt, base);
    end;
    if word.st >= ESTABLISHED then
      word.side[0].hack := sub(word.side[0].hack, base);
    end;
    for i: 0..1 do
      if i < wire[1].count then
        wire[1].item[i].seq := sub(wire[1].item[i].seq, base);
      end;
      if i < wire[0].count & wire[0].item[i].ackf then
        wire[0].item[i].ack := sub(wire[0].item[i].ack, base);
      end;
    end;
  end;
end;

-- START

startstate "closed connection"
begin
  for x: Side do
    word.side[x].nxt := 0;
    word.side[x].hack := 0;
    word.side[x].wnd := 0;
    word.side[x].wsc := 0;
    word.side[x].dup := 0;
    word.side[x].rtx := 0;
    undefine wire[x];
    wire[x].count := 0;
  end;
  word.st := CLOSED;
  word.wsok := false;
  word.wsyn := false;
  fresh_endpoints();
end;

-- HANDSHAKE

ruleset f: Window; offer: boolean do
  rule "side 0 sends SYN"
    host[0].phase = IDLE & host[1].phase = IDLE & quiet()
  ==>
  var
    s: Segment;
  begin
    host[0].snd_nxt := 0;
    s := blank(0);
    s.syn := true;
    s.win := f;
    s.wsp := offer;
    s.wsv := offer ? 1 : 0;
    host[0].offer := offer;
    host[0].snd_una := 0;
    host[0].snd_nxt := 1;
    host[0].phase := HANDSHAKE;
    transmit(s);
    normalize();
  end;

  rule "side 1 answers SYN with SYN-ACK"
    host[1].phase = IDLE & wire[0].count > 0 & wire[0].item[0].syn
    & (offer -> wire[0].item[0].wsp)
  ==>
  var
    s: Segment;
  begin
    host[1].rcv_nxt := add(wire[0].item[0].seq, 1);
    host[1].scaled := offer & wire[0].item[0].wsp;
    host[1].offer := offer;
    pop(0);
    host[1].snd_nxt := 0;
    s := blank(1);
    s.syn := true;
    s.ackf := true;
    s.ack := host[1].rcv_nxt;
    s.win := f;
    s.wsp := offer;
    s.wsv := offer ? 1 : 0;
    host[1].adv_edge := add(host[1].rcv_nxt, f);
    host[1].advertised := true;
    host[1].snd_una := 0;
    host[1].snd_nxt := 1;
    host[1].phase := HANDSHAKE;
    transmit(s);
    normalize();
  end;
end;

-- RFC 793 gives a reset answering a segment without ACK the sequence number zero.
rule "side 1 refuses SYN with RST"
  host[1].phase = IDLE & wire[0].count > 0 & wire[0].item[0].syn
==>
var
  s: Segment;
begin
  host[1].rcv_nxt := add(wire[0].item[0].seq, 1);
  pop(0);
  host[1].snd_nxt := 0;
  s := blank(1);
  s.rst := true;
  s.ackf := true;
  s.ack := host[1].rcv_nxt;
  transmit(s);
  undefine host[1];
  host[1].phase := DONE;
  normalize();
end;

-- DELIVERY

ruleset x: Side do
  rule "deliver"
    wire[1 - x].count > 0 & !(x = 1 & host[1].phase = IDLE)
  ==>
  var
    s: Segment;
    y: Side;
  begin
    y := 1 - x;
    s := wire[y].item[0];
    pop(y);
    if host[x].phase = DONE then
      -- closed endpoint, segment discarded
    elsif s.rst then
      undefine host[x];
      host[x].phase := DONE;
    elsif host[x].phase = DOOMED then
      -- an RST is on its way, segment no longer matters
    elsif s.syn then
      host[x].rcv_nxt := add(s.seq, 1);
      host[x].snd_una := s.ack;
      host[x].snd_edge := add(s.ack, s.win);
      host[x].scaled := host[x].offer & s.wsp;
      host[x].ack_due := true;
      host[x].phase := OPEN;
    else
      if s.ackf then
        host[x].snd_una := s.ack;
        host[x].snd_edge := add(s.ack, s.win * (shift(x) = 1 ? 2 : 1));
        if host[x].phase = HANDSHAKE then
          host[x].phase := OPEN;
        end;
      end;
      if s.len != 0 | s.fin then
        host[x].rcv_nxt := add(host[x].rcv_nxt, s.len + (s.fin ? 1 : 0));
        host[x].ack_due := true;
      end;
      if s.fin then
        host[x].fin_rcvd := true;
      end;
    end;
    normalize();
  end;
end;

-- DATA, ACK, FIN AND RST

ruleset x: Side; n: 1..2; f: Window do
  rule "send data"
    host[x].phase = OPEN & !host[x].fin_sent & wire_open(x)
    & room(x) >= n & room(x) <= 4 & in_flight(x) + n <= 3 & window_ok(x, f)
  ==>
  var
    s: Segment;
  begin
    s := blank(x);
    s.len := n;
    with_ack(x, f, s);
    host[x].snd_nxt := add(host[x].snd_nxt, n);
    transmit(s);
    normalize();
  end;
end;

ruleset x: Side; f: Window do
  rule "send ACK"
    host[x].phase = OPEN & wire_open(x) & window_ok(x, f)
    & (host[x].ack_due
       | add(host[x].rcv_nxt, f * (shift(x) = 1 ? 2 : 1)) != host[x].adv_edge)
  ==>
  var
    s: Segment;
  begin
    s := blank(x);
    with_ack(x, f, s);
    transmit(s);
    normalize();
  end;

end;

ruleset x: Side; n: 0..1; f: Window do
  rule "send FIN"
    host[x].phase = OPEN & !host[x].fin_sent & wire_open(x)
    & room(x) >= n + 1 & room(x) <= 4 & in_flight(x) + n + 1 <= 3 & window_ok(x, f)
  ==>
  var
    s: Segment;
  begin
    s := blank(x);
    s.fin := true;
    s.len := n;
    with_ack(x, f, s);
    host[x].snd_nxt := add(host[x].snd_nxt, n + 1);
    host[x].fin_sent := true;
    transmit(s);
    normalize();
  end;
end;

ruleset x: Side do
  rule "send RST"
    (host[x].phase = OPEN | (x = 1 & host[x].phase = HANDSHAKE)) & wire_open(x)
  ==>
  var
    s: Segment;
  begin
    s := blank(x);
    s.rst := true;
    s.ackf := true;
    s.ack := host[x].rcv_nxt;
    transmit(s);
    undefine host[x];
    host[x].phase := DONE;
    if !RST_CROSSING & host[1 - x].phase != DONE then
      undefine host[1 - x];
      host[1 - x].phase := DOOMED;
    end;
    normalize();
  end;
end;

-- NEXT CONNECTION ON THE SAME INDEX

rule "connection over"
  finished()
==>
begin
  fresh_endpoints();
  normalize();
end;

-- ANY SEGMENT

-- Every combination of side, sequence, acknowledgement, SYN, ACK, FIN, RST,
-- length 0 or 1 and window, against every word the legal traffic reaches.
-- Deliveries never change the word, so the quiet states hold all of them.
rule "any segment"
  quiet()
==>
var
  s: Segment;
  r: Verdict;
  n: Word;
begin
  for d: Side do
    for seq: Seq do
      for ack: Seq do
        for flags: 0..15 do
          for len: 0..1 do
            for win: Window do
              s.d := d;
              s.seq := seq;
              s.ack := ack;
              s.win := win;
              s.syn := flags % 2 = 1;
              s.ackf := (flags / 2) % 2 = 1;
              s.fin := (flags / 4) % 2 = 1;
              s.rst := (flags / 8) % 2 = 1;
              s.len := len;
              s.wsp := false;
              s.wsv := 0;
              n := next_word(s, r);
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- COVERAGE

cover "both FINs seen" word.st = CLOSING;
cover "window scaling in use" word.wsok & word.st >= ESTABLISHED;
cover "side 1 window from its SYN-ACK" word.wsyn & word.st >= ESTABLISHED;
cover "zero window advertised" word.st = ESTABLISHED & word.side[1].wnd = 0;
cover "segments crossing" wire[0].count = 2 & wire[1].count = 2;
