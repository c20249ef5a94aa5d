-- Kloof-TL1 tag pipeline, cycle by cycle

const
  -- sizes
  LOOKUPS: 1;
  GROUPS: 2;
  QUAD_LINES: 2;
  SETS: 1;
  WAYS: 2;
  LINES: 3;
  ENTRIES: 2;
  FIFO_DEPTH: 1;

  -- Victim choices per group, WAYS to the power LOOKUPS.
  CHOICES: 2;

  -- epochs by age
  CURRENT: 0;
  OLDER: 1;

  -- seeded faults, all false in the checked model
  COUNT_AT_T1: false;
  MARK_HITS_ONLY: false;
  NO_PARTS: false;
  COUNT_AT_LAST: false;
  NO_REPLAY: false;

type
  line_t: 0..LINES-1;
  line_or_none: 0..LINES;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  way_or_none: 0..WAYS;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  beat_t: 0..1;
  epoch_t: 0..1;
  slot_t: 0..QUAD_LINES-1;
  slot_range_t: 0..LOOKUPS*GROUPS;
  lookup_t: 0..LOOKUPS-1;
  group_t: 0..GROUPS-1;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  epoch_count_t: 0..FIFO_DEPTH+1;
  choice_t: 0..CHOICES-1;
  fill_t: 0..ENTRIES;

  row_t: array [way_t] of line_or_none;

  -- a lookup group in T0, T1 or T2
  group_r: record
    valid: boolean;
    line: array [lookup_t] of line_or_none;
    index: group_t;
    last: boolean;
    parity: boolean;
    row: array [lookup_t] of row_t;
    hit: array [lookup_t] of way_or_none;
  end;

  miss_r: record
    busy: boolean;
    line: line_t;
    way: way_t;
    requested: boolean;
  end;

  fifo_entry_r: record
    line: array [slot_t] of line_or_none;
    way: array [slot_t] of way_t;
    last: boolean;
    wait: array [entry_t] of boolean;
    epoch: epoch_t;
    parity: boolean;
  end;

  source_r: record
    active: boolean;
    line: array [slot_t] of line_or_none;
    groups: 1..GROUPS;
    next: group_t;
    parity: boolean;
  end;

  outcome_t: enum { LEAVE, NO_WAY, TABLE_FULL, FIFO_FULL };

  plan_r: record
    outcome: outcome_t;
    way: array [lookup_t] of way_t;
    allocate: array [lookup_t] of boolean;
    entry: array [lookup_t] of entry_t;
    take: array [lookup_t] of boolean;
  end;

var
  -- tag SRAM rows, valid flops and the data ghost
  row: array [set_t] of row_t;
  valid: array [set_t] of array [way_t] of boolean;
  filled: array [set_t] of array [way_t] of boolean;

  -- in-use epochs
  in_use: array [epoch_t] of array [set_t] of array [way_t] of boolean;
  count: array [epoch_t] of epoch_count_t;

  -- A3 output, replay slot and tag stages
  source: source_r;
  arrival_parity: boolean;
  replay: group_r;
  t0: group_r;
  t1: group_r;
  t2: group_r;

  -- quad gathered in T2
  gathered: fifo_entry_r;
  counted: boolean;

  -- miss table, requests and the L2
  miss: array [entry_t] of miss_r;
  request_queue: array [entry_t] of entry_t;
  request_count: entry_count_t;
  l2_busy: array [entry_t] of boolean;

  -- latency FIFO and east buffer
  fifo: array [fifo_index_t] of fifo_entry_r;
  fifo_count: fifo_count_t;
  next_parity: boolean;
  east_mask: array [slot_t] of boolean;

-- line table

-- Lines 0 to 2 are linear and share set 0. Line 3, where the model has it,
-- is line 0's address in the Morton layout. The set hash never puts one
-- address in one set twice, so it lies in set 1.
function LineSet(l: line_t): set_t;
begin
  if l = 3 then return SETS - 1; endif;
  return 0;
end;

function LineLayout(l: line_t): 0..3;
begin
  if l = 3 then return 2; endif;
  return 0;
end;

-- helpers

function Free(s: set_t; w: way_t): boolean;
begin
  return !in_use[0][s][w] & !in_use[1][s][w];
end;

function Digit(choice: choice_t; k: lookup_t): way_t;
begin
  if k = 0 then return choice % WAYS; endif;
  return (choice / WAYS) % WAYS;
end;

function Gathered(): boolean;
begin
  return exists q: slot_t do gathered.line[q] != LINES endexists;
end;

function WaitIdle(entry: fifo_entry_r): boolean;
begin
  return forall e: entry_t do !entry.wait[e] | !miss[e].busy endforall;
end;

function AnyBits(epoch: epoch_t): boolean;
begin
  return exists s: set_t do exists w: way_t do in_use[epoch][s][w] endexists endexists;
end;

function EntriesIn(epoch: epoch_t): epoch_count_t;
var n: epoch_count_t;
begin
  n := 0;
  if counted then
    if gathered.epoch = epoch then n := n + 1; endif;
  endif;
  for i: fifo_index_t do
    if i < fifo_count then
      if fifo[i].epoch = epoch then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function Idle(): boolean;
begin
  return !source.active & !replay.valid & !t0.valid & !t1.valid & !t2.valid
         & fifo_count = 0 & forall e: entry_t do !miss[e].busy endforall;
end;

-- T2 decision

function Plan(choice: choice_t): plan_r;
var
  plan: plan_r;
  claimed: array [set_t] of array [way_t] of boolean;
  taken: array [entry_t] of boolean;
  l: line_or_none;
  s: set_t;
  pick: way_t;
  found: entry_t;
begin
  undefine plan;
  plan.outcome := LEAVE;
  for s2: set_t do
    for w: way_t do claimed[s2][w] := false; endfor;
  endfor;
  for e: entry_t do taken[e] := false; endfor;

  -- hits from T1
  for k: lookup_t do
    plan.allocate[k] := false;
    plan.take[k] := false;
    l := t2.line[k];
    if l != LINES & t2.hit[k] != WAYS then
      plan.way[k] := t2.hit[k];
      claimed[LineSet(l)][t2.hit[k]] := true;
    endif;
  endfor;

  -- place misses in slot order
  for k: lookup_t do
    l := t2.line[k];
    if l != LINES & t2.hit[k] = WAYS then
      s := LineSet(l);
      undefine found;
      for e: entry_t do
        if miss[e].busy & miss[e].line = l then found := e; endif;
      endfor;
      if !isundefined(found) then
        -- A miss that shares an entry reads the entry's way and allocates none.
        plan.entry[k] := found;
        plan.way[k] := miss[found].way;
        claimed[s][miss[found].way] := true;
      else
        undefine pick;
        for w: way_t do
          if isundefined(pick) & !valid[s][w] & Free(s, w) & !claimed[s][w] then
            pick := w;
          endif;
        endfor;
        if isundefined(pick) then
          if Free(s, Digit(choice, k)) & !claimed[s][Digit(choice, k)] then
            pick := Digit(choice, k);
          else
            for w: way_t do
              if isundefined(pick) & Free(s, w) & !claimed[s][w] then pick := w; endif;
            endfor;
          endif;
        endif;
        if isundefined(pick) then
          plan.outcome := NO_WAY;
        else
          plan.way[k] := pick;
          plan.allocate[k] := true;
          claimed[s][pick] := true;
          for e: entry_t do
            if isundefined(found) & !miss[e].busy & !taken[e] then found := e; endif;
          endfor;
          if isundefined(found) then
            if plan.outcome = LEAVE then plan.outcome := TABLE_FULL; endif;
          else
            plan.entry[k] := found;
            plan.take[k] := true;
            taken[found] := true;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- hits on lines in flight
  for k: lookup_t do
    l := t2.line[k];
    if l != LINES & t2.hit[k] != WAYS then
      for e: entry_t do
        if miss[e].busy & miss[e].line = l then plan.entry[k] := e; endif;
      endfor;
    endif;
  endfor;

  -- the last group needs a FIFO place
  if plan.outcome = LEAVE & t2.last & fifo_count = FIFO_DEPTH then
    plan.outcome := FIFO_FULL;
  endif;
  return plan;
end;

-- state changes

procedure CountEntry();
begin
  assert count[CURRENT] < FIFO_DEPTH + 1 "epoch count overflow";
  count[CURRENT] := count[CURRENT] + 1;
  gathered.epoch := CURRENT;
  counted := true;
end;

procedure ClearGathered();
begin
  for q: slot_t do gathered.line[q] := LINES; endfor;
  undefine gathered.way;
  undefine gathered.last;
  undefine gathered.parity;
  for e: entry_t do gathered.wait[e] := false; endfor;
  undefine gathered.epoch;
  counted := false;
end;

procedure WriteFifo(last: boolean);
begin
  assert fifo_count < FIFO_DEPTH "FIFO overflow";
  if COUNT_AT_LAST then CountEntry(); endif;
  fifo[fifo_count] := gathered;
  fifo[fifo_count].last := last;
  fifo_count := fifo_count + 1;
end;

procedure ClearGroup(var g: group_r);
begin
  undefine g;
  g.valid := false;
end;

-- compare in T1
procedure Compare(var g: group_r; flops: array [set_t] of array [way_t] of boolean);
var l: line_or_none;
begin
  for k: lookup_t do
    l := g.line[k];
    g.hit[k] := WAYS;
    if l != LINES then
      for w: way_t do
        if flops[LineSet(l)][w] & g.row[k][w] = l then g.hit[k] := w; endif;
      endfor;
    endif;
  endfor;
end;

-- read in T0
procedure ReadRow(var g: group_r; rows: array [set_t] of row_t);
var l: line_or_none;
begin
  for k: lookup_t do
    l := g.line[k];
    if l != LINES then
      g.row[k] := rows[LineSet(l)];
    else
      undefine g.row[k];
    endif;
  endfor;
end;

-- start

startstate "power up"
begin
  for s: set_t do
    for w: way_t do
      row[s][w] := LINES;
      valid[s][w] := false;
      filled[s][w] := false;
      for p: epoch_t do in_use[p][s][w] := false; endfor;
    endfor;
  endfor;
  for p: epoch_t do count[p] := 0; endfor;
  undefine source;
  source.active := false;
  arrival_parity := false;
  ClearGroup(replay);
  ClearGroup(t0);
  ClearGroup(t1);
  ClearGroup(t2);
  undefine gathered;
  ClearGathered();
  for e: entry_t do
    miss[e].busy := false;
    undefine miss[e].line;
    undefine miss[e].way;
    miss[e].requested := false;
    l2_busy[e] := false;
  endfor;
  undefine request_queue;
  request_count := 0;
  undefine fifo;
  fifo_count := 0;
  next_parity := false;
  for q: slot_t do east_mask[q] := false; endfor;
end;

-- quad reaches A3

-- Lines after the first none are ignored, so each quad is named once.
ruleset l0: line_t; l1: line_or_none; l2: line_or_none do
rule "quad reaches A3"
  !source.active
  & (l1 = LINES | (QUAD_LINES > 1 & l1 != l0 & LineLayout(l1) = LineLayout(l0)))
  & (l2 = LINES | (QUAD_LINES > 2 & l1 != LINES & l2 != l0 & l2 != l1
                   & LineLayout(l2) = LineLayout(l0)))
==>
var size: 1..3;
begin
  undefine source;
  source.active := true;
  for q: slot_t do source.line[q] := LINES; endfor;
  source.line[0] := l0;
  size := 1;
  if l1 != LINES then source.line[1 % QUAD_LINES] := l1; size := 2; endif;
  if l2 != LINES then source.line[2 % QUAD_LINES] := l2; size := 3; endif;
  source.groups := (size + LOOKUPS - 1) / LOOKUPS;
  source.next := 0;
  source.parity := arrival_parity;
  arrival_parity := !arrival_parity;
end;
endruleset;

-- one clock

-- choice names the victims where PLRU could pick any free way, fill the
-- entry whose line the L2 returns this clock (0 for none). Both beats of a
-- line are written in one clock here, since their order is a matter for
-- the fill port alone.
ruleset choice: choice_t; fill: fill_t do
rule "clock"
  fill = 0 | l2_busy[fill - 1]
==>
var
  plan: plan_r;
  leaving: boolean;
  part: boolean;
  replaying: boolean;
  reading: boolean;
  swapping: boolean;
  head: fifo_entry_r;
  new_row: array [set_t] of row_t;
  changed: array [set_t] of boolean;
  fill_entry: entry_t;
  l: line_or_none;
  s: set_t;
  w: way_t;
  e: entry_t;
  slot: slot_range_t;
  top: 0..QUAD_LINES;
  next_t0: group_r;
  old_row: array [set_t] of row_t;
  old_valid: array [set_t] of array [way_t] of boolean;
begin
  -- decide from the state before the edge
  old_row := row;
  old_valid := valid;
  leaving := false;
  part := false;
  if t2.valid then
    plan := Plan(choice);
    leaving := plan.outcome = LEAVE;
    part := plan.outcome = NO_WAY & !NO_PARTS & Gathered() & fifo_count < FIFO_DEPTH;
  endif;
  reading := fifo_count > 0;
  if reading then
    reading := WaitIdle(fifo[0]);
  endif;
  swapping := count[OLDER] = 0 & (AnyBits(OLDER) | AnyBits(CURRENT) | count[CURRENT] > 0);

  -- D0 reads the head entry
  if reading then
    head := fifo[0];
    top := 0;
    for q: slot_t do
      l := head.line[q];
      if l != LINES then
        s := LineSet(l);
        w := head.way[q];
        assert valid[s][w] & row[s][w] = l "quad reads a way that lost its line";
        assert filled[s][w] "quad reads a way not filled with its line";
        assert !east_mask[q] "texel returned twice";
        east_mask[q] := true;
        top := q + 1;
      endif;
    endfor;
    assert head.parity = next_parity "FIFO entries out of quad order";
    if head.last then
      for q: slot_t do
        assert q >= top | east_mask[q] "quad returned incomplete";
        east_mask[q] := false;
      endfor;
      next_parity := !next_parity;
    endif;
    assert count[head.epoch] > 0 "epoch count underflow";
    count[head.epoch] := count[head.epoch] - 1;
    for i: fifo_index_t do
      if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
    endfor;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
  endif;

  -- fill written to the data store
  if fill != 0 then
    fill_entry := fill - 1;
    l2_busy[fill_entry] := false;
    assert miss[fill_entry].busy "stray fill";
    s := LineSet(miss[fill_entry].line);
    w := miss[fill_entry].way;
    filled[s][w] := row[s][w] = miss[fill_entry].line;
    miss[fill_entry].busy := false;
    undefine miss[fill_entry].line;
    undefine miss[fill_entry].way;
    miss[fill_entry].requested := false;
  endif;

  -- request leaves for the L2
  if request_count > 0 then
    e := request_queue[0];
    assert miss[e].busy "request for an idle entry";
    assert !miss[e].requested & !l2_busy[e] "entry requested twice";
    miss[e].requested := true;
    l2_busy[e] := true;
    for i: entry_t do
      if i + 1 < request_count then request_queue[i] := request_queue[i + 1]; endif;
    endfor;
    undefine request_queue[request_count - 1];
    request_count := request_count - 1;
  endif;

  -- T2 writes a part of its quad and keeps waiting
  if part then
    WriteFifo(false);
    ClearGathered();
  endif;

  -- T2 group leaves
  replaying := false;
  if leaving then
    if !counted & !COUNT_AT_LAST then CountEntry(); endif;
    gathered.parity := t2.parity;
    for s2: set_t do
      changed[s2] := false;
      undefine new_row[s2];
    endfor;
    for k: lookup_t do
      l := t2.line[k];
      if l != LINES then
        s := LineSet(l);
        w := plan.way[k];
        slot := t2.index * LOOKUPS + k;

        -- allocate way, from the row this group read
        if plan.allocate[k] then
          if !changed[s] then new_row[s] := t2.row[k]; endif;
          changed[s] := true;
          new_row[s][w] := l;
          valid[s][w] := true;
          filled[s][w] := false;
        endif;

        -- take entry and queue its request
        if plan.take[k] then
          e := plan.entry[k];
          miss[e].busy := true;
          miss[e].line := l;
          miss[e].way := w;
          miss[e].requested := false;
          request_queue[request_count] := e;
          request_count := request_count + 1;
        endif;

        -- mark in use
        if !(MARK_HITS_ONLY & plan.allocate[k]) then
          in_use[CURRENT][s][w] := true;
        endif;

        -- gather locator
        gathered.line[slot] := l;
        gathered.way[slot] := w;
        if !isundefined(plan.entry[k]) then
          gathered.wait[plan.entry[k]] := true;
        endif;
      endif;
    endfor;

    -- write rows
    for s2: set_t do
      if changed[s2] then
        row[s2] := new_row[s2];
        replaying := !NO_REPLAY;
      endif;
    endfor;

    -- last group writes the quad's entry
    if t2.last then
      WriteFifo(true);
      ClearGathered();
    endif;
  endif;

  -- advance the stages
  if replaying then
    -- T1 and T0 look up again after the row write, in order.
    assert !replay.valid "replay slot busy";
    replay := t0;
    t0 := t1;
    undefine t0.row;
    undefine t0.hit;
    ClearGroup(t1);
    ClearGroup(t2);
  elsif !t2.valid | leaving then
    t2 := t1;
    if t2.valid then
      Compare(t2, old_valid);
      if COUNT_AT_T1 & !counted & t2.index = 0 then CountEntry(); endif;
    endif;
    t1 := t0;
    if t1.valid then ReadRow(t1, old_row); endif;
    if replay.valid then
      t0 := replay;
      ClearGroup(replay);
    elsif source.active then
      undefine next_t0;
      next_t0.valid := true;
      for k: lookup_t do
        slot := source.next * LOOKUPS + k;
        if slot < QUAD_LINES then
          next_t0.line[k] := source.line[slot];
        else
          next_t0.line[k] := LINES;
        endif;
      endfor;
      next_t0.index := source.next;
      next_t0.last := source.next = source.groups - 1;
      next_t0.parity := source.parity;
      t0 := next_t0;
      if next_t0.last then
        undefine source;
        source.active := false;
      else
        source.next := source.next + 1;
      endif;
    else
      ClearGroup(t0);
    endif;
  endif;

  -- epochs swap, by age
  if swapping then
    in_use[OLDER] := in_use[CURRENT];
    count[OLDER] := count[CURRENT];
    for s2: set_t do
      for w2: way_t do in_use[CURRENT][s2][w2] := false; endfor;
    endfor;
    count[CURRENT] := 0;
    for i: fifo_index_t do
      if i < fifo_count then fifo[i].epoch := OLDER; endif;
    endfor;
    if counted then gathered.epoch := OLDER; endif;
  endif;
end;
endruleset;

-- properties

invariant "busy entry keeps its way"
  forall e: entry_t do
    miss[e].busy
    -> (valid[LineSet(miss[e].line)][miss[e].way]
        & row[LineSet(miss[e].line)][miss[e].way] = miss[e].line)
  endforall;

invariant "one way per line"
  forall s: set_t do forall w: way_t do forall v: way_t do
    (w != v & valid[s][w] & valid[s][v]) -> row[s][w] != row[s][v]
  endforall endforall endforall;

invariant "one entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & miss[e].busy & miss[f].busy) -> miss[e].line != miss[f].line
  endforall endforall;

invariant "epoch counts match entries"
  forall p: epoch_t do count[p] = EntriesIn(p) endforall;

liveness "work drains"
  Idle();
