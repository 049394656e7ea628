-- Messages of the scheduling loop

const
  PORTS: 2;
  OUTPUTS: 2;
  SLOTS: 1;
  LANES: 1;
  LINES: 2;
  QUEUE: 2;
  CELLS: 3;
  RIVAL_CELLS: 2;

  -- protocol options, the values below are the decided ones
  FREE_ON_OWED_ONLY: false;
  FLUSH_TRANSFER_ON_RESET: true;

type
  port_t: 0..PORTS-1;
  output_t: 0..OUTPUTS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..QUEUE-1;
  count_t: 0..15;
  age_t: 0..PORTS*SLOTS-1;
  gen_t: 0..1;

  -- where a copy of a cell for one output is
  place_t: enum { Nowhere, Network, Lane, ReturnBus };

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
    place: array[output_t] of place_t;
    copy_cell: array[output_t] of gen_t;
    releases: 0..QUEUE+2;
  end;

  queue_t: record
    size: 0..QUEUE;
    entry: array[entry_t] of copy_t;
  end;

  transmit_t: record
    busy: boolean;
    copy: copy_t;
  end;

var
  buffer: array[port_t] of array[slot_t] of cell_t;
  queue: array[output_t] of queue_t;
  transmit: array[output_t] of transmit_t;
  in_reset: array[output_t] of boolean;
  stays_in_reset: array[output_t] of boolean;
  arrivals: array[port_t] of 0..CELLS;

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
  return !in_reset[j] & queue[j].size < QUEUE;
end;

function copies_in(where: place_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: port_t do for s: slot_t do for j: output_t do
    if buffer[p][s].alloc & buffer[p][s].place[j] = where then n := n + 1; end;
  end end end;
  return n;
end;

function references(p: port_t; s: slot_t): count_t;
var n: count_t;
begin
  n := buffer[p][s].releases;
  for j: output_t do
    if buffer[p][s].place[j] != Nowhere then n := n + 1; end;
    for e: entry_t do
      if e < queue[j].size & queue[j].entry[e].port = p & queue[j].entry[e].slot = s then n := n + 1; end;
    end;
    if transmit[j].busy & transmit[j].copy.port = p & transmit[j].copy.slot = s then n := n + 1; end;
  end;
  return n;
end;

procedure clear_slot(p: port_t; s: slot_t);
begin
  buffer[p][s].alloc := false;
  buffer[p][s].queued := false;
  buffer[p][s].owed := 0;
  buffer[p][s].count := 0;
  buffer[p][s].releases := 0;
  undefine buffer[p][s].fanout;
  undefine buffer[p][s].age;
  undefine buffer[p][s].due;
  for j: output_t do
    buffer[p][s].place[j] := Nowhere;
    undefine buffer[p][s].copy_cell[j];
  end;
end;

procedure free_slot(p: port_t; s: slot_t);
begin
  for q: port_t do
    for t: slot_t do
      if buffer[q][t].alloc & buffer[q][t].age > buffer[p][s].age then
        buffer[q][t].age := buffer[q][t].age - 1;
      end;
    end;
  end;
  clear_slot(p, s);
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
  free_slot(p, s);
end;

procedure send_release(p: port_t; s: slot_t);
begin
  assert buffer[p][s].alloc "release sent for a free slot";
  buffer[p][s].releases := buffer[p][s].releases + 1;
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

startstate
begin
  for p: port_t do
    for s: slot_t do
      clear_slot(p, s);
      buffer[p][s].cell := 0;
    end;
    arrivals[p] := 0;
  end;
  for j: output_t do
    queue[j].size := 0;
    undefine queue[j].entry;
    transmit[j].busy := false;
    undefine transmit[j].copy;
    in_reset[j] := false;
    stays_in_reset[j] := false;
  end;
end;

-- receive side
ruleset p: port_t; f: 1..3 do
  rule "header word allocates a slot"
    arrivals[p] < (p = 0 ? CELLS : RIVAL_CELLS)
    & !exists s: slot_t do buffer[p][s].alloc & !buffer[p][s].queued end
    & exists s: slot_t do !buffer[p][s].alloc end
  ==>
  var s: slot_t; n: age_t;
  begin
    s := 0;
    while buffer[p][s].alloc do s := s + 1; end;
    n := 0;
    for q: port_t do
      for t: slot_t do
        if buffer[q][t].alloc then n := n + 1; end;
      end;
    end;
    arrivals[p] := arrivals[p] + 1;
    buffer[p][s].alloc := true;
    buffer[p][s].fanout := f;
    buffer[p][s].age := n;
    buffer[p][s].cell := 1 - buffer[p][s].cell;
    buffer[p][s].due := 0;
  end;
end;

ruleset p: port_t; s: slot_t do
  rule "cell discarded while assembling"
    buffer[p][s].alloc & !buffer[p][s].queued
  ==>
  begin
    assert buffer[p][s].count = 0 & references(p, s) = 0 "assembling cell has copies";
    free_slot(p, s);
  end;

  rule "last word written, cell queued"
    buffer[p][s].alloc & !buffer[p][s].queued
  ==>
  begin
    buffer[p][s].queued := true;
    buffer[p][s].owed := buffer[p][s].fanout;
    buffer[p][s].due := buffer[p][s].fanout;
  end;
end;

-- offer and copy network, one handshake at the commit point
ruleset p: port_t; cut: 1..2 do
  rule "offer taken by the copy network"
    exists s: slot_t do
      buffer[p][s].alloc & buffer[p][s].queued
      & exists j: output_t do bit(buffer[p][s].owed, j) & output_open(j) end
    end
  ==>
  var s: slot_t; found: boolean; lines: 0..LINES; taken: 0..2;
  begin
    found := false;
    for t: slot_t do
      if buffer[p][t].alloc & buffer[p][t].queued
         & exists j: output_t do bit(buffer[p][t].owed, j) & output_open(j) end then
        if !found | buffer[p][t].age < buffer[p][s].age then
          s := t;
          found := true;
        end;
      end;
    end;

    lines := LINES - copies_in(Network);
    taken := 0;
    for j: output_t do
      if bit(buffer[p][s].owed, j) & output_open(j) & lines > 0 & taken < cut then
        buffer[p][s].owed := buffer[p][s].owed & ~(1 << j);
        buffer[p][s].count := buffer[p][s].count + 1;
        assert buffer[p][s].place[j] = Nowhere "owed copy already in the network";
        buffer[p][s].place[j] := Network;
        buffer[p][s].copy_cell[j] := buffer[p][s].cell;
        lines := lines - 1;
        taken := taken + 1;
      end;
    end;
    assert buffer[p][s].count <= popcount(buffer[p][s].fanout) "count overflow";
  end;
end;

-- trap outcome for one copy in the network or a lane
ruleset p: port_t; s: slot_t; j: output_t; outcome: 0..2 do
  rule "trap decides a copy"
    buffer[p][s].alloc
    & (buffer[p][s].place[j] = Network | buffer[p][s].place[j] = Lane)
    & (outcome = 0 -> output_open(j))
    & (outcome = 1 -> !in_reset[j] & copies_in(Lane) < LANES + (buffer[p][s].place[j] = Lane ? 1 : 0))
    & (outcome = 2 -> !in_reset[j])
  ==>
  var c: copy_t; n: 0..QUEUE;
  begin
    c.port := p;
    c.slot := s;
    c.output := j;
    c.cell := buffer[p][s].copy_cell[j];
    assert c.cell = buffer[p][s].cell "copy in the network belongs to another cell";

    if outcome = 0 then
      assert bit(buffer[p][s].due, j) "copy granted twice";
      buffer[p][s].due := buffer[p][s].due & ~(1 << j);
      buffer[p][s].place[j] := Nowhere;
      undefine buffer[p][s].copy_cell[j];
      n := queue[j].size;
      queue[j].entry[n] := c;
      queue[j].size := n + 1;
    elsif outcome = 1 then
      buffer[p][s].place[j] := Lane;
    else
      buffer[p][s].place[j] := ReturnBus;
    end;
  end;
end;

-- copies for an output in reset are discarded at the trap
ruleset p: port_t; s: slot_t; j: output_t do
  rule "trap discards a copy for an output in reset"
    buffer[p][s].alloc & in_reset[j]
    & (buffer[p][s].place[j] = Network | buffer[p][s].place[j] = Lane)
  ==>
  begin
    buffer[p][s].due := buffer[p][s].due & ~(1 << j);
    buffer[p][s].place[j] := Nowhere;
    undefine buffer[p][s].copy_cell[j];
    send_release(p, s);
  end;
end;

-- return bus, one event at a time in any order
ruleset p: port_t; s: slot_t; j: output_t do
  rule "deferral reaches its port"
    buffer[p][s].alloc & buffer[p][s].place[j] = ReturnBus
  ==>
  begin
    assert buffer[p][s].queued "deferral for a cell not queued";
    assert !bit(buffer[p][s].owed, j) "deferral for an output still owed";
    assert buffer[p][s].count > 0 "deferral with count zero";
    buffer[p][s].place[j] := Nowhere;
    undefine buffer[p][s].copy_cell[j];
    buffer[p][s].owed := buffer[p][s].owed | (1 << j);
    buffer[p][s].count := buffer[p][s].count - 1;
    try_free(p, s);
  end;
end;

ruleset p: port_t; s: slot_t do
  rule "release reaches its port"
    buffer[p][s].alloc & buffer[p][s].releases > 0
  ==>
  begin
    assert buffer[p][s].queued "release for a cell not queued";
    assert buffer[p][s].count > 0 "count underflow";
    buffer[p][s].releases := buffer[p][s].releases - 1;
    buffer[p][s].count := buffer[p][s].count - 1;
    try_free(p, s);
  end;
end;

-- transmit side
ruleset j: output_t do
  rule "transfer starts"
    !transmit[j].busy & !in_reset[j] & queue[j].size > 0
  ==>
  begin
    transmit[j].busy := true;
    transmit[j].copy := queue[j].entry[0];
    pop_queue(j);
  end;

  rule "last payload word read"
    transmit[j].busy & !in_reset[j]
  ==>
  var c: copy_t;
  begin
    c := transmit[j].copy;
    assert buffer[c.port][c.slot].alloc & buffer[c.port][c.slot].cell = c.cell "payload read from another cell";
    transmit[j].busy := false;
    undefine transmit[j].copy;
    send_release(c.port, c.slot);
  end;
end;

-- transmit port reset
ruleset j: output_t; stay: boolean do
  rule "transmit port enters reset"
    !in_reset[j]
  ==>
  begin
    in_reset[j] := true;
    stays_in_reset[j] := stay;
    while queue[j].size > 0 do
      send_release(queue[j].entry[0].port, queue[j].entry[0].slot);
      pop_queue(j);
    end;
    if FLUSH_TRANSFER_ON_RESET & transmit[j].busy then
      send_release(transmit[j].copy.port, transmit[j].copy.slot);
      transmit[j].busy := false;
      undefine transmit[j].copy;
    end;
  end;
end;

ruleset j: output_t do
  rule "transmit port leaves reset"
    in_reset[j] & !stays_in_reset[j]
  ==>
  begin
    in_reset[j] := false;
  end;
end;

ruleset p: port_t; s: slot_t; j: output_t do
  rule "scanner clears an owed bit"
    in_reset[j] & buffer[p][s].alloc & bit(buffer[p][s].owed, j)
  ==>
  begin
    buffer[p][s].owed := buffer[p][s].owed & ~(1 << j);
    buffer[p][s].due := buffer[p][s].due & ~(1 << j);
    try_free(p, s);
  end;
end;

-- end of traffic, so that only a stuck state with cells left counts as a deadlock
rule "traffic ended"
  forall p: port_t do forall s: slot_t do !buffer[p][s].alloc end end
==>
begin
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

invariant "an undelivered copy is owed or in flight, never both"
  forall p: port_t do forall s: slot_t do forall j: output_t do
    (buffer[p][s].alloc & buffer[p][s].queued) ->
      ((bit(buffer[p][s].due, j) -> (bit(buffer[p][s].owed, j) != (buffer[p][s].place[j] != Nowhere)))
       & (!bit(buffer[p][s].due, j) -> (!bit(buffer[p][s].owed, j) & buffer[p][s].place[j] = Nowhere)))
  end end end;

invariant "lanes and copy lines within their size"
  copies_in(Lane) <= LANES & copies_in(Network) <= LINES;

-- progress
liveness "every buffer can drain"
  forall p: port_t do forall s: slot_t do !buffer[p][s].alloc end end;
