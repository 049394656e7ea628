-- Resolve pipeline of the scheduling loop

const
  PORTS: 2;
  OUTPUTS: 2;
  SLOTS: 2;
  LANES: 1;
  LINES: 2;
  QUEUE: 2;
  PASSES: 1;
  CELLS: 3;
  RIVAL_CELLS: 2;
  RESET_OUTPUT: 1;
  STREAK_LIMIT: 3;

  -- protocol options, the values below are the decided ones
  DEFER_RULE: true;
  DEFER_ONLY_YOUNGER: true;
  DEFER_AGE_PER_PORT: true;
  LATCH_OPEN_AT_SELECT: true;
  FREE_ON_OWED_ONLY: false;
  SWEEP_OWED_IN_RESET: true;

type
  port_t: 0..PORTS-1;
  output_t: 0..OUTPUTS-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  entry_t: 0..QUEUE-1;
  count_t: 0..15;
  age_t: 0..PORTS*SLOTS-1;
  gen_t: 0..1;
  pass_t: 0..PASSES-1;

  copy_t: record
    port: port_t;
    slot: slot_t;
    output: output_t;
    cell: gen_t;
  end;

  cell_t: record
    alloc: boolean;
    queued: boolean;
    fanout: 0..3;
    owed: 0..3;
    count: count_t;
    age: age_t;
    cell: gen_t;
    due: 0..3;
  end;

  lane_entry_t: record
    valid: boolean;
    copy: copy_t;
  end;

  queue_t: record
    size: 0..QUEUE;
    entry: array[entry_t] of copy_t;
  end;

  selection_t: record
    valid: boolean;
    slot: slot_t;
    open: 0..3;
  end;

  deferral_t: record
    valid: boolean;
    slot: slot_t;
  end;

  stage_t: enum { Arrive, Select, Commit };

var
  buffer: array[port_t] of array[slot_t] of cell_t;
  lanes: array[lane_t] of lane_entry_t;
  queue: array[output_t] of queue_t;
  granted: array[output_t] of boolean;
  in_reset: array[output_t] of boolean;
  stays_in_reset: array[output_t] of boolean;
  selection: array[port_t] of selection_t;
  return_older: array[port_t] of array[slot_t] of 0..3;
  return_newer: array[port_t] of array[slot_t] of 0..3;
  deferred_previous: array[port_t] of array[output_t] of deferral_t;
  rule_streak: array[port_t] of array[output_t] of 0..STREAK_LIMIT;
  stage: stage_t;
  pass: pass_t;
  rotation: 0..1;
  arrivals: array[port_t] of 0..CELLS;

-- bit helpers
function bit(m: 0..3; j: output_t): boolean;
begin
  return ((m >> j) & 1) = 1;
end;

function popcount(m: 0..3): count_t;
var n: count_t;
begin
  n := 0;
  for j: output_t do
    if bit(m, j) then n := n + 1; end;
  end;
  return n;
end;

function output_open(j: output_t): boolean;
begin
  return !in_reset[j] & !granted[j] & queue[j].size < QUEUE;
end;

function open_mask(): 0..3;
var m: 0..3;
begin
  m := 0;
  for j: output_t do
    if output_open(j) then m := m | (1 << j); end;
  end;
  return m;
end;

function references(p: port_t; s: slot_t): count_t;
var n: count_t;
begin
  n := popcount(return_older[p][s] | return_newer[p][s]);
  for l: lane_t do
    if lanes[l].valid & lanes[l].copy.port = p & lanes[l].copy.slot = s then n := n + 1; end;
  end;
  for j: output_t do
    for e: entry_t do
      if e < queue[j].size & queue[j].entry[e].port = p & queue[j].entry[e].slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_lane(p: port_t; s: slot_t; j: output_t): boolean;
begin
  for l: lane_t do
    if lanes[l].valid & lanes[l].copy.port = p & lanes[l].copy.slot = s & lanes[l].copy.output = j then return true; end;
  end;
  return false;
end;

function older(p: port_t; a: slot_t; b: slot_t): boolean;
begin
  return buffer[p][a].age < buffer[p][b].age;
end;

function copy_before(a: copy_t; b: copy_t): boolean;
var ra: output_t; rb: output_t;
begin
  ra := (a.output + OUTPUTS - rotation) % OUTPUTS;
  rb := (b.output + OUTPUTS - rotation) % OUTPUTS;
  if ra != rb then return ra < rb; end;
  if buffer[a.port][a.slot].age != buffer[b.port][b.slot].age then
    return buffer[a.port][a.slot].age < buffer[b.port][b.slot].age;
  end;
  return a.port < b.port;
end;

-- free a slot when the rule allows it
procedure try_free(p: port_t; s: slot_t);
var may_free: boolean;
begin
  if !buffer[p][s].alloc then return; end;
  if FREE_ON_OWED_ONLY then
    may_free := buffer[p][s].queued & buffer[p][s].owed = 0;
  else
    may_free := buffer[p][s].queued & buffer[p][s].owed = 0 & buffer[p][s].count = 0;
  end;
  if !may_free then return; end;

  assert references(p, s) = 0 "slot freed while a copy references it";
  assert buffer[p][s].due = 0 "slot freed with copies undelivered";

  for q: port_t do
    for t: slot_t do
      if buffer[q][t].alloc & buffer[q][t].age > buffer[p][s].age then
        buffer[q][t].age := buffer[q][t].age - 1;
      end;
    end;
  end;
  buffer[p][s].alloc := false;
  buffer[p][s].queued := false;
  buffer[p][s].owed := 0;
  buffer[p][s].count := 0;
  undefine buffer[p][s].fanout;
  undefine buffer[p][s].age;
  undefine buffer[p][s].due;
end;

procedure release(p: port_t; s: slot_t);
begin
  assert buffer[p][s].alloc "release for a free slot";
  assert buffer[p][s].count > 0 "count underflow";
  buffer[p][s].count := buffer[p][s].count - 1;
  try_free(p, s);
end;

procedure discard(c: copy_t);
begin
  assert bit(buffer[c.port][c.slot].due, c.output) "discard of a copy already delivered";
  buffer[c.port][c.slot].due := buffer[c.port][c.slot].due & ~(1 << c.output);
  release(c.port, c.slot);
end;

procedure clear_lane(l: lane_t);
begin
  lanes[l].valid := false;
  undefine lanes[l].copy;
end;

procedure clear_selection(p: port_t);
begin
  selection[p].valid := false;
  undefine selection[p].slot;
  undefine selection[p].open;
end;

-- grant a trap winner
procedure grant(c: copy_t);
var n: 0..QUEUE;
begin
  assert buffer[c.port][c.slot].alloc & buffer[c.port][c.slot].cell = c.cell "granted copy belongs to another cell";
  assert bit(buffer[c.port][c.slot].due, c.output) "copy granted twice";
  for t: slot_t do
    assert !(t != c.slot & buffer[c.port][t].alloc & buffer[c.port][t].queued
             & older(c.port, t, c.slot) & bit(buffer[c.port][t].due, c.output))
      "copy granted ahead of an older cell of its port";
  end;

  buffer[c.port][c.slot].due := buffer[c.port][c.slot].due & ~(1 << c.output);
  n := queue[c.output].size;
  queue[c.output].entry[n] := c;
  queue[c.output].size := n + 1;
  granted[c.output] := true;
end;

procedure pop_queue(j: output_t);
begin
  for e: entry_t do
    if e + 1 < queue[j].size then
      queue[j].entry[e] := queue[j].entry[e + 1];
    end;
  end;
  queue[j].size := queue[j].size - 1;
  undefine queue[j].entry[queue[j].size];
end;

-- defer rule decision for one new copy
-- Copies of the oldest cell deferred in the previous pass, and of older cells,
-- pass. Deferring a cell for its own earlier deferral livelocks when its
-- return arrives before the next selection.
-- With DEFER_AGE_PER_PORT the age compared is that of the oldest copy of the
-- port deferred in the previous pass for any output, as the RTL keeps it (one
-- stamp a port); otherwise that of the output's own oldest deferral.
function rule_defers(c: copy_t): boolean;
var d: deferral_t;
var oldest: slot_t;
var found: boolean;
begin
  if !DEFER_RULE then return false; end;
  d := deferred_previous[c.port][c.output];
  if !d.valid then return false; end;
  if DEFER_ONLY_YOUNGER & DEFER_AGE_PER_PORT then
    found := false;
    oldest := d.slot;
    for j: output_t do
      if deferred_previous[c.port][j].valid & buffer[c.port][deferred_previous[c.port][j].slot].alloc then
        if !found | older(c.port, deferred_previous[c.port][j].slot, oldest) then
          oldest := deferred_previous[c.port][j].slot;
          found := true;
        end;
      end;
    end;
    if found then
      return older(c.port, oldest, c.slot);
    end;
    return true;
  end;
  if DEFER_ONLY_YOUNGER & buffer[c.port][d.slot].alloc then
    return older(c.port, d.slot, c.slot);
  end;
  return true;
end;

startstate
begin
  for p: port_t do
    for s: slot_t do
      buffer[p][s].alloc := false;
      buffer[p][s].queued := false;
      buffer[p][s].owed := 0;
      buffer[p][s].count := 0;
      buffer[p][s].cell := 0;
      undefine buffer[p][s].fanout;
      undefine buffer[p][s].age;
      undefine buffer[p][s].due;
      return_older[p][s] := 0;
      return_newer[p][s] := 0;
    end;
    clear_selection(p);
    arrivals[p] := 0;
    for j: output_t do
      deferred_previous[p][j].valid := false;
      undefine deferred_previous[p][j].slot;
      rule_streak[p][j] := 0;
    end;
  end;
  for l: lane_t do clear_lane(l); end;
  for j: output_t do
    queue[j].size := 0;
    undefine queue[j].entry;
    granted[j] := false;
    in_reset[j] := false;
    stays_in_reset[j] := false;
  end;
  stage := Arrive;
  pass := 0;
  rotation := 0;
end;

-- header words, transfers of earlier grants, transmit reset
function can_arrive(p: port_t): boolean;
begin
  return arrivals[p] < (p = 0 ? CELLS : RIVAL_CELLS)
         & !exists t: slot_t do buffer[p][t].alloc & !buffer[p][t].queued end
         & exists t: slot_t do !buffer[p][t].alloc end;
end;

procedure arrive(p: port_t; f: 0..3);
var s: slot_t; n: age_t;
begin
  arrivals[p] := arrivals[p] + 1;
  s := 0;
  while buffer[p][s].alloc do s := s + 1; end;
  n := 0;
  for q: port_t do
    for t: slot_t do
      if buffer[q][t].alloc then n := n + 1; end;
    end;
  end;
  buffer[p][s].alloc := true;
  buffer[p][s].queued := false;
  buffer[p][s].fanout := f;
  buffer[p][s].owed := 0;
  buffer[p][s].count := 0;
  buffer[p][s].age := n;
  buffer[p][s].cell := 1 - buffer[p][s].cell;
  buffer[p][s].due := 0;
end;

procedure transfer(j: output_t);
var c: copy_t;
begin
  c := queue[j].entry[0];
  pop_queue(j);
  assert buffer[c.port][c.slot].alloc & buffer[c.port][c.slot].cell = c.cell "payload read from another cell";
  release(c.port, c.slot);
end;

procedure enter_reset(stay: boolean);
var c: copy_t;
begin
  in_reset[RESET_OUTPUT] := true;
  stays_in_reset[RESET_OUTPUT] := stay;
  while queue[RESET_OUTPUT].size > 0 do
    c := queue[RESET_OUTPUT].entry[0];
    pop_queue(RESET_OUTPUT);
    release(c.port, c.slot);
  end;
end;

ruleset f0: 0..3; f1: 0..3; t0: boolean; t1: boolean; action: 0..3 do
  rule "slot starts"
    stage = Arrive
    & (f0 != 0 -> can_arrive(0))
    & (f1 != 0 -> can_arrive(1))
    & (t0 -> queue[0].size > 0 & !in_reset[0])
    & (t1 -> queue[1].size > 0 & !in_reset[1])
    & (action = 1 -> in_reset[RESET_OUTPUT] & !stays_in_reset[RESET_OUTPUT])
    & (action >= 2 -> !in_reset[RESET_OUTPUT])
  ==>
  begin
    if t0 then transfer(0); end;
    if t1 then transfer(1); end;
    if action = 1 then in_reset[RESET_OUTPUT] := false; end;
    if action >= 2 then enter_reset(action = 3); end;
    if f0 != 0 then arrive(0, f0); end;
    if f1 != 0 then arrive(1, f1); end;
    stage := Select;
  end;
end;

-- cycles 20k-6 to 20k-1: offer selection
rule "offer selection"
  stage = Select
  & forall p: port_t do forall s: slot_t do return_older[p][s] = 0 end end
==>
var open: 0..3; best: slot_t; found: boolean;
begin
  open := open_mask();
  for p: port_t do
    found := false;
    for s: slot_t do
      if buffer[p][s].alloc & buffer[p][s].queued & (buffer[p][s].owed & open) != 0 then
        if !found | older(p, s, best) then
          best := s;
          found := true;
        end;
      end;
    end;
    if found then
      selection[p].valid := true;
      selection[p].slot := best;
      selection[p].open := open;
    else
      clear_selection(p);
    end;
  end;
  stage := Commit;
end;

-- cycles 20k to 20k+19: commit, copy, defer, sort, trap, rank
rule "pass"
  stage = Commit
==>
var
  open: 0..3;
  bits: 0..3;
  take: 0..3;
  lines: 0..LINES;
  p: port_t;
  s: slot_t;
  c: copy_t;
  sorted: array[0..LINES+LANES-1] of copy_t;
  n: 0..LINES+LANES;
  k: 0..LINES+LANES;
  swap: copy_t;
  group_open: array[output_t] of boolean;
  seen: array[output_t] of boolean;
  losers: 0..LINES+LANES;
  next_lanes: array[lane_t] of lane_entry_t;
  deferred_now: array[port_t] of array[output_t] of deferral_t;
  rule_deferred: array[port_t] of array[output_t] of boolean;
  returns: array[port_t] of array[slot_t] of 0..3;
begin
  for q: port_t do
    for j: output_t do
      deferred_now[q][j].valid := false;
      undefine deferred_now[q][j].slot;
      rule_deferred[q][j] := false;
    end;
    for t: slot_t do returns[q][t] := 0; end;
  end;
  undefine sorted;
  n := 0;

  -- load lane copies
  for l: lane_t do
    if lanes[l].valid then
      sorted[n] := lanes[l].copy;
      n := n + 1;
    end;
    clear_lane(l);
  end;

  -- commit offers and run the copy network
  lines := LINES;
  for i: port_t do
    p := (i + rotation) % PORTS;
    if selection[p].valid then
      s := selection[p].slot;
      -- Use the mask seen at selection. A grant queue that drains before the
      -- commit would otherwise let a younger cell take an output an older one owes.
      if LATCH_OPEN_AT_SELECT then
        open := selection[p].open;
      else
        open := open_mask();
      end;
      bits := buffer[p][s].owed & open;
      take := 0;
      for j: output_t do
        if bit(bits, j) & lines > 0 then
          take := take | (1 << j);
          lines := lines - 1;
        end;
      end;
      if take != 0 then
        buffer[p][s].owed := buffer[p][s].owed & ~take;
        buffer[p][s].count := buffer[p][s].count + popcount(take);
        assert buffer[p][s].count <= popcount(buffer[p][s].fanout) "count overflow";
      end;
      for j: output_t do
        if bit(take, j) then
          c.port := p;
          c.slot := s;
          c.output := j;
          c.cell := buffer[p][s].cell;

          -- apply the defer rule
          if rule_defers(c) then
            returns[p][s] := returns[p][s] | (1 << j);
            rule_deferred[p][j] := true;
            if !deferred_now[p][j].valid | older(p, s, deferred_now[p][j].slot) then
              deferred_now[p][j].valid := true;
              deferred_now[p][j].slot := s;
            end;
          else
            sorted[n] := c;
            n := n + 1;
          end;
        end;
      end;
    end;
    clear_selection(p);
  end;

  -- sort by rotated output, then age, then port
  for a := 0 to LINES + LANES - 1 do
    for b := 0 to LINES + LANES - 2 do
      if b + 1 < n & copy_before(sorted[b + 1], sorted[b]) then
        swap := sorted[b];
        sorted[b] := sorted[b + 1];
        sorted[b + 1] := swap;
      end;
    end;
  end;

  -- trap and rank
  for j: output_t do
    group_open[j] := output_open(j);
    seen[j] := false;
  end;
  for l: lane_t do
    next_lanes[l].valid := false;
    undefine next_lanes[l].copy;
  end;
  losers := 0;
  for i := 0 to LINES + LANES - 1 do
    if i < n then
      c := sorted[i];
      if in_reset[c.output] then
        discard(c);
      elsif !seen[c.output] & group_open[c.output] then
        seen[c.output] := true;
        grant(c);
      else
        seen[c.output] := true;
        if losers < LANES then
          next_lanes[losers].valid := true;
          next_lanes[losers].copy := c;
        else
          returns[c.port][c.slot] := returns[c.port][c.slot] | (1 << c.output);
          if !deferred_now[c.port][c.output].valid | older(c.port, c.slot, deferred_now[c.port][c.output].slot) then
            deferred_now[c.port][c.output].valid := true;
            deferred_now[c.port][c.output].slot := c.slot;
          end;
        end;
        losers := losers + 1;
      end;
    end;
  end;
  lanes := next_lanes;

  -- hand returns to the return bus
  for q: port_t do
    for t: slot_t do
      assert return_older[q][t] = 0 "returns of two passes ago still pending";
      return_older[q][t] := return_newer[q][t];
      return_newer[q][t] := returns[q][t];
    end;
    for j: output_t do
      deferred_previous[q][j] := deferred_now[q][j];
      if rule_deferred[q][j] then
        assert rule_streak[q][j] + 1 < STREAK_LIMIT "defer rule holds an output of a port pass after pass";
        rule_streak[q][j] := rule_streak[q][j] + 1;
      else
        rule_streak[q][j] := 0;
      end;
    end;
  end;

  -- sweep owed bits of outputs in reset
  for q: port_t do
    for t: slot_t do
      for j: output_t do
        if SWEEP_OWED_IN_RESET & in_reset[j] & buffer[q][t].alloc & bit(buffer[q][t].owed, j) then
          buffer[q][t].owed := buffer[q][t].owed & ~(1 << j);
          buffer[q][t].due := buffer[q][t].due & ~(1 << j);
          try_free(q, t);
        end;
      end;
    end;
  end;

  -- advance the pass, and the slot after the last pass
  rotation := 1 - rotation;
  if pass = PASSES - 1 then
    pass := 0;
    for q: port_t do
      for t: slot_t do
        if buffer[q][t].alloc & !buffer[q][t].queued then
          buffer[q][t].queued := true;
          buffer[q][t].owed := buffer[q][t].fanout;
          buffer[q][t].due := buffer[q][t].fanout;
        end;
      end;
    end;
    for j: output_t do
      granted[j] := false;
    end;
    stage := Arrive;
  else
    pass := pass + 1;
    stage := Select;
  end;
end;

-- return bus delivers a deferral
ruleset p: port_t; s: slot_t; j: output_t do
  rule "deferral reaches its port"
    stage != Arrive & bit(return_older[p][s] | return_newer[p][s], j)
  ==>
  begin
    assert buffer[p][s].alloc & buffer[p][s].queued "deferral for a free slot";
    assert !bit(buffer[p][s].owed, j) "deferral for an output still owed";
    return_older[p][s] := return_older[p][s] & ~(1 << j);
    return_newer[p][s] := return_newer[p][s] & ~(1 << j);
    buffer[p][s].owed := buffer[p][s].owed | (1 << j);
    release(p, s);
  end;
end;

-- transfer start between selection and commit
ruleset j: output_t do
  rule "transfer starts within a pass"
    stage = Commit & !in_reset[j] & queue[j].size > 0
  ==>
  begin
    transfer(j);
  end;
end;

-- ownership
invariant "a free slot owes nothing and is referenced by no copy"
  forall p: port_t do forall s: slot_t do
    !buffer[p][s].alloc -> (buffer[p][s].owed = 0 & buffer[p][s].count = 0 & references(p, s) = 0)
  end end;

invariant "count equals the copies in flight"
  forall p: port_t do forall s: slot_t do
    buffer[p][s].alloc -> buffer[p][s].count = references(p, s)
  end end;

invariant "every undelivered copy is in exactly one place"
  forall p: port_t do forall s: slot_t do forall j: output_t do
    (buffer[p][s].alloc & buffer[p][s].queued) ->
      ((bit(buffer[p][s].due, j) ->
          ((bit(buffer[p][s].owed, j) ? 1 : 0)
           + (in_lane(p, s, j) ? 1 : 0)
           + (bit(return_older[p][s] | return_newer[p][s], j) ? 1 : 0)) = 1)
       & (!bit(buffer[p][s].due, j) ->
          (!bit(buffer[p][s].owed, j) & !in_lane(p, s, j)
           & !bit(return_older[p][s] | return_newer[p][s], j))))
  end end end;

-- progress
liveness "every buffer can drain"
  forall p: port_t do forall s: slot_t do !buffer[p][s].alloc end end;
