-- Kloof-TL1 tag, miss and fill messages

const
  -- sizes
  LOOKUPS: 1;
  GROUPS: 2;
  QUAD_LINES: 2;
  SETS: 2;
  WAYS: 1;
  LINES: 3;
  ADDRESSES: 2;
  ENTRIES: 2;
  FIFO_DEPTH: 2;
  FILL_SLOTS: 4;
  RESETS: 1;

  -- Victim choices per group, WAYS to the power LOOKUPS.
  CHOICES: 1;

  -- epochs by age
  CURRENT: 0;
  OLDER: 1;

  -- seeded faults, all false in the checked model
  COUNT_AT_T1: false;
  MARK_HITS_ONLY: false;
  NO_PARTS: false;
  COUNT_AT_LAST: false;
  L2_KEEPS_STATE: false;
  CREDITS_AFTER_RESET: false;

type
  line_t: 0..LINES-1;
  line_or_none: 0..LINES;
  address_or_none: 0..ADDRESSES;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  beat_t: 0..1;
  epoch_t: 0..1;
  slot_t: 0..QUAD_LINES-1;
  lookup_t: 0..LOOKUPS-1;
  group_t: 0..GROUPS-1;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  epoch_count_t: 0..FIFO_DEPTH+1;
  credit_t: 0..FILL_SLOTS;
  choice_t: 0..CHOICES-1;

  way_r: record
    valid: boolean;
    tag: line_or_none;
    filled: array [beat_t] of boolean;
  end;

  miss_r: record
    busy: boolean;
    line: line_t;
    way: way_t;
    got: array [beat_t] of boolean;
    requested: boolean;
  end;

  -- latency FIFO entry, or the part of a quad still being gathered
  fifo_entry_r: record
    line: array [slot_t] of line_or_none;
    way: array [slot_t] of way_t;
    last: boolean;
    wait: array [entry_t] of boolean;
    epoch: epoch_t;
    parity: boolean;
  end;

  quad_r: record
    active: boolean;
    line: array [slot_t] of line_or_none;
    groups: 1..GROUPS;
    group: group_t;
    counted: boolean;
    gathered: fifo_entry_r;
  end;

  outcome_t: enum { LEAVE, NO_WAY, TABLE_FULL, FIFO_FULL };

  plan_r: record
    outcome: outcome_t;
    way: array [lookup_t] of way_t;
    allocate: array [lookup_t] of boolean;
    entry: array [lookup_t] of entry_t;
    take: array [lookup_t] of boolean;
  end;

  l2_open_r: record
    busy: boolean;
    address: address_or_none;
    sent: array [beat_t] of boolean;
  end;

var
  -- tags, valid and the data ghost
  tags: array [set_t] of array [way_t] of way_r;

  -- in-use epochs
  in_use: array [epoch_t] of array [set_t] of array [way_t] of boolean;
  count: array [epoch_t] of epoch_count_t;

  -- miss table and L2 request queue
  miss: array [entry_t] of miss_r;
  request_queue: array [entry_t] of entry_t;
  request_count: entry_count_t;

  -- quad in the tag unit
  quad: quad_r;
  arrival_parity: boolean;

  -- latency FIFO and east buffer
  fifo: array [fifo_index_t] of fifo_entry_r;
  fifo_count: fifo_count_t;
  next_parity: boolean;
  east_mask: array [slot_t] of boolean;

  -- fill port
  credit_wire: credit_t;
  fill_error: boolean;

  -- L2 side of the port
  l2_running: boolean;
  l2_credits: credit_t;
  l2_open: array [entry_t] of l2_open_r;

  -- invalidate and reset
  invalidate_pending: boolean;
  pin_low: boolean;
  core_in_reset: boolean;
  resets_left: 0..RESETS;

-- line table

-- Lines 0 and 1 are linear and share set 0. Line 2 is line 0's address in
-- the Morton layout. The set hash never puts one address in one set twice,
-- so it lies in set 1.
function LineSet(l: line_t): set_t;
begin
  if l = 2 then return 1; endif;
  return 0;
end;

function LineAddress(l: line_t): address_or_none;
begin
  if l = 2 then return 0; endif;
  return l;
end;

function LineLayout(l: line_t): 0..3;
begin
  if l = 2 then return 2; endif;
  return 0;
end;

-- helpers

function Running(): boolean;
begin
  return !core_in_reset;
end;

function L2Running(): boolean;
begin
  return l2_running;
end;

function Free(s: set_t; w: way_t): boolean;
begin
  return !in_use[0][s][w] & !in_use[1][s][w];
end;

function Digit(choice: choice_t; k: lookup_t): way_t;
begin
  if k = 0 then return choice % WAYS; endif;
  return (choice / WAYS) % WAYS;
end;

function SlotOf(k: lookup_t): 0..QUAD_LINES*GROUPS;
begin
  return quad.group * LOOKUPS + k;
end;

function SlotLine(k: lookup_t): line_or_none;
var slot: 0..QUAD_LINES*GROUPS;
begin
  slot := SlotOf(k);
  if slot >= QUAD_LINES then return LINES; endif;
  return quad.line[slot];
end;

function Gathered(): boolean;
begin
  return exists q: slot_t do quad.gathered.line[q] != LINES endexists;
end;

function WaitIdle(entry: fifo_entry_r): boolean;
begin
  return forall e: entry_t do !entry.wait[e] | !miss[e].busy endforall;
end;

function EntriesIn(epoch: epoch_t): epoch_count_t;
var n: epoch_count_t;
begin
  n := 0;
  if quad.active then
    if quad.counted then
      if quad.gathered.epoch = epoch then n := n + 1; endif;
    endif;
  endif;
  for i: fifo_index_t do
    if i < fifo_count then
      if fifo[i].epoch = epoch then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function AnyBits(epoch: epoch_t): boolean;
begin
  return exists s: set_t do exists w: way_t do in_use[epoch][s][w] endexists endexists;
end;

-- T2 decision for the quad's current group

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

  -- find hits
  for k: lookup_t do
    plan.allocate[k] := false;
    plan.take[k] := false;
    l := SlotLine(k);
    if l != LINES then
      s := LineSet(l);
      for w: way_t do
        if tags[s][w].valid & tags[s][w].tag = l then
          plan.way[k] := w;
          claimed[s][w] := true;
        endif;
      endfor;
    endif;
  endfor;

  -- place misses in slot order
  for k: lookup_t do
    l := SlotLine(k);
    if l != LINES & isundefined(plan.way[k]) then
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
          if isundefined(pick) & !tags[s][w].valid & Free(s, w) & !claimed[s][w] then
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
    l := SlotLine(k);
    if l != LINES & !isundefined(plan.way[k]) & !plan.allocate[k] & isundefined(plan.entry[k]) then
      for e: entry_t do
        if miss[e].busy & miss[e].line = l then plan.entry[k] := e; endif;
      endfor;
    endif;
  endfor;

  -- the last group needs a FIFO place
  if plan.outcome = LEAVE & quad.group = quad.groups - 1 & fifo_count = FIFO_DEPTH then
    plan.outcome := FIFO_FULL;
  endif;
  return plan;
end;

function Outcome(choice: choice_t): outcome_t;
var plan: plan_r;
begin
  plan := Plan(choice);
  return plan.outcome;
end;

-- state changes

procedure CountEntry();
begin
  assert count[CURRENT] < FIFO_DEPTH + 1 "epoch count overflow";
  count[CURRENT] := count[CURRENT] + 1;
  quad.gathered.epoch := CURRENT;
  quad.counted := true;
end;

procedure ClearGathered();
begin
  for q: slot_t do quad.gathered.line[q] := LINES; endfor;
  undefine quad.gathered.way;
  undefine quad.gathered.last;
  for e: entry_t do quad.gathered.wait[e] := false; endfor;
  undefine quad.gathered.epoch;
  quad.counted := false;
end;

procedure WriteFifo(last: boolean);
begin
  assert fifo_count < FIFO_DEPTH "FIFO overflow";
  if COUNT_AT_LAST then CountEntry(); endif;
  fifo[fifo_count] := quad.gathered;
  fifo[fifo_count].last := last;
  fifo_count := fifo_count + 1;
end;

procedure ResetCore();
begin
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      tags[s][w].tag := LINES;
      for b: beat_t do tags[s][w].filled[b] := false; endfor;
    endfor;
  endfor;
  for p: epoch_t do
    for s: set_t do
      for w: way_t do in_use[p][s][w] := false; endfor;
    endfor;
    count[p] := 0;
  endfor;
  for e: entry_t do
    miss[e].busy := false;
    undefine miss[e].line;
    undefine miss[e].way;
    undefine miss[e].got;
    miss[e].requested := false;
  endfor;
  undefine request_queue;
  request_count := 0;
  undefine quad;
  quad.active := false;
  arrival_parity := false;
  undefine fifo;
  fifo_count := 0;
  next_parity := false;
  for q: slot_t do east_mask[q] := false; endfor;
  fill_error := false;
end;

procedure ResetL2();
begin
  l2_credits := FILL_SLOTS;
  if CREDITS_AFTER_RESET then l2_credits := 0; endif;
  for e: entry_t do
    l2_open[e].busy := false;
    l2_open[e].address := ADDRESSES;
    undefine l2_open[e].sent;
  endfor;
end;

-- start

ruleset resets: 0..RESETS do
startstate "power up"
begin
  undefine tags;
  ResetCore();
  credit_wire := 0;
  l2_running := true;
  ResetL2();
  l2_credits := FILL_SLOTS;
  invalidate_pending := false;
  pin_low := false;
  core_in_reset := false;
  resets_left := resets;
end;
endruleset;

-- quad arrives at the tags

-- Lines in slots past the first none are ignored, so each quad is named once.
ruleset l0: line_t; l1: line_or_none do
rule "quad arrives"
  Running() & !quad.active & !invalidate_pending
  & (l1 = LINES | (QUAD_LINES > 1 & l1 != l0 & LineLayout(l1) = LineLayout(l0)))
==>
begin
  undefine quad;
  quad.active := true;
  for q: slot_t do quad.line[q] := LINES; endfor;
  quad.line[0] := l0;
  if QUAD_LINES > 1 then quad.line[1 % QUAD_LINES] := l1; endif;
  if l1 = LINES | LOOKUPS > 1 then quad.groups := 1; else quad.groups := 2; endif;
  quad.group := 0;
  ClearGathered();
  quad.gathered.parity := arrival_parity;
  arrival_parity := !arrival_parity;
  if COUNT_AT_T1 then CountEntry(); endif;
end;
endruleset;

-- group leaves T2

ruleset choice: choice_t do
rule "group leaves T2"
  Running() & quad.active & Outcome(choice) = LEAVE
==>
var
  plan: plan_r;
  l: line_or_none;
  s: set_t;
  w: way_t;
  e: entry_t;
  slot: 0..QUAD_LINES*GROUPS;
begin
  plan := Plan(choice);
  if !quad.counted & !COUNT_AT_LAST then CountEntry(); endif;

  for k: lookup_t do
    l := SlotLine(k);
    if l != LINES then
      s := LineSet(l);
      w := plan.way[k];
      slot := SlotOf(k);

      -- allocate way
      if plan.allocate[k] then
        tags[s][w].valid := true;
        tags[s][w].tag := l;
        for b: beat_t do tags[s][w].filled[b] := false; endfor;
      endif;

      -- take entry and queue its request
      if plan.take[k] then
        e := plan.entry[k];
        miss[e].busy := true;
        miss[e].line := l;
        miss[e].way := w;
        for b: beat_t do miss[e].got[b] := false; endfor;
        miss[e].requested := false;
        request_queue[request_count] := e;
        request_count := request_count + 1;
      endif;

      -- mark in use
      if !(MARK_HITS_ONLY & plan.allocate[k]) then
        in_use[CURRENT][s][w] := true;
      endif;

      -- gather locator
      quad.gathered.line[slot] := l;
      quad.gathered.way[slot] := w;
      if !isundefined(plan.entry[k]) then
        quad.gathered.wait[plan.entry[k]] := true;
      endif;
    endif;
  endfor;

  if quad.group = quad.groups - 1 then
    WriteFifo(true);
    undefine quad;
    quad.active := false;
  else
    quad.group := quad.group + 1;
  endif;
end;
endruleset;

-- The part gathered so far goes to the FIFO so that a group waiting for a
-- free way never holds its quad's epoch open.
rule "part leaves T2"
  Running() & quad.active & !NO_PARTS & Outcome(0) = NO_WAY & Gathered()
  & fifo_count < FIFO_DEPTH
==>
begin
  WriteFifo(false);
  ClearGathered();
end;

-- head of the FIFO is read at D0

rule "head read at D0"
  Running() & fifo_count > 0 & WaitIdle(fifo[0])
==>
var
  head: fifo_entry_r;
  l: line_or_none;
  s: set_t;
  w: way_t;
  top: 0..QUAD_LINES;
begin
  head := fifo[0];

  -- check data
  top := 0;
  for q: slot_t do
    l := head.line[q];
    if l != LINES then
      s := LineSet(l);
      w := head.way[q];
      assert tags[s][w].valid & tags[s][w].tag = l "quad reads a way that lost its line";
      for b: beat_t do
        assert tags[s][w].filled[b] "quad reads a way not filled with its line";
      endfor;
      assert !east_mask[q] "texel returned twice";
      east_mask[q] := true;
      top := q + 1;
    endif;
  endfor;

  -- check order
  assert head.parity = next_parity "FIFO entries out of quad order";
  if head.last then
    for q: slot_t do
      assert q >= top | east_mask[q] "quad returned incomplete";
      east_mask[q] := false;
    endfor;
    next_parity := !next_parity;
  endif;

  -- release epoch
  assert count[head.epoch] > 0 "epoch count underflow";
  count[head.epoch] := count[head.epoch] - 1;

  -- pop
  for i: fifo_index_t do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

-- epochs swap

-- Epochs are kept by age, so a swap moves the current epoch into the older
-- place. A swap that changes no bit and no count only renames the epochs
-- and is left out.
rule "epochs swap"
  Running() & count[OLDER] = 0
  & (AnyBits(OLDER) | AnyBits(CURRENT) | count[CURRENT] > 0)
==>
begin
  in_use[OLDER] := in_use[CURRENT];
  count[OLDER] := count[CURRENT];
  for s: set_t do
    for w: way_t do in_use[CURRENT][s][w] := false; endfor;
  endfor;
  count[CURRENT] := 0;
  for i: fifo_index_t do
    if i < fifo_count then fifo[i].epoch := OLDER; endif;
  endfor;
  if quad.active then
    if quad.counted then quad.gathered.epoch := OLDER; endif;
  endif;
end;

-- L2 requests

rule "request goes to L2"
  Running() & request_count > 0 & L2Running()
==>
var e: entry_t;
begin
  e := request_queue[0];
  assert miss[e].busy "request for an idle entry";
  assert !miss[e].requested "entry requested twice";
  if l2_open[e].busy then error "request for an identifier the L2 still serves"; endif;
  l2_open[e].busy := true;
  l2_open[e].address := LineAddress(miss[e].line);
  for b: beat_t do l2_open[e].sent[b] := false; endfor;
  miss[e].requested := true;

  for i: entry_t do
    if i + 1 < request_count then request_queue[i] := request_queue[i + 1]; endif;
  endfor;
  undefine request_queue[request_count - 1];
  request_count := request_count - 1;
end;

-- fill beats

ruleset e: entry_t; b: beat_t do

-- A beat is written to the data store on arrival, so its fill-buffer slot
-- frees at once and the credit pulse starts back. Beats that arrive while
-- the core is in reset are dropped with no credit.
rule "beat arrives"
  L2Running() & l2_open[e].busy & !l2_open[e].sent[b] & l2_credits > 0
==>
var
  s: set_t;
  w: way_t;
begin
  l2_credits := l2_credits - 1;
  l2_open[e].sent[b] := true;
  if Running() then
    if credit_wire = FILL_SLOTS then error "fill buffer overflow"; endif;
    credit_wire := credit_wire + 1;
    if miss[e].busy & !miss[e].got[b] then
      s := LineSet(miss[e].line);
      w := miss[e].way;
      tags[s][w].filled[b] := tags[s][w].tag = miss[e].line
                              & l2_open[e].address = LineAddress(miss[e].line);
      miss[e].got[b] := true;
      if miss[e].got[1 - b] then
        assert miss[e].requested "fill for an entry never requested";
        miss[e].busy := false;
        undefine miss[e].line;
        undefine miss[e].way;
        undefine miss[e].got;
        miss[e].requested := false;
      endif;
    else
      fill_error := true;
    endif;
  endif;
  if l2_open[e].sent[1 - b] then
    l2_open[e].busy := false;
    l2_open[e].address := ADDRESSES;
    undefine l2_open[e].sent;
  endif;
end;

endruleset;

rule "credit reaches L2"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if L2Running() then
    if l2_credits = FILL_SLOTS then error "L2 credits above the fill slots"; endif;
    l2_credits := l2_credits + 1;
  endif;
end;

-- invalidate

rule "invalidate command"
  !invalidate_pending
==>
begin
  invalidate_pending := true;
end;

rule "invalidate clears tags"
  Running() & invalidate_pending & !quad.active & fifo_count = 0
  & forall e: entry_t do !miss[e].busy endforall
==>
begin
  assert count[0] = 0 & count[1] = 0 "invalidate with an epoch counted";
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      tags[s][w].tag := LINES;
      for b: beat_t do tags[s][w].filled[b] := false; endfor;
      for p: epoch_t do in_use[p][s][w] := false; endfor;
    endfor;
  endfor;
  invalidate_pending := false;
end;

-- core reset with the L2 side

rule "reset pin falls"
  !pin_low & resets_left > 0
==>
begin
  pin_low := true;
  resets_left := resets_left - 1;
end;

rule "core enters reset"
  pin_low & !core_in_reset
==>
begin
  core_in_reset := true;
  ResetCore();
end;

rule "L2 side enters reset"
  pin_low & l2_running & !L2_KEEPS_STATE
==>
begin
  l2_running := false;
  ResetL2();
end;

-- The pin is held low until both sides are in reset and the credit pulses
-- in flight have landed.
rule "reset pin rises"
  pin_low & core_in_reset & (!l2_running | L2_KEEPS_STATE)
  & credit_wire = 0
==>
begin
  pin_low := false;
end;

rule "core leaves reset"
  !pin_low & core_in_reset
==>
begin
  core_in_reset := false;
  if CREDITS_AFTER_RESET then credit_wire := FILL_SLOTS; endif;
end;

rule "L2 side leaves reset"
  !pin_low & !l2_running
==>
begin
  l2_running := true;
end;

-- properties

invariant "credits balance"
  (!pin_low & Running() & L2Running())
  -> l2_credits + credit_wire = FILL_SLOTS;

invariant "no stray fill beat"
  !fill_error;

invariant "busy entry keeps its way"
  forall e: entry_t do
    miss[e].busy
    -> (tags[LineSet(miss[e].line)][miss[e].way].valid
        & tags[LineSet(miss[e].line)][miss[e].way].tag = miss[e].line)
  endforall;

invariant "one way per line"
  forall s: set_t do forall w: way_t do forall v: way_t do
    (w != v & tags[s][w].valid & tags[s][v].valid) -> tags[s][w].tag != tags[s][v].tag
  endforall endforall endforall;

invariant "one entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & miss[e].busy & miss[f].busy) -> miss[e].line != miss[f].line
  endforall endforall;

invariant "epoch counts match entries"
  forall p: epoch_t do count[p] = EntriesIn(p) endforall;

liveness "work drains"
  !quad.active & fifo_count = 0 & !invalidate_pending
  & forall e: entry_t do !miss[e].busy endforall;
