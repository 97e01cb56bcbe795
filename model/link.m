-- counts wrap at N, so wrap is reached with a handful of flits
const
  N: 8;
  HALF: 4;
  SKID: 2;
  REPLAY: 4;
  WIRE: 2;
  SPARE_DEPTH: 4;
  FAULTS: 2;
  RESETS: 1;
  CORE_RESETS: 1;
  DOWNS: 1;
  UPS: 1;
  CONFIG_LOSSES: 0;
  LOSE_DOWN: true;
  LOSE_UP: true;
  CONFIG_REPEATS: 0;
  REPEAT_AFTER_LOSS: false;
  REPEAT_LANE: false;
  DOWN_DIE_0: false;
  INIT_START_IS_S: true;
  NACK_ONCE: true;
  RELEASE_MOVED: true;
  UP_AFTER_RESEND: true;
  MARKER_AFTER_INIT: true;
  ERROR_NEEDS_MARKER: true;
  DOWN_FROM_INIT: true;
  RESET_ENDS_DOWN: true;
  LATE_NOTICE: true;
  NOTICE_MATCH: true;
  DOWN_HOLD: true;
  CONFIG_EPISODES: true;
  LATE_DOWN_IGNORED: true;
  DRAIN_ROUNDS: 48;
  RESET_DIE_0: false;
  RESET_OFFSETS: true;
  MAPPED_LANE: false;
  RESET_EACH_DIE: false;
  CLEAR_CHECK: false;
  RESET_FLUSH: false;

type
  die: 0..1;
  count: 0..N-1;
  fill: 0..WIRE;
  kind: enum { DATA, IDLE, NACK, MARKER, INIT, BAD };

  -- c is the sequence number of a data flit, E of a NACK and the start count
  -- of a marker or INIT
  word: record
    kind: kind;
    credit: boolean;
    p: count;
    c: count;
    ack: boolean;
    up: boolean;
    abandon: boolean;
  end;
  wire: record
    n: fill;
    w: array [0..WIRE-1] of word;
  end;

  -- e is the episode bit of a CONFIG word
  spare_kind: enum { SDATA, SDOWN, SREPLY, SUP, SRESET, SRESET_ACK };
  spare_word: record
    kind: spare_kind;
    c: count;
    e: boolean;
  end;
  spare: record
    n: 0..SPARE_DEPTH;
    w: array [0..SPARE_DEPTH-1] of spare_word;
  end;
  -- a third lane, which holds one repeated LANE_DOWN and can pass every
  -- word on lane M
  other_lane: record
    full: boolean;
    w: spare_word;
  end;

  lane_state: enum { LINIT, LUP, LDOWN };
  status: enum { FREE, INFLIGHT, DONE, ABANDONED };

  node: record
    state: lane_state;
    got_init: boolean;
    got_ack: boolean;
    far_p: count;
    far_abandon: boolean;
    own_abandon: boolean;
    send_up: boolean;
    reack: boolean;

    w: count;
    s: count;
    k: count;
    marker: boolean;
    marker_start: count;

    a: count;
    r: count;
    p: count;
    discard: boolean;
    armed: boolean;
    nack: boolean;
    nack_e: count;
    skid: array [0..SKID-1] of count;
    held: 0..SKID;
    pending: 0..SKID;

    down_start: boolean;
    down_reply: boolean;
    await_reply: boolean;
    resend: boolean;
    resend_ptr: count;
    spare_discard: boolean;

    lost_lane: boolean;
    lost_mapped: boolean;
    noticed_lane: boolean;
    noticed_mapped: boolean;
    hold: boolean;
    down_held: boolean;
    down_held_c: count;

    episode: boolean;
    far_episode: boolean;
    opened: boolean;
    up_wait: boolean;
    started: boolean;
  end;

var
  nodes: array [die] of node;
  lane: array [die] of wire;
  mapped: array [die] of spare;
  repeated: array [die] of other_lane;
  ledger: array [die] of array [count] of status;
  moved: array [die] of array [count] of status;
  faults: 0..FAULTS;
  resets: 0..RESETS;
  core_resets: 0..CORE_RESETS;
  downs: 0..DOWNS;
  ups: 0..UPS;
  losses: 0..CONFIG_LOSSES;
  down_repeats: 0..CONFIG_REPEATS;
  up_repeats: 0..CONFIG_REPEATS;
  draining: boolean;
  kept: array [die] of boolean;
  owed: array [die] of boolean;
  stale: array [die] of boolean;
  fresh: array [die] of boolean;
  flushing: array [die] of boolean;

function sub(a: count; b: count): count;
begin
  return (a + N - b) % N;
end;

function inc(a: count): count;
begin
  return (a + 1) % N;
end;

function ahead(a: count; b: count): boolean;
begin
  return sub(a, b) >= 1 & sub(a, b) < HALF;
end;

function other(d: die): die;
begin
  return 1 - d;
end;

function has_mapped(): boolean;
begin
  return DOWNS > 0 | MAPPED_LANE;
end;

-- The restart of the far die's core reset is still on its way on lane M.
-- The hold's own restart of lane M is taken as immediate and loses no word.
function restart_pending(d: die): boolean;
begin
  for i: 0..SPARE_DEPTH-1 do
    if i < mapped[other(d)].n then
      if mapped[other(d)].w[i].kind = SRESET then return true; endif;
    endif;
  endfor;
  return false;
end;

-- ledgers of the flits that d sends, by sequence number on the down lane,
-- one for the copies moved onto the mapped lane
function moved_referenced(d: die; q: count): boolean;
begin
  for i: 0..SPARE_DEPTH-1 do
    if i < mapped[d].n then
      if mapped[d].w[i].kind = SDATA then
        if mapped[d].w[i].c = q then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

function referenced(d: die; q: count): boolean;
begin
  alias n: nodes[d] do
    if sub(q, n.k) < sub(n.w, n.k) then return true; endif;
  endalias;
  for i: 0..WIRE-1 do
    if i < lane[d].n then
      if lane[d].w[i].kind = DATA then
        if lane[d].w[i].c = q then return true; endif;
      endif;
    endif;
  endfor;
  for i: 0..SKID-1 do
    if i < nodes[other(d)].held then
      if nodes[other(d)].skid[i] = q then return true; endif;
    endif;
  endfor;
  return false;
end;

-- scoreboard of the die that takes a flit: a flit of a slot that a far core
-- reset abandoned is stale until the receive clear, and a new flit must not
-- meet stale ones nor be removed by that clear
procedure score(from: die; new: boolean);
begin
  if CLEAR_CHECK then
    kept[other(from)] := true;
    if new then
      assert !stale[other(from)] "new flit delivered before the receive clear";
      fresh[other(from)] := true;
    elsif owed[other(from)] then
      stale[other(from)] := true;
    endif;
  endif;
end;

procedure receive_clear(d: die);
begin
  if CLEAR_CHECK then
    assert !fresh[d] "receive clear removes a new flit";
    kept[d] := false;
    owed[d] := false;
    stale[d] := false;
  endif;
end;

procedure deliver(from: die; q: count);
begin
  assert ledger[from][q] != DONE "flit delivered twice";
  assert ledger[from][q] != FREE "stale flit delivered";
  score(from, ledger[from][q] = INFLIGHT);
  if ledger[from][q] = INFLIGHT then
    ledger[from][q] := DONE;
  endif;
end;

procedure deliver_moved(from: die; q: count);
begin
  assert moved[from][q] != DONE "flit delivered twice";
  assert moved[from][q] != FREE "stale flit delivered";
  score(from, moved[from][q] = INFLIGHT);
  if moved[from][q] = INFLIGHT then
    moved[from][q] := DONE;
  endif;
end;

-- canonical form
-- Every count of one direction is shifted so that the receiver's P is zero.
-- The protocol compares counts only modulo N, so this keeps every wrap case
-- and removes N copies of each state.
procedure shift(var x: count; b: count);
begin
  if !isundefined(x) then
    x := (x + N - b) % N;
  endif;
end;

procedure rebase(d: die);
var b: count;
var old: array [count] of status;
begin
  b := nodes[other(d)].p;
  alias n: nodes[d] do
    shift(n.w, b);
    shift(n.s, b);
    shift(n.k, b);
    shift(n.marker_start, b);
    shift(n.resend_ptr, b);
    shift(n.far_p, b);
    shift(n.down_held_c, b);
  endalias;
  alias m: nodes[other(d)] do
    shift(m.a, b);
    shift(m.r, b);
    shift(m.p, b);
    shift(m.nack_e, b);
    for i: 0..SKID-1 do
      shift(m.skid[i], b);
    endfor;
  endalias;
  for i: 0..WIRE-1 do
    if i < lane[d].n then
      if lane[d].w[i].kind != NACK then shift(lane[d].w[i].c, b); endif;
    endif;
    if i < lane[other(d)].n then
      shift(lane[other(d)].w[i].p, b);
      if lane[other(d)].w[i].kind = NACK then shift(lane[other(d)].w[i].c, b); endif;
    endif;
  endfor;
  for i: 0..SPARE_DEPTH-1 do
    if i < mapped[d].n then
      if mapped[d].w[i].kind = SDATA then shift(mapped[d].w[i].c, b); endif;
    endif;
    if i < mapped[other(d)].n then
      if mapped[other(d)].w[i].kind = SDOWN | mapped[other(d)].w[i].kind = SREPLY then
        shift(mapped[other(d)].w[i].c, b);
      endif;
    endif;
  endfor;
  if repeated[other(d)].full then
    shift(repeated[other(d)].w.c, b);
  endif;
  old := ledger[d];
  for q: count do
    ledger[d][(q + N - b) % N] := old[q];
  endfor;
  old := moved[d];
  for q: count do
    moved[d][(q + N - b) % N] := old[q];
  endfor;
end;

procedure tidy();
begin
  for d: die do
    for q: count do
      if ledger[d][q] != INFLIGHT & !referenced(d, q) then
        ledger[d][q] := FREE;
      endif;
      if moved[d][q] != INFLIGHT & !moved_referenced(d, q) then
        moved[d][q] := FREE;
      endif;
    endfor;
    alias n: nodes[d] do
      if !n.marker then undefine n.marker_start; endif;
      if !n.nack then undefine n.nack_e; endif;
      if !n.resend then undefine n.resend_ptr; endif;
      if !n.down_held then undefine n.down_held_c; endif;
      -- only a lane up still in the budget reads started
      if ups = UPS then n.started := false; endif;
      for i: 0..SKID-1 do
        if i >= n.held then undefine n.skid[i]; endif;
      endfor;
    endalias;
    for i: 0..WIRE-1 do
      if i >= lane[d].n then undefine lane[d].w[i]; endif;
    endfor;
    for i: 0..SPARE_DEPTH-1 do
      if i >= mapped[d].n then undefine mapped[d].w[i]; endif;
    endfor;
    if !repeated[d].full then undefine repeated[d].w; endif;
  endfor;
  rebase(0);
  rebase(1);
end;

-- lane and mapped-lane queues
procedure send(d: die; x: word);
begin
  assert lane[d].n < WIRE "lane word queue overflow";
  lane[d].w[lane[d].n] := x;
  lane[d].n := lane[d].n + 1;
end;

procedure drop_head(d: die);
begin
  for i: 0..WIRE-2 do
    lane[d].w[i] := lane[d].w[i + 1];
  endfor;
  undefine lane[d].w[WIRE-1];
  lane[d].n := lane[d].n - 1;
end;

procedure spare_send(d: die; k: spare_kind; c: count);
begin
  assert mapped[d].n < SPARE_DEPTH "mapped lane queue overflow";
  undefine mapped[d].w[mapped[d].n];
  mapped[d].w[mapped[d].n].kind := k;
  if k = SDATA | k = SDOWN | k = SREPLY then
    mapped[d].w[mapped[d].n].c := c;
  endif;
  if k = SDOWN | k = SUP then
    mapped[d].w[mapped[d].n].e := nodes[d].episode;
  elsif k = SREPLY then
    mapped[d].w[mapped[d].n].e := nodes[d].far_episode;
  endif;
  mapped[d].n := mapped[d].n + 1;
end;

function may_lose(k: spare_kind): boolean;
begin
  return (k = SDOWN | k = SREPLY) & LOSE_DOWN | k = SUP & LOSE_UP;
end;

function config_in_flight(d: die; k: spare_kind): boolean;
begin
  for i: 0..SPARE_DEPTH-1 do
    if i < mapped[d].n then
      if mapped[d].w[i].kind = k then return true; endif;
    endif;
  endfor;
  return false;
end;


procedure spare_drop_head(d: die);
begin
  for i: 0..SPARE_DEPTH-2 do
    mapped[d].w[i] := mapped[d].w[i + 1];
  endfor;
  undefine mapped[d].w[SPARE_DEPTH-1];
  mapped[d].n := mapped[d].n - 1;
end;

function control(k: kind; p: count): word;
var x: word;
begin
  undefine x;
  x.kind := k;
  x.credit := false;
  x.p := p;
  x.ack := false;
  x.up := false;
  x.abandon := false;
  return x;
end;

-- link initialization
-- Both abandon notices last through every new initialization until the lane
-- has come up, and are cleared when it leaves up.
procedure enter_init(d: die; abandon: boolean);
begin
  alias n: nodes[d] do
    if n.state = LINIT then
      n.own_abandon := n.own_abandon | abandon;
    else
      n.own_abandon := abandon;
      n.far_abandon := false;
    endif;
    n.state := LINIT;
    n.got_init := false;
    n.got_ack := false;
    undefine n.far_p;
    n.send_up := false;
    n.reack := false;
    n.marker := false;
    n.nack := false;
    n.a := n.p;
    n.r := n.p;
    n.discard := true;
    n.armed := false;
    n.held := 0;
    n.pending := 0;
    n.down_start := false;
    n.down_reply := false;
    n.await_reply := false;
  endalias;
end;

procedure come_up(d: die);
begin
  alias n: nodes[d] do
    n.state := LUP;
    n.send_up := true;
    if n.own_abandon | n.far_abandon then
      for q: count do
        if sub(q, n.k) < sub(n.w, n.k) & ledger[d][q] = INFLIGHT then
          ledger[d][q] := FREE;
        endif;
      endfor;
      n.w := n.far_p;
    else
      assert sub(n.w, n.far_p) <= sub(n.w, n.k) "far P outside the replay window";
    endif;
    n.s := n.far_p;
    n.k := n.far_p;
    n.lost_lane := false;
    n.noticed_lane := false;
    n.up_wait := false;
  endalias;
end;

-- discard flag and R from a marker or an INIT with up set
procedure restart_count(d: die; start: count);
begin
  alias n: nodes[d] do
    n.discard := false;
    n.armed := false;
    n.r := start;
    if ahead(start, n.a) then
      n.discard := true;
      n.armed := true;
      n.nack := true;
      n.nack_e := n.a;
    endif;
  endalias;
end;

-- an INIT with up set ends initialization but not an error episode
procedure init_up(d: die; start: count);
begin
  if !(ERROR_NEEDS_MARKER & nodes[d].armed) then
    restart_count(d, start);
  endif;
end;

-- A core reset of the far die shows as the first INIT with abandon set in an
-- initialization of lane L, or as the restart of the mapped lane. Only a
-- notice on a lane that has taken none since it last came up is a first
-- notice, and this end's own core reset is none. It clears the receive side,
-- ends the lane-down episode, restarts lane L unless it is initializing, and
-- holds lane down until both lanes have come up again.
procedure far_notice(d: die; first: boolean);
begin
  alias n: nodes[d] do
    if RESET_ENDS_DOWN & (first | !LATE_NOTICE) then
      if n.resend then
        n.resend := false;
        n.w := n.k;
        n.s := n.k;
      endif;
      n.down_start := false;
      n.down_reply := false;
      n.await_reply := false;
      n.up_wait := false;
      n.started := false;
      if n.state != LINIT then enter_init(d, false); endif;
    endif;
    if first then
      n.opened := false;
      n.lost_lane := true;
      n.lost_mapped := has_mapped() & restart_pending(d);
      n.noticed_lane := true;
      n.noticed_mapped := n.lost_mapped;
      if DOWN_HOLD then n.hold := true; endif;
      receive_clear(d);
    endif;
  endalias;
end;

procedure take_init(d: die; x: word);
begin
  alias n: nodes[d] do
    n.far_p := x.p;
    if x.abandon & !n.far_abandon then
      n.far_abandon := true;
      for q: count do
        if ledger[other(d)][q] = ABANDONED then ledger[other(d)][q] := FREE; endif;
        if moved[other(d)][q] = ABANDONED then moved[other(d)][q] := FREE; endif;
      endfor;
      if NOTICE_MATCH then
        far_notice(d, !n.noticed_lane);
      else
        far_notice(d, !n.lost_lane);
      endif;
    endif;
    n.got_init := true;
    if x.ack then n.got_ack := true; endif;
    if x.up then init_up(d, x.c); endif;
    if n.got_init & n.got_ack then come_up(d); endif;
  endalias;
end;

-- K follows its target at once here. The one-step Gray crossing only delays
-- it, and a later K widens no check that the sender makes.
procedure take_credit(d: die; t: count);
begin
  alias n: nodes[d] do
    assert t = n.k | ahead(t, n.k) "credit target behind the acknowledge count";
    assert !ahead(t, n.s) "acknowledge of a flit not sent";
    n.k := t;
  endalias;
end;

procedure receive(d: die; x: word);
begin
  alias n: nodes[d] do
    if n.state = LDOWN then
      return;
    endif;

    switch x.kind
    case BAD:
      if !n.armed | !NACK_ONCE then
        n.armed := true;
        n.nack := true;
        n.nack_e := n.a;
      endif;
      n.discard := true;

    case DATA:
      if x.credit & n.state = LUP then take_credit(d, inc(n.k)); endif;
      if !n.discard then
        if n.r = n.a then
          assert n.held < SKID "skid buffer overflow";
          assert x.c = n.a "flit accepted out of sequence";
          n.skid[n.held] := x.c;
          n.held := n.held + 1;
          n.a := inc(n.a);
          n.r := inc(n.r);
        elsif ahead(n.a, n.r) then
          n.r := inc(n.r);
        else
          error "data flit with R ahead of A";
        endif;
      endif;

    case IDLE:
      if x.credit & n.state = LUP then take_credit(d, inc(n.k)); endif;

    case NACK:
      if n.state = LUP then
        take_credit(d, x.p);
        if sub(x.c, n.k) <= sub(n.s, n.k) then
          n.s := x.c;
          n.marker := true;
          n.marker_start := x.c;
        endif;
      endif;

    case MARKER:
      if n.state = LUP then
        take_credit(d, x.p);
        restart_count(d, x.c);
      elsif !MARKER_AFTER_INIT then
        restart_count(d, x.c);
      endif;

    case INIT:
      if n.state = LINIT then
        take_init(d, x);
      elsif !x.ack then
        enter_init(d, false);
        take_init(d, x);
      else
        take_credit(d, x.p);
        n.far_p := x.p;
        if x.up then
          init_up(d, x.c);
        else
          n.reack := true;
        endif;
      endif;
    endswitch;
  endalias;
end;

-- A core reset sets the counts to zero. In the canonical form that is an
-- arbitrary offset against the far end, so both offsets are chosen freely.
procedure core_reset(d: die; pop_base: count; send_base: count);
begin
  for q: count do
    if ledger[d][q] = INFLIGHT then ledger[d][q] := ABANDONED; endif;
    if ledger[other(d)][q] = INFLIGHT then ledger[other(d)][q] := FREE; endif;
    if moved[d][q] = INFLIGHT then moved[d][q] := ABANDONED; endif;
    if moved[other(d)][q] = INFLIGHT then moved[other(d)][q] := FREE; endif;
  endfor;
  alias n: nodes[d] do
    n.own_abandon := true;
    n.lost_lane := true;
    n.lost_mapped := has_mapped();
    n.noticed_lane := false;
    n.noticed_mapped := false;
    n.hold := false;
    n.down_held := false;
    n.episode := false;
    n.far_episode := false;
    n.opened := false;
    n.up_wait := false;
    n.started := false;
    n.w := send_base;
    n.s := send_base;
    n.k := send_base;
    n.p := pop_base;
    n.resend := false;
    enter_init(d, true);
  endalias;
  mapped[0].n := 0;
  mapped[1].n := 0;
  repeated[0].full := false;
  repeated[1].full := false;
  if CLEAR_CHECK then
    kept[d] := false;
    owed[d] := false;
    stale[d] := false;
    fresh[d] := false;
    owed[other(d)] := true;
    stale[other(d)] := kept[other(d)];
    fresh[other(d)] := false;
  endif;
  if has_mapped() then
    nodes[d].spare_discard := true;
    spare_send(d, SRESET, 0);
  endif;
end;

function has_word(d: die): boolean;
begin
  alias n: nodes[d] do
    if n.state = LDOWN then return false; endif;
    if n.nack | n.send_up | n.reack | n.pending > 0 then return true; endif;
    if n.state = LUP then
      if n.marker then return true; endif;
      if sub(n.s, n.k) < SKID then
        if n.s != n.w then return true; endif;
        if !draining & sub(n.w, n.k) < REPLAY then return true; endif;
      endif;
    endif;
    return false;
  endalias;
end;

function lane_holds(d: die; k: kind): boolean;
begin
  for i: 0..WIRE-1 do
    if i < lane[d].n then
      if lane[d].w[i].kind = k then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure stop_sending(d: die);
begin
  alias n: nodes[d] do
    n.send_up := false;
    n.reack := false;
    n.marker := false;
    n.nack := false;
    n.armed := false;
    n.pending := 0;
  endalias;
end;

-- actions shared by the rules and the drain check
procedure write_word(d: die);
var x: word;
begin
  alias n: nodes[d] do
    if n.nack then
      x := control(NACK, n.p);
      x.c := n.nack_e;
      n.nack := false;
      n.pending := 0;
    elsif n.send_up | n.reack then
      x := control(INIT, n.p);
      if INIT_START_IS_S then x.c := n.s; else x.c := n.far_p; endif;
      x.ack := true;
      x.up := true;
      x.abandon := n.own_abandon;
      n.send_up := false;
      n.reack := false;
      n.pending := 0;
    elsif n.state = LUP & n.marker then
      x := control(MARKER, n.p);
      x.c := n.marker_start;
      n.marker := false;
      n.pending := 0;
    elsif n.state = LUP & sub(n.s, n.k) < SKID
          & (n.s != n.w | (!draining & sub(n.w, n.k) < REPLAY)) then
      if n.s = n.w then
        assert ledger[d][n.w] = FREE "sequence number reused while a copy is in flight";
        ledger[d][n.w] := INFLIGHT;
        n.w := inc(n.w);
      endif;
      undefine x;
      x.kind := DATA;
      x.credit := n.pending > 0;
      x.c := n.s;
      if n.pending > 0 then n.pending := n.pending - 1; endif;
      n.s := inc(n.s);
    else
      undefine x;
      x.kind := IDLE;
      x.credit := true;
      n.pending := n.pending - 1;
    endif;
  endalias;
  send(d, x);
end;

procedure write_init(d: die);
var x: word;
begin
  alias n: nodes[d] do
    x := control(INIT, n.p);
    x.ack := n.got_init;
    x.abandon := n.own_abandon;
    n.pending := 0;
  endalias;
  send(d, x);
end;

-- After a core reset of the far end, this end's words up to the first one
-- taken from the reset end are dropped. With the lane's timing, the reset end
-- flushes the early ones and discards the rest while it initializes.
procedure take_word(d: die);
var x: word;
begin
  x := lane[other(d)].w[0];
  drop_head(other(d));
  if flushing[other(d)] then
    flushing[other(d)] := false;
    lane[d].n := 0;
  endif;
  if !flushing[d] then
    receive(d, x);
  endif;
end;

procedure pop_skid(d: die);
begin
  alias n: nodes[d] do
    deliver(other(d), n.skid[0]);
    for i: 0..SKID-1 do
      if i + 1 < n.held then
        n.skid[i] := n.skid[i + 1];
      else
        undefine n.skid[i];
      endif;
    endfor;
    n.held := n.held - 1;
    n.p := inc(n.p);
    if n.state != LDOWN then
      assert n.pending < SKID "pending credits exceed the skid depth";
      n.pending := n.pending + 1;
    endif;
  endalias;
end;

-- The repeat period is longer than the round trip, so a NACK is repeated
-- only once the last one and its marker are gone.
function may_repeat_nack(d: die): boolean;
begin
  return nodes[d].state != LDOWN & nodes[d].discard & nodes[d].armed & !nodes[d].nack
    & !lane_holds(d, NACK) & !nodes[other(d)].marker & !lane_holds(other(d), MARKER);
end;

procedure repeat_nack(d: die);
begin
  nodes[d].nack := true;
  nodes[d].nack_e := nodes[d].a;
end;

function may_send_down(d: die): boolean;
begin
  return (nodes[d].down_start | nodes[d].down_reply) & nodes[d].held = 0
    & mapped[d].n < SPARE_DEPTH & !nodes[d].hold;
end;

procedure send_down(d: die);
begin
  if nodes[d].down_reply & CONFIG_EPISODES then
    spare_send(d, SREPLY, nodes[d].p);
  else
    spare_send(d, SDOWN, nodes[d].p);
  endif;
  nodes[d].down_start := false;
  nodes[d].down_reply := false;
end;

-- Repeats of LANE_DOWN and LANE_UP. A repeat is sent only while neither a
-- copy nor a reply is on the mapped lanes, because the repeat period is
-- longer than the round trip. It can still arrive before a reply that the
-- far end has not yet sent.
function may_repeat_down(d: die): boolean;
begin
  return nodes[d].await_reply & !nodes[d].down_start
    & !config_in_flight(d, SDOWN) & !config_in_flight(other(d), SREPLY)
    & mapped[d].n < SPARE_DEPTH & !repeated[d].full;
end;

function may_repeat_up(d: die): boolean;
begin
  return nodes[d].up_wait & nodes[d].state = LINIT
    & !config_in_flight(d, SUP) & mapped[d].n < SPARE_DEPTH;
end;

-- outside the drain, repeats are limited by a count, and in some runs come
-- only after a loss
function may_repeat(made: 0..CONFIG_REPEATS): boolean;
begin
  return made < CONFIG_REPEATS & (!REPEAT_AFTER_LOSS | losses > 0);
end;

procedure take_down(d: die; c: count);
begin
  alias n: nodes[d] do
    n.await_reply := false;
    if n.state = LUP | (DOWN_FROM_INIT & n.state = LINIT) then
      n.state := LDOWN;
      n.down_reply := true;
      stop_sending(d);
    endif;
    if DOWN_FROM_INIT & n.lost_lane then
      -- the entries are abandoned already, so they are dropped
      for q: count do
        if sub(q, n.k) < sub(n.w, n.k) & ledger[d][q] = INFLIGHT then
          ledger[d][q] := FREE;
        endif;
      endfor;
      n.w := c;
      n.k := c;
      n.s := c;
    else
      assert sub(n.w, c) <= sub(n.w, n.k) "LANE_DOWN count outside the replay window";
      n.k := c;
      n.s := c;
      n.resend := true;
      n.resend_ptr := c;
    endif;
  endalias;
end;

-- The hold ends when both lanes have come up again, or after its time limit,
-- which is longer than any initialization. The limit is reached here only
-- when lane L can no longer come up: the far end is not initializing and no
-- INIT is on its way. The mapped lane always comes up, because it is
-- reliable here.
function may_end_hold(d: die): boolean;
begin
  if !nodes[d].hold then return false; endif;
  if nodes[d].lost_mapped then return false; endif;
  if !nodes[d].lost_lane then return true; endif;
  return nodes[other(d)].state != LINIT & !lane_holds(other(d), INIT);
end;

procedure end_hold(d: die);
begin
  alias n: nodes[d] do
    n.hold := false;
    if n.down_held then
      n.down_held := false;
      take_down(d, n.down_held_c);
    endif;
  endalias;
end;

function may_take_spare(d: die): boolean;
begin
  if mapped[other(d)].n = 0 then return false; endif;
  if UP_AFTER_RESEND & nodes[d].resend & mapped[other(d)].w[0].kind = SUP then
    return false;
  endif;
  return true;
end;

procedure take_config(d: die; y: spare_word);
begin
  alias n: nodes[d] do
    if n.spare_discard & y.kind != SRESET & y.kind != SRESET_ACK then
      -- words from before this end's core reset
    else
      switch y.kind
      case SDATA:
        deliver_moved(other(d), y.c);
      case SDOWN:
        if !CONFIG_EPISODES then
          if DOWN_HOLD & n.hold then
            n.down_held := true;
            n.down_held_c := y.c;
          else
            take_down(d, y.c);
          endif;
        elsif n.state = LDOWN then
          -- a repeat of the current episode asks for the reply again
          if y.e = n.far_episode & !n.await_reply & !n.down_reply then
            n.down_reply := true;
          endif;
        elsif !(LATE_DOWN_IGNORED & n.opened & y.e = n.far_episode) then
          n.far_episode := y.e;
          n.opened := false;
          if DOWN_HOLD & n.hold then
            n.down_held := true;
            n.down_held_c := y.c;
          else
            take_down(d, y.c);
          endif;
        endif;
      case SREPLY:
        if n.await_reply & y.e = n.episode then
          take_down(d, y.c);
        endif;
      case SUP:
        if n.state = LDOWN & (!CONFIG_EPISODES | y.e = n.far_episode) then
          enter_init(d, false);
          n.opened := true;
        endif;
      case SRESET:
        mapped[d].n := 0;
        spare_send(d, SRESET_ACK, 0);
        if NOTICE_MATCH then
          far_notice(d, !n.noticed_mapped);
        else
          far_notice(d, !n.lost_mapped);
        endif;
        n.lost_mapped := false;
        n.noticed_mapped := false;
      case SRESET_ACK:
        n.spare_discard := false;
        n.lost_mapped := false;
        n.noticed_mapped := false;
      endswitch;
    endif;
  endalias;
end;

procedure take_spare(d: die);
var y: spare_word;
begin
  y := mapped[other(d)].w[0];
  spare_drop_head(other(d));
  take_config(d, y);
end;

procedure take_repeat(d: die);
var y: spare_word;
begin
  y := repeated[other(d)].w;
  repeated[other(d)].full := false;
  undefine repeated[other(d)].w;
  take_config(d, y);
end;

-- a repeated LANE_DOWN on the third lane
procedure send_repeat(d: die);
begin
  alias r: repeated[d] do
    undefine r.w;
    r.full := true;
    r.w.kind := SDOWN;
    r.w.c := nodes[d].p;
    r.w.e := nodes[d].episode;
  endalias;
end;

function may_resend(d: die): boolean;
begin
  return nodes[d].resend
    & (nodes[d].resend_ptr = nodes[d].w | mapped[d].n < SPARE_DEPTH);
end;

procedure resend_step(d: die);
begin
  alias n: nodes[d] do
    if n.resend_ptr = n.w then
      n.resend := false;
      if RELEASE_MOVED then
        n.w := n.k;
        n.s := n.k;
      endif;
    else
      spare_send(d, SDATA, n.resend_ptr);
      moved[d][n.resend_ptr] := ledger[d][n.resend_ptr];
      ledger[d][n.resend_ptr] := FREE;
      n.resend_ptr := inc(n.resend_ptr);
    endif;
  endalias;
end;

function quiet(): boolean;
begin
  for d: die do
    for q: count do
      if ledger[d][q] = INFLIGHT | moved[d][q] = INFLIGHT then return false; endif;
    endfor;
    if nodes[d].resend | nodes[d].down_start | nodes[d].down_reply | nodes[d].await_reply
       | nodes[d].hold | nodes[d].down_held | repeated[d].full then
      return false;
    endif;
  endfor;
  return (nodes[0].state = LUP & nodes[1].state = LUP)
    | (nodes[0].state = LDOWN & nodes[1].state = LDOWN);
end;

-- one round-robin pass with no faults, resets or new flits
procedure drain_round();
begin
  for d: die do
    if lane[other(d)].n > 0 then take_word(d); endif;
    if nodes[d].held > 0 then pop_skid(d); endif;
    if lane[d].n < WIRE then
      if has_word(d) then
        write_word(d);
      elsif nodes[d].state = LINIT & lane[d].n = 0 then
        write_init(d);
      endif;
    endif;
    if may_repeat_nack(d) then repeat_nack(d); endif;
    if may_take_spare(d) then take_spare(d); endif;
    if repeated[other(d)].full then take_repeat(d); endif;
    if may_end_hold(d) then end_hold(d); endif;
    if may_resend(d) then resend_step(d); endif;
    if may_send_down(d) then send_down(d); endif;
    if CONFIG_LOSSES > 0 & may_repeat_down(d) then spare_send(d, SDOWN, nodes[d].p); endif;
    if CONFIG_LOSSES > 0 & may_repeat_up(d) then spare_send(d, SUP, 0); endif;
  endfor;
end;

startstate
begin
  undefine nodes;
  undefine lane;
  undefine mapped;
  undefine repeated;
  for d: die do
    alias n: nodes[d] do
      n.state := LUP;
      n.got_init := true;
      n.got_ack := true;
      n.far_abandon := false;
      n.own_abandon := false;
      n.far_p := 0;
      n.send_up := false;
      n.reack := false;
      n.w := 0;
      n.s := 0;
      n.k := 0;
      n.marker := false;
      n.a := 0;
      n.r := 0;
      n.p := 0;
      n.discard := false;
      n.armed := false;
      n.nack := false;
      n.held := 0;
      n.pending := 0;
      n.down_start := false;
      n.down_reply := false;
      n.await_reply := false;
      n.resend := false;
      n.spare_discard := false;
      n.lost_lane := false;
      n.lost_mapped := false;
      n.noticed_lane := false;
      n.noticed_mapped := false;
      n.hold := false;
      n.down_held := false;
      n.episode := false;
      n.far_episode := false;
      n.opened := false;
      n.up_wait := false;
      n.started := false;
    endalias;
    lane[d].n := 0;
    mapped[d].n := 0;
    repeated[d].full := false;
    kept[d] := false;
    owed[d] := false;
    stale[d] := false;
    fresh[d] := false;
    flushing[d] := false;
    for q: count do
      ledger[d][q] := FREE;
      moved[d][q] := FREE;
    endfor;
  endfor;
  faults := 0;
  resets := 0;
  core_resets := 0;
  downs := 0;
  ups := 0;
  losses := 0;
  down_repeats := 0;
  up_repeats := 0;
  draining := false;
end;

-- Every reachable state must drain. The check runs the drain on the state
-- itself and puts the state back, so it adds no states.
rule "state drains to quiet"
  true
==>
var saved_nodes: array [die] of node;
var saved_lane: array [die] of wire;
var saved_mapped: array [die] of spare;
var saved_repeated: array [die] of other_lane;
var saved_ledger: array [die] of array [count] of status;
var saved_moved: array [die] of array [count] of status;
var saved_kept: array [die] of boolean;
var saved_owed: array [die] of boolean;
var saved_stale: array [die] of boolean;
var saved_fresh: array [die] of boolean;
var saved_flushing: array [die] of boolean;
var rounds: 0..DRAIN_ROUNDS;
begin
  saved_nodes := nodes;
  saved_lane := lane;
  saved_mapped := mapped;
  saved_repeated := repeated;
  saved_ledger := ledger;
  saved_moved := moved;
  saved_kept := kept;
  saved_owed := owed;
  saved_stale := stale;
  saved_fresh := fresh;
  saved_flushing := flushing;
  draining := true;
  rounds := 0;
  while !quiet() & rounds < DRAIN_ROUNDS do
    drain_round();
    rounds := rounds + 1;
  endwhile;
  assert quiet() "no progress: flits stay in flight or the lane never settles";
  draining := false;
  nodes := saved_nodes;
  lane := saved_lane;
  mapped := saved_mapped;
  repeated := saved_repeated;
  ledger := saved_ledger;
  moved := saved_moved;
  kept := saved_kept;
  owed := saved_owed;
  stale := saved_stale;
  fresh := saved_fresh;
  flushing := saved_flushing;
end;

ruleset d: die do

  rule "transmit framing writes a word"
    lane[d].n < WIRE & has_word(d)
  ==>
  begin
    write_word(d);
    tidy();
  end;

  rule "initializing lane writes its INIT"
    nodes[d].state = LINIT & lane[d].n < WIRE
  ==>
  begin
    write_init(d);
    tidy();
  end;

  rule "receiver takes a word"
    lane[other(d)].n > 0
  ==>
  begin
    take_word(d);
    tidy();
  end;

  rule "skid buffer pops"
    nodes[d].held > 0
  ==>
  begin
    pop_skid(d);
    tidy();
  end;

  rule "receiver repeats its NACK"
    may_repeat_nack(d)
  ==>
  begin
    repeat_nack(d);
    tidy();
  end;

  -- faults
  ruleset i: 0..WIRE-1 do
    rule "a word is corrupted"
      faults < FAULTS & i < lane[d].n & lane[d].w[i].kind != BAD
    ==>
    begin
      undefine lane[d].w[i];
      lane[d].w[i].kind := BAD;
      faults := faults + 1;
      tidy();
    end;
  endruleset;

  rule "an idle word is corrupted"
    faults < FAULTS & lane[d].n < WIRE
  ==>
  var x: word;
  begin
    undefine x;
    x.kind := BAD;
    send(d, x);
    faults := faults + 1;
    tidy();
  end;

  -- The capture logic still acts on an INIT with up set that the mailbox
  -- drops, so only the core side of that word is lost.
  rule "a mailbox drops a control word"
    faults < FAULTS & lane[other(d)].n > 0
    & (lane[other(d)].w[0].kind = NACK | lane[other(d)].w[0].kind = INIT)
  ==>
  var x: word;
  begin
    x := lane[other(d)].w[0];
    drop_head(other(d));
    if x.kind = INIT & x.up & nodes[d].state != LDOWN then
      init_up(d, x.c);
    endif;
    faults := faults + 1;
    tidy();
  end;

  -- resets
  ruleset k: 0..WIRE; pop_base: count; send_base: count do
    rule "core reset"
      core_resets < CORE_RESETS & k <= lane[d].n & (d = 0 | !RESET_DIE_0)
      & (!RESET_FLUSH | k = lane[d].n)
      & (!RESET_EACH_DIE | core_resets = d)
      & (RESET_OFFSETS | pop_base = 0 & send_base = 0)
    ==>
    begin
      lane[d].n := lane[d].n - k;
      if RESET_FLUSH then
        lane[other(d)].n := 0;
        flushing[d] := true;
      endif;
      core_reset(d, pop_base, send_base);
      core_resets := core_resets + 1;
      tidy();
    end;
  endruleset;

  ruleset k: 0..WIRE do
    rule "transmit reset"
      resets < RESETS & k <= lane[d].n & nodes[d].state != LDOWN
    ==>
    begin
      lane[d].n := lane[d].n - k;
      enter_init(d, false);
      resets := resets + 1;
      tidy();
    end;

    rule "receive reset"
      resets < RESETS & k <= lane[other(d)].n & nodes[d].state != LDOWN
    ==>
    begin
      for j: 1..WIRE do
        if j <= k then drop_head(other(d)); endif;
      endfor;
      enter_init(d, false);
      resets := resets + 1;
      tidy();
    end;
  endruleset;

  -- lane down and lane up
  rule "lane goes down"
    downs < DOWNS & nodes[d].state = LUP & !nodes[d].hold & (d = 0 | !DOWN_DIE_0)
  ==>
  begin
    nodes[d].episode := !nodes[d].episode;
    nodes[d].started := true;
    nodes[d].state := LDOWN;
    nodes[d].down_start := true;
    nodes[d].await_reply := true;
    stop_sending(d);
    downs := downs + 1;
    tidy();
  end;

  rule "LANE_DOWN is written on the mapped lane"
    may_send_down(d)
  ==>
  begin
    send_down(d);
    tidy();
  end;

  rule "LANE_DOWN is repeated"
    may_repeat(down_repeats) & may_repeat_down(d)
  ==>
  begin
    if REPEAT_LANE then
      send_repeat(d);
    else
      spare_send(d, SDOWN, nodes[d].p);
    endif;
    down_repeats := down_repeats + 1;
    tidy();
  end;

  rule "LANE_UP is repeated"
    may_repeat(up_repeats) & may_repeat_up(d)
  ==>
  begin
    spare_send(d, SUP, 0);
    up_repeats := up_repeats + 1;
    tidy();
  end;

  -- A transmit or receive reset of the mapped lane loses a CONFIG word. Words
  -- reach the far end only from the head, so a loss there stands for a loss
  -- anywhere in the queue.
  rule "a CONFIG word is lost to a reset of the mapped lane"
    losses < CONFIG_LOSSES & mapped[d].n > 0 & may_lose(mapped[d].w[0].kind)
  ==>
  begin
    spare_drop_head(d);
    losses := losses + 1;
    tidy();
  end;

  rule "mapped lane delivers a word"
    may_take_spare(d)
  ==>
  begin
    take_spare(d);
    tidy();
  end;

  rule "third lane delivers a repeat"
    repeated[other(d)].full
  ==>
  begin
    take_repeat(d);
    tidy();
  end;

  rule "lane-down hold ends"
    may_end_hold(d)
  ==>
  begin
    end_hold(d);
    tidy();
  end;

  rule "down lane resends onto the mapped lane"
    may_resend(d)
  ==>
  begin
    resend_step(d);
    tidy();
  end;

  -- only the die that took the lane down brings it up
  rule "lane comes back up"
    ups < UPS & nodes[d].started & nodes[d].state = LDOWN & !nodes[d].down_start & !nodes[d].down_reply
    & !nodes[d].await_reply & !nodes[d].resend & mapped[d].n < SPARE_DEPTH
  ==>
  begin
    spare_send(d, SUP, 0);
    enter_init(d, false);
    nodes[d].up_wait := true;
    nodes[d].started := false;
    ups := ups + 1;
    tidy();
  end;

endruleset;

invariant "S - K within the far skid depth"
  forall d: die do
    nodes[d].state != LUP | sub(nodes[d].s, nodes[d].k) <= SKID
  endforall;

invariant "W - K within the replay depth"
  forall d: die do
    sub(nodes[d].w, nodes[d].k) <= REPLAY
  endforall;
