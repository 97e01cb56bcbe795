-- one staging memory pair: ports 0 and 1, slice equal to port
const
  SLOTS: 2;
  PORTS: 2;
  LANES: 2;
  QUEUE: 2;
  CREDITS: 2;
  READ_CREDIT_IN_FLIGHT: true;
  DELIVERED_AT_LOAD: true;

type
  slot_t: 0..SLOTS-1;
  port_t: 0..PORTS-1;
  lane_t: 0..LANES-1;
  flit: record
    slot: slot_t;
    slice: port_t;
  end;
  queue: record
    n: 0..QUEUE;
    e: array [0..QUEUE-1] of flit;
  end;
  stage_kind: enum { BNONE, BDELIVER, BSTAGE };
  stage: record
    kind: stage_kind;
    f: flit;
  end;
  held: record
    valid: boolean;
    slot: slot_t;
  end;

var
  rq: array [lane_t] of queue;
  rr: array [port_t] of lane_t;
  b: array [port_t] of stage;
  reading: array [port_t] of held;
  col: array [port_t] of held;
  counter: array [port_t] of 0..CREDITS;
  mask: array [port_t] of array [slot_t] of boolean;
  write_turn: port_t;
  read_turn: port_t;
  received: array [slot_t] of array [port_t] of boolean;
  delivered: array [slot_t] of array [port_t] of boolean;
  wake: queue;

  -- scheduler and collectors
  allocated: array [slot_t] of boolean;
  sent: array [slot_t] of array [port_t] of boolean;
  seen: array [slot_t] of array [port_t] of boolean;
  owed: array [port_t] of 0..CREDITS;

function reads_in_flight(c: port_t): 0..1;
begin
  if READ_CREDIT_IN_FLIGHT & reading[c].valid then return 1; endif;
  return 0;
end;

function load_count(c: port_t; x: boolean): 0..1;
begin
  if x then return 1; endif;
  return 0;
end;

function delivering(c: port_t): 0..1;
begin
  if b[c].kind = BDELIVER then return 1; endif;
  return 0;
end;

-- credit left after the flits already on their way to the collector register
function credit_left(c: port_t): boolean;
begin
  return counter[c] >= 1 + delivering(c) + reads_in_flight(c);
end;

function staged(c: port_t): boolean;
begin
  return exists s: slot_t do mask[c][s] endexists;
end;

function pick_lane(c: port_t): 0..LANES;
begin
  for i: 0..LANES-1 do
    if rq[(rr[c] + i) % LANES].n > 0 then
      if rq[(rr[c] + i) % LANES].e[0].slice = c then
        return (rr[c] + i) % LANES;
      endif;
    endif;
  endfor;
  return LANES;
end;

procedure pop_queue(l: lane_t);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < rq[l].n then
      rq[l].e[i] := rq[l].e[i + 1];
    else
      undefine rq[l].e[i];
    endif;
  endfor;
  undefine rq[l].e[QUEUE-1];
  rq[l].n := rq[l].n - 1;
end;

-- One clock cycle. Inputs: a flit pushed by a lane (arrival 0 is none),
-- credit returns from both collectors, and the staged word that each read
-- picks, because the order among staged flits is free.
ruleset arrival: 0..LANES*SLOTS*PORTS; returns: 0..3; pick0: slot_t; pick1: slot_t do
  rule "cycle"
    (arrival = 0 |
      (rq[(arrival - 1) / (SLOTS*PORTS)].n < QUEUE
       & !sent[((arrival - 1) / PORTS) % SLOTS][(arrival - 1) % PORTS]))
    & ((returns & 1) = 0 | owed[0] > 0)
    & ((returns & 2) = 0 | owed[1] > 0)
    & ((staged(0) & mask[0][pick0]) | (!staged(0) & pick0 = 0))
    & ((staged(1) & mask[1][pick1]) | (!staged(1) & pick1 = 0))
  ==>
  var next_b: array [port_t] of stage;
  var next_reading: array [port_t] of held;
  var next_col: array [port_t] of held;
  var next_mask: array [port_t] of array [slot_t] of boolean;
  var lane: 0..LANES;
  var admit: array [port_t] of stage_kind;
  var from: array [port_t] of 0..LANES;
  var reader: 0..PORTS;
  var pick: slot_t;
  var f: flit;
  var w: slot_t;
  begin
    next_mask := mask;
    for c: port_t do
      next_b[c].kind := BNONE;
      undefine next_b[c].f;
      next_reading[c].valid := false;
      undefine next_reading[c].slot;
      next_col[c].valid := false;
      undefine next_col[c].slot;
    endfor;

    -- collector outputs and credit returns
    for c: port_t do
      if col[c].valid then
        assert allocated[col[c].slot] "flit delivered for a slot not in flight";
        assert !seen[col[c].slot][c] "slice delivered twice";
        assert owed[c] < CREDITS "collector credit overrun";
        seen[col[c].slot][c] := true;
        owed[c] := owed[c] + 1;
      endif;
    endfor;
    if (returns & 1) != 0 then owed[0] := owed[0] - 1; endif;
    if (returns & 2) != 0 then owed[1] := owed[1] - 1; endif;

    -- wakeup port
    if wake.n > 0 then
      w := wake.e[0].slot;
      assert allocated[w] "slot woke twice";
      for c: port_t do
        assert seen[w][c] "slot woke before a slice reached its collector";
      endfor;
      allocated[w] := false;
      for c: port_t do
        sent[w][c] := false;
        seen[w][c] := false;
      endfor;
      wake.e[0] := wake.e[1];
      undefine wake.e[1];
      wake.n := wake.n - 1;
    endif;

    -- read data reaches the collector register
    for c: port_t do
      if reading[c].valid then
        next_col[c].valid := true;
        next_col[c].slot := reading[c].slot;
        if DELIVERED_AT_LOAD then delivered[reading[c].slot][c] := true; endif;
      endif;
    endfor;

    -- stage B
    for c: port_t do
      if b[c].kind != BNONE then
        f := b[c].f;
        assert !received[f.slot][f.slice] "flit sent once was dropped as stale";
        received[f.slot][f.slice] := true;
        if b[c].kind = BDELIVER then
          assert !next_col[c].valid "collector register loaded twice in one cycle";
          next_col[c].valid := true;
          next_col[c].slot := f.slot;
          delivered[f.slot][f.slice] := true;
        else
          assert !mask[c][f.slot] "staging word overwritten";
          next_mask[c][f.slot] := true;
        endif;
      endif;
    endfor;

    -- staging read, one port of the pair a cycle, alternating
    reader := PORTS;
    for i: 0..PORTS-1 do
      if reader = PORTS then
        if staged((read_turn + i) % PORTS) & counter[(read_turn + i) % PORTS] >= 1 + reads_in_flight((read_turn + i) % PORTS) then
          reader := (read_turn + i) % PORTS;
        endif;
      endif;
    endfor;
    if reader != PORTS then
      if reader = 0 then pick := pick0; else pick := pick1; endif;
      next_mask[reader][pick] := false;
      if !DELIVERED_AT_LOAD then delivered[pick][reader] := true; endif;
      next_reading[reader].valid := true;
      next_reading[reader].slot := pick;
      read_turn := (reader + 1) % PORTS;
    endif;

    -- stage A
    for c: port_t do
      admit[c] := BNONE;
      from[c] := pick_lane(c);
      if from[c] != LANES then
        if !staged(c) & b[c].kind != BSTAGE & credit_left(c) then
          admit[c] := BDELIVER;
        elsif !credit_left(c) then
          admit[c] := BSTAGE;
        endif;
      endif;
    endfor;
    if admit[0] = BSTAGE & admit[1] = BSTAGE then
      admit[(write_turn + 1) % PORTS] := BNONE;
      write_turn := (write_turn + 1) % PORTS;
    elsif admit[0] = BSTAGE then
      write_turn := 1;
    elsif admit[1] = BSTAGE then
      write_turn := 0;
    endif;
    for c: port_t do
      if admit[c] != BNONE then
        lane := from[c];
        next_b[c].kind := admit[c];
        next_b[c].f := rq[lane].e[0];
        pop_queue(lane);
        rr[c] := (lane + 1) % LANES;
      endif;
    endfor;

    -- scoreboard frees a slot once every slice is delivered
    for s: slot_t do
      if forall c: port_t do delivered[s][c] endforall then
        assert wake.n < SLOTS "wakeup queue overflow";
        wake.e[wake.n].slot := s;
        wake.n := wake.n + 1;
        for c: port_t do
          received[s][c] := false;
          delivered[s][c] := false;
        endfor;
      endif;
    endfor;

    -- a lane pushes a flit into its receive queue
    if arrival != 0 then
      lane := (arrival - 1) / (SLOTS*PORTS);
      f.slot := ((arrival - 1) / PORTS) % SLOTS;
      f.slice := (arrival - 1) % PORTS;
      rq[lane].e[rq[lane].n] := f;
      rq[lane].n := rq[lane].n + 1;
      sent[f.slot][f.slice] := true;
      allocated[f.slot] := true;
    endif;

    -- credit counters
    for c: port_t do
      assert counter[c] + load_count(c, ((returns >> c) & 1) = 1) >= load_count(c, next_col[c].valid) "credit counter underflow";
      counter[c] := counter[c] + load_count(c, ((returns >> c) & 1) = 1) - load_count(c, next_col[c].valid);
    endfor;

    b := next_b;
    reading := next_reading;
    col := next_col;
    mask := next_mask;
  end;
endruleset;

startstate
begin
  undefine rq;
  undefine b;
  undefine reading;
  undefine col;
  undefine wake;
  for l: lane_t do
    rq[l].n := 0;
  endfor;
  for c: port_t do
    rr[c] := 0;
    b[c].kind := BNONE;
    reading[c].valid := false;
    col[c].valid := false;
    counter[c] := CREDITS;
    owed[c] := 0;
    for s: slot_t do
      mask[c][s] := false;
    endfor;
  endfor;
  write_turn := 0;
  read_turn := 0;
  for s: slot_t do
    allocated[s] := false;
    for c: port_t do
      received[s][c] := false;
      delivered[s][c] := false;
      sent[s][c] := false;
      seen[s][c] := false;
    endfor;
  endfor;
  wake.n := 0;
end;

invariant "staged mask holds exactly the received and undelivered slices"
  forall c: port_t do
    forall s: slot_t do
      mask[c][s] -> (received[s][c] & !delivered[s][c])
    endforall
  endforall;

invariant "credits are conserved"
  forall c: port_t do
    counter[c] + owed[c] + load_count(c, col[c].valid) = CREDITS
  endforall;

liveness "every slot in flight wakes"
  forall s: slot_t do !allocated[s] endforall;
