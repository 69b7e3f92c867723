-- Home slice pipeline, one rule firing per core_clk edge

-- The window of 3 in 6 positions stands for 16 in 2^14. The grant queue and
-- the credits have their full size.
const
  CORE_COUNT : 2;
  FLOW_COUNT : 2;
  ENTRY_COUNT : 2;
  WINDOW : 3;
  POSITION_COUNT : 6;
  PORT_DEPTH : 2;
  GRANT_DEPTH : 8;
  CREDITS_PER_REQUEST : 2;
  LOOKUP_BYPASS : true;
  UNTAGGED_FLOWS : false;
  FOREIGN_TRAFFIC : true;
  KIND_MIX : 3;

type
  core_t : scalarset(CORE_COUNT);
  flow_t : scalarset(FLOW_COUNT);
  entry_t : 0..ENTRY_COUNT-1;
  position_t : 0..POSITION_COUNT-1;
  bit_t : 0..WINDOW-1;
  count_t : 0..WINDOW;
  port_count_t : 0..PORT_DEPTH;
  grant_count_t : 0..GRANT_DEPTH;
  own_count_t : 0..2*CORE_COUNT;
  pop_t : enum { NO_POP, POP_OWN, POP_FOREIGN };
  kind_t : enum { UNTAGGED, ORDERED, ATOMIC };
  op_t : enum { TAG_SWITCH, TAG_RELEASE, EARLY_RELEASE };
  status_t : enum { GRANTED, RETRY, FAILED };

  request_t : record
    foreign : boolean;
    core : core_t;
    op : op_t;
    flow : flow_t;
    position : position_t;
  end;

  stage_t : record
    valid : boolean;
    request : request_t;
    replay : boolean;
    hit : boolean;
    entry : entry_t;
  end;

  response_t : record
    foreign : boolean;
    core : core_t;
    release : boolean;
  end;

  responses_t : record
    count : 0..2;
    item : array [0..1] of response_t;
  end;

  replay_request_t : record
    valid : boolean;
    core : core_t;
    entry : entry_t;
    position : position_t;
  end;

  core_state_t : record
    switch_busy : boolean;
    switch_flow : flow_t;
    switch_answered : boolean;
    switch_status : status_t;
    switch_position : position_t;
    release_busy : boolean;
    release_flow : flow_t;
    release_op : op_t;
    release_position : position_t;
    release_answered : boolean;
    holds : array [flow_t] of boolean;
    position : array [flow_t] of position_t;
    port : array [0..PORT_DEPTH-1] of request_t;
    port_count : port_count_t;
  end;

  entry_state_t : record
    valid : boolean;
    tag : flow_t;
    kind : kind_t;
    holder : core_t;
    has_waiters : boolean;
    head : core_t;
    tail : core_t;
    oldest : position_t;
    count : count_t;
    early : array [bit_t] of boolean;
    parked : array [bit_t] of boolean;
    replay : boolean;
  end;

  waiter_state_t : record
    switch_valid : boolean;
    switch_entry : entry_t;
    has_next : boolean;
    next : core_t;
    release_valid : boolean;
    release_entry : entry_t;
    release_position : position_t;
  end;

var
  kind_of : array [flow_t] of kind_t;
  cores : array [core_t] of core_state_t;
  table : array [entry_t] of entry_state_t;
  waiters : array [core_t] of waiter_state_t;
  order_next : array [flow_t] of position_t;

  ready : boolean;
  room : boolean;
  input : stage_t;
  lookup : stage_t;
  answers : responses_t;
  replay_request : replay_request_t;
  -- The responses to the modelled cores keep their order; those to other
  -- cores are only counted and may leave in any place between them.
  grants : array [0..2*CORE_COUNT-1] of response_t;
  grant_count : own_count_t;
  foreign_grants : grant_count_t;

  -- Written by update within one edge, read by the bypass
  allocated : boolean;
  allocated_entry : entry_t;
  freed : boolean;
  freed_entry : entry_t;
  written : responses_t;

-- Position arithmetic

function position_add(p : position_t; n : 0..POSITION_COUNT) : position_t;
begin
  return (p + n) % POSITION_COUNT;
end;

function offset(from : position_t; p : position_t) : position_t;
begin
  return (p + POSITION_COUNT - from) % POSITION_COUNT;
end;

function bit_of(p : position_t) : bit_t;
begin
  return p % WINDOW;
end;

-- Core-side view of outstanding positions

-- A position is out while the core holds it, while its release or early
-- release has no response yet, or while its switch grant is on the way back.
function has_position(c : core_t; f : flow_t; var p : position_t) : boolean;
begin
  if kind_of[f] != ORDERED then
    return false;
  end;
  if cores[c].holds[f] then
    p := cores[c].position[f];
    return true;
  end;
  if cores[c].release_busy & cores[c].release_flow = f & !cores[c].release_answered then
    p := cores[c].release_position;
    return true;
  end;
  if cores[c].switch_busy & cores[c].switch_flow = f & cores[c].switch_answered
     & cores[c].switch_status = GRANTED then
    p := cores[c].switch_position;
    return true;
  end;
  return false;
end;

function positions_out(f : flow_t) : boolean;
var p : position_t;
begin
  for c : core_t do
    if has_position(c, f, p) then
      return true;
    end;
  end;
  return false;
end;

-- Order checks on the slice's responses

-- Ages count back from the next position to be handed out, so a larger age
-- is an older position.
function age(f : flow_t; p : position_t) : position_t;
begin
  return offset(p, order_next[f]);
end;

procedure check_assigned(f : flow_t; p : position_t);
var q : position_t;
begin
  if positions_out(f) then
    assert p = order_next[f] "position handed out out of order";
  end;
  order_next[f] := position_add(p, 1);
  for c : core_t do
    if has_position(c, f, q) then
      assert q != p "position handed out twice";
    end;
  end;
end;

procedure check_retired(f : flow_t; releaser : core_t; p : position_t);
var q : position_t;
begin
  for c : core_t do
    if c != releaser & has_position(c, f, q) then
      assert age(f, q) < age(f, p) "release granted while an older position is out";
    end;
  end;
end;

-- Responses from update

procedure respond(c : core_t; op : op_t; s : status_t; p : position_t);
var n : 0..2;
begin
  assert s != FAILED "error response to a core that keeps the rules";
  if op = TAG_SWITCH then
    assert cores[c].switch_busy & !cores[c].switch_answered "switch response without a switch waiting for one";
    cores[c].switch_answered := true;
    cores[c].switch_status := s;
    if s = GRANTED & kind_of[cores[c].switch_flow] = ORDERED then
      cores[c].switch_position := p;
    end;
  else
    assert cores[c].release_busy & !cores[c].release_answered "release response without a release waiting for one";
    assert cores[c].release_op = op "release response with the wrong operation";
    assert s = GRANTED "a release is answered retry";
    cores[c].release_answered := true;
  end;
  n := written.count;
  assert n < 2 "a third response from one update";
  written.item[n].foreign := false;
  written.item[n].core := c;
  written.item[n].release := op != TAG_SWITCH;
  written.count := n + 1;
end;

-- Flow table

function search(f : flow_t; var e : entry_t) : boolean;
begin
  for i : entry_t do
    if table[i].valid & table[i].tag = f then
      e := i;
      return true;
    end;
  end;
  return false;
end;

function free_entry(var e : entry_t) : boolean;
begin
  for i : entry_t do
    if !table[i].valid then
      e := i;
      return true;
    end;
  end;
  return false;
end;

procedure release_entry(e : entry_t);
begin
  undefine table[e];
  table[e].valid := false;
  freed := true;
  freed_entry := e;
end;

procedure allocate(e : entry_t; f : flow_t; k : kind_t);
begin
  undefine table[e];
  table[e].valid := true;
  table[e].tag := f;
  table[e].kind := k;
  table[e].replay := false;
  if k = ORDERED then
    table[e].oldest := 0;
    table[e].count := 0;
    for b : bit_t do
      table[e].early[b] := false;
      table[e].parked[b] := false;
    end;
  else
    table[e].has_waiters := false;
  end;
  allocated := true;
  allocated_entry := e;
end;

function in_window(e : entry_t; p : position_t) : boolean;
begin
  return offset(table[e].oldest, p) < table[e].count;
end;

-- A replay is recorded as a bit on the entry: the parked position is the
-- entry's oldest, which nothing else can retire until the replay does.
procedure retire_oldest(e : entry_t);
begin
  table[e].oldest := position_add(table[e].oldest, 1);
  table[e].count := table[e].count - 1;
  while table[e].count > 0 & table[e].early[bit_of(table[e].oldest)] do
    table[e].early[bit_of(table[e].oldest)] := false;
    table[e].oldest := position_add(table[e].oldest, 1);
    table[e].count := table[e].count - 1;
  end;
  if table[e].count = 0 then
    release_entry(e);
  elsif table[e].parked[bit_of(table[e].oldest)] then
    assert !table[e].replay "second replay recorded for one entry";
    table[e].replay := true;
  end;
end;

-- Update: atomic flows

procedure atomic_switch(c : core_t; f : flow_t; hit : boolean; e : entry_t);
var n : entry_t;
begin
  if waiters[c].switch_valid then
    respond(c, TAG_SWITCH, FAILED, 0);
  elsif !hit then
    if free_entry(n) then
      allocate(n, f, ATOMIC);
      table[n].holder := c;
      respond(c, TAG_SWITCH, GRANTED, 0);
    else
      respond(c, TAG_SWITCH, RETRY, 0);
    end;
  elsif table[e].kind != ATOMIC | table[e].holder = c then
    respond(c, TAG_SWITCH, FAILED, 0);
  else
    waiters[c].switch_valid := true;
    waiters[c].switch_entry := e;
    waiters[c].has_next := false;
    if table[e].has_waiters then
      waiters[table[e].tail].has_next := true;
      waiters[table[e].tail].next := c;
    else
      table[e].has_waiters := true;
      table[e].head := c;
    end;
    table[e].tail := c;
  end;
end;

procedure atomic_release(c : core_t; op : op_t; hit : boolean; e : entry_t);
var h : core_t;
begin
  if op = EARLY_RELEASE | !hit then
    respond(c, op, FAILED, 0);
  elsif table[e].kind != ATOMIC | table[e].holder != c then
    respond(c, op, FAILED, 0);
  elsif table[e].has_waiters then
    h := table[e].head;
    table[e].holder := h;
    if waiters[h].has_next then
      table[e].head := waiters[h].next;
    else
      table[e].has_waiters := false;
      undefine table[e].head;
      undefine table[e].tail;
    end;
    undefine waiters[h].switch_entry;
    undefine waiters[h].has_next;
    undefine waiters[h].next;
    waiters[h].switch_valid := false;
    respond(c, TAG_RELEASE, GRANTED, 0);
    respond(h, TAG_SWITCH, GRANTED, 0);
  else
    release_entry(e);
    respond(c, TAG_RELEASE, GRANTED, 0);
  end;
end;

-- Update: ordered flows

procedure ordered_switch(c : core_t; f : flow_t; hit : boolean; e : entry_t);
var n : entry_t;
var p : position_t;
begin
  if hit then
    n := e;
  else
    if free_entry(n) then
      allocate(n, f, ORDERED);
    else
      respond(c, TAG_SWITCH, RETRY, 0);
      return;
    end;
  end;
  if table[n].kind != ORDERED then
    respond(c, TAG_SWITCH, FAILED, 0);
  elsif table[n].count = WINDOW then
    respond(c, TAG_SWITCH, RETRY, 0);
  else
    p := position_add(table[n].oldest, table[n].count);
    table[n].count := table[n].count + 1;
    check_assigned(f, p);
    respond(c, TAG_SWITCH, GRANTED, p);
  end;
end;

procedure ordered_release(c : core_t; f : flow_t; op : op_t; p : position_t; hit : boolean; e : entry_t);
begin
  if !hit then
    respond(c, op, FAILED, 0);
  elsif table[e].kind != ORDERED | !in_window(e, p) then
    respond(c, op, FAILED, 0);
  elsif table[e].early[bit_of(p)] | table[e].parked[bit_of(p)] then
    respond(c, op, FAILED, 0);
  elsif op = TAG_RELEASE & waiters[c].release_valid then
    respond(c, op, FAILED, 0);
  elsif p = table[e].oldest then
    if op = TAG_RELEASE then
      check_retired(f, c, p);
    end;
    retire_oldest(e);
    respond(c, op, GRANTED, 0);
  elsif op = EARLY_RELEASE then
    table[e].early[bit_of(p)] := true;
    respond(c, op, GRANTED, 0);
  else
    table[e].parked[bit_of(p)] := true;
    waiters[c].release_valid := true;
    waiters[c].release_entry := e;
    waiters[c].release_position := p;
  end;
end;

-- A replayed release skips the checks that its own parked state would fail.
procedure replayed_release(c : core_t; p : position_t; hit : boolean; e : entry_t);
begin
  assert hit "replay without its entry";
  assert waiters[c].release_valid & waiters[c].release_entry = e & waiters[c].release_position = p
    "replay of a release that is not parked";
  assert table[e].oldest = p & table[e].parked[bit_of(p)] "replay of a position that is not the parked oldest";
  table[e].parked[bit_of(p)] := false;
  undefine waiters[c].release_entry;
  undefine waiters[c].release_position;
  waiters[c].release_valid := false;
  check_retired(table[e].tag, c, p);
  retire_oldest(e);
  respond(c, TAG_RELEASE, GRANTED, 0);
end;

procedure update(s : stage_t);
var r : request_t;
var e : entry_t;
var hit : boolean;
begin
  r := s.request;
  if r.foreign then
    written.item[written.count].foreign := true;
    written.count := written.count + 1;
    return;
  end;
  if kind_of[r.flow] != UNTAGGED then
    hit := search(r.flow, e);
    assert hit = s.hit "registered match differs from the table: hit";
    if hit then
      assert e = s.entry "registered match differs from the table: entry";
    end;
  end;
  if s.replay then
    replayed_release(r.core, r.position, s.hit, s.entry);
    return;
  end;
  switch kind_of[r.flow]
  case UNTAGGED:
    if r.op = EARLY_RELEASE then
      respond(r.core, r.op, FAILED, 0);
    else
      respond(r.core, r.op, GRANTED, 0);
    end;
  case ATOMIC:
    if r.op = TAG_SWITCH then
      atomic_switch(r.core, r.flow, s.hit, s.entry);
    else
      atomic_release(r.core, r.op, s.hit, s.entry);
    end;
  case ORDERED:
    if r.op = TAG_SWITCH then
      ordered_switch(r.core, r.flow, s.hit, s.entry);
    else
      ordered_release(r.core, r.flow, r.op, r.position, s.hit, s.entry);
    end;
  end;
end;

-- Lookup with the bypass against the request in update

procedure compare(var s : stage_t; f : flow_t; hit : boolean; e : entry_t);
begin
  s.hit := hit;
  if hit then
    s.entry := e;
  else
    undefine s.entry;
  end;
  if LOOKUP_BYPASS then
    if allocated & table[allocated_entry].valid & table[allocated_entry].tag = f then
      cover "bypass: lookup takes the entry that update allocates" true;
      s.hit := true;
      s.entry := allocated_entry;
    elsif hit & freed & freed_entry = e then
      cover "bypass: lookup misses the entry that update frees" true;
      s.hit := false;
      undefine s.entry;
    end;
  end;
end;

-- Grant queue

function queued() : grant_count_t;
begin
  return grant_count + foreign_grants;
end;

function can_pop(pop : pop_t) : boolean;
begin
  switch pop
  case NO_POP: return true;
  case POP_OWN: return grant_count > 0;
  case POP_FOREIGN: return foreign_grants > 0;
  end;
end;

procedure push_grant(g : response_t);
begin
  assert queued() < GRANT_DEPTH "grant queue overflow: a response is lost";
  if g.foreign then
    foreign_grants := foreign_grants + 1;
  else
    grants[grant_count] := g;
    grant_count := grant_count + 1;
  end;
end;

procedure pop_grant(pop : pop_t);
var g : response_t;
var c : core_t;
var f : flow_t;
begin
  if pop = POP_FOREIGN then
    foreign_grants := foreign_grants - 1;
    return;
  end;
  g := grants[0];
  for i : 0..2*CORE_COUNT-2 do
    grants[i] := grants[i + 1];
  end;
  undefine grants[2*CORE_COUNT-1];
  grant_count := grant_count - 1;
  c := g.core;
  if g.release then
    assert cores[c].release_busy & cores[c].release_answered "release response delivered twice";
    undefine cores[c].release_flow;
    undefine cores[c].release_op;
    undefine cores[c].release_position;
    cores[c].release_busy := false;
    cores[c].release_answered := false;
  else
    assert cores[c].switch_busy & cores[c].switch_answered "switch response delivered twice";
    f := cores[c].switch_flow;
    if cores[c].switch_status = GRANTED then
      cores[c].holds[f] := true;
      if kind_of[f] = ORDERED then
        cores[c].position[f] := cores[c].switch_position;
      end;
    end;
    undefine cores[c].switch_flow;
    undefine cores[c].switch_status;
    undefine cores[c].switch_position;
    cores[c].switch_busy := false;
    cores[c].switch_answered := false;
  end;
end;

-- Credits

function replay_waiting() : boolean;
begin
  if replay_request.valid then
    return true;
  end;
  for e : entry_t do
    if table[e].valid & table[e].replay then
      return true;
    end;
  end;
  return false;
end;

-- Responses that update has registered hold their entries already, so only
-- the requests in the input register and lookup and a waiting replay reserve.
function free_minus_reserved() : -16..16;
var n : 0..3;
begin
  n := 0;
  if input.valid then n := n + 1; end;
  if lookup.valid then n := n + 1; end;
  if replay_waiting() then n := n + 1; end;
  return (GRANT_DEPTH - queued() - answers.count) - CREDITS_PER_REQUEST * n;
end;

-- One core_clk edge

procedure clock(arrival : boolean; foreign : boolean; c : core_t; pop : pop_t);
var inject : boolean;
var source : stage_t;
var r : request_t;
var hit : boolean;
var e : entry_t;
var found : boolean;
var next_replay : replay_request_t;
var taken : boolean;
begin
  -- Lookup source: a replay goes ahead of the input register
  inject := replay_request.valid & room;
  undefine source;
  source.valid := false;
  if inject then
    source.valid := true;
    source.replay := true;
    source.request.foreign := false;
    source.request.core := replay_request.core;
    source.request.op := TAG_RELEASE;
    source.request.flow := table[replay_request.entry].tag;
    source.request.position := replay_request.position;
  elsif input.valid then
    source := input;
    source.replay := false;
  end;

  -- Tag compare against the table before update writes it
  if source.valid & !source.request.foreign then
    if kind_of[source.request.flow] != UNTAGGED then
      hit := search(source.request.flow, e);
    end;
  end;

  -- Waiter search for the next recorded replay, on the table before update
  undefine next_replay;
  next_replay.valid := false;
  if !replay_request.valid | inject then
    taken := false;
    for i : entry_t do
      if !taken & table[i].valid & table[i].replay then
        taken := true;
        found := false;
        for d : core_t do
          if waiters[d].release_valid & waiters[d].release_entry = i
             & waiters[d].release_position = table[i].oldest then
            assert !found "two parked releases of one position";
            found := true;
            next_replay.core := d;
          end;
        end;
        assert found "replay without a parked release";
        next_replay.valid := true;
        next_replay.entry := i;
        next_replay.position := table[i].oldest;
        table[i].replay := false;
      end;
    end;
  else
    next_replay := replay_request;
  end;

  -- Update
  allocated := false;
  freed := false;
  undefine allocated_entry;
  undefine freed_entry;
  undefine written;
  written.count := 0;
  if lookup.valid then
    update(lookup);
    cover "atomic hand-over writes two responses" KIND_MIX = 2 | written.count = 2;
    cover "a replay records the next replay"
      CORE_COUNT < 3 | KIND_MIX != 2
      | (lookup.replay & table[lookup.entry].valid & table[lookup.entry].replay);
  end;

  -- Registered match with the bypass
  if source.valid then
    if source.request.foreign then
      source.hit := false;
      undefine source.entry;
    elsif kind_of[source.request.flow] != UNTAGGED then
      compare(source, source.request.flow, hit, e);
    else
      source.hit := false;
      undefine source.entry;
    end;
  end;

  -- Grant queue: pop, then the responses registered by the last update
  if pop != NO_POP then
    pop_grant(pop);
  end;
  for i : 0..1 do
    if i < answers.count then
      push_grant(answers.item[i]);
    end;
  end;

  -- Pipeline registers
  answers := written;
  lookup := source;
  if !source.valid then
    undefine lookup;
    lookup.valid := false;
  end;
  replay_request := next_replay;
  if !inject then
    undefine input;
    input.valid := false;
  end;
  if arrival then
    assert !input.valid "input register overflow";
    undefine r;
    if foreign then
      r.foreign := true;
      r.op := TAG_SWITCH;
    else
      r := cores[c].port[0];
      for i : 0..PORT_DEPTH-2 do
        cores[c].port[i] := cores[c].port[i + 1];
      end;
      undefine cores[c].port[PORT_DEPTH-1];
      cores[c].port_count := cores[c].port_count - 1;
    end;
    undefine input;
    input.valid := true;
    input.request := r;
  end;

  -- Ready and replay room for the next cycle
  room := free_minus_reserved() >= CREDITS_PER_REQUEST;
  ready := room & !(input.valid & replay_request.valid);

  allocated := false;
  freed := false;
  undefine allocated_entry;
  undefine freed_entry;
  undefine written;
  written.count := 0;
end;

-- Cores

procedure send(c : core_t; op : op_t; f : flow_t; p : position_t);
var n : port_count_t;
begin
  n := cores[c].port_count;
  assert n < PORT_DEPTH "port queue overflow";
  cores[c].port[n].foreign := false;
  cores[c].port[n].core := c;
  cores[c].port[n].op := op;
  cores[c].port[n].flow := f;
  if op != TAG_SWITCH & kind_of[f] = ORDERED then
    cores[c].port[n].position := p;
  end;
  cores[c].port_count := n + 1;
end;

function holds_none(c : core_t) : boolean;
begin
  for f : flow_t do
    if cores[c].holds[f] then
      return false;
    end;
  end;
  return true;
end;

ruleset c : core_t; f : flow_t do

  rule "core switches onto a flow"
    !cores[c].switch_busy & holds_none(c)
  ==>
  begin
    cores[c].switch_busy := true;
    cores[c].switch_answered := false;
    cores[c].switch_flow := f;
    send(c, TAG_SWITCH, f, 0);
  end;

  rule "core releases a flow"
    cores[c].holds[f] & !cores[c].release_busy
  ==>
  begin
    cores[c].release_busy := true;
    cores[c].release_answered := false;
    cores[c].release_flow := f;
    cores[c].release_op := TAG_RELEASE;
    if kind_of[f] = ORDERED then
      cores[c].release_position := cores[c].position[f];
      send(c, TAG_RELEASE, f, cores[c].position[f]);
    else
      send(c, TAG_RELEASE, f, 0);
    end;
    cores[c].holds[f] := false;
    undefine cores[c].position[f];
  end;

  rule "core releases an ordered flow early"
    cores[c].holds[f] & kind_of[f] = ORDERED & !cores[c].release_busy
  ==>
  begin
    cores[c].release_busy := true;
    cores[c].release_answered := false;
    cores[c].release_flow := f;
    cores[c].release_op := EARLY_RELEASE;
    cores[c].release_position := cores[c].position[f];
    send(c, EARLY_RELEASE, f, cores[c].position[f]);
    cores[c].holds[f] := false;
    undefine cores[c].position[f];
  end;

end;

-- Clock edges: the allocator offers one core's request while ready is high,
-- and the grant allocator may or may not take the head.

ruleset c : core_t; pop : pop_t do
  rule "clock edge with a request"
    ready & cores[c].port_count > 0 & can_pop(pop)
  ==>
  begin
    clock(true, false, c, pop);
  end;
end;

ruleset pop : pop_t do
  rule "clock edge without a request"
    can_pop(pop)
  ==>
  var c : core_t;
  begin
    undefine c;
    clock(false, false, c, pop);
  end;

  -- Untagged traffic of cores outside the model fills the pipeline and the queue
  rule "clock edge with a request from another core"
    FOREIGN_TRAFFIC & ready & can_pop(pop)
  ==>
  var c : core_t;
  begin
    undefine c;
    clock(true, true, c, pop);
  end;
end;

-- Start: every pair of flow types, pipeline empty

ruleset k0 : kind_t; k1 : kind_t do

  startstate "flow types"
  var first : boolean;
  begin
    first := true;
    for f : flow_t do
      if first then
        kind_of[f] := k0;
      else
        kind_of[f] := k1;
      end;
      if !UNTAGGED_FLOWS & kind_of[f] = UNTAGGED then
        kind_of[f] := ATOMIC;
      end;
      first := false;
      order_next[f] := 0;
    end;
    for c : core_t do
      undefine cores[c];
      cores[c].switch_busy := false;
      cores[c].switch_answered := false;
      cores[c].release_busy := false;
      cores[c].release_answered := false;
      cores[c].port_count := 0;
      for f : flow_t do
        cores[c].holds[f] := false;
      end;
      undefine waiters[c];
      waiters[c].switch_valid := false;
      waiters[c].release_valid := false;
    end;
    for e : entry_t do
      undefine table[e];
      table[e].valid := false;
    end;
    undefine input;
    input.valid := false;
    undefine lookup;
    lookup.valid := false;
    undefine answers;
    answers.count := 0;
    undefine replay_request;
    replay_request.valid := false;
    undefine grants;
    grant_count := 0;
    foreign_grants := 0;
    ready := true;
    room := true;
    allocated := false;
    freed := false;
    undefine allocated_entry;
    undefine freed_entry;
    undefine written;
    written.count := 0;
  end;

end;

-- Flow types of one run: 0 every pair, 1 two atomic, 2 two ordered, 3 one of each
function kind_count(k : kind_t) : 0..FLOW_COUNT;
var n : 0..FLOW_COUNT;
begin
  n := 0;
  for f : flow_t do
    if kind_of[f] = k then
      n := n + 1;
    end;
  end;
  return n;
end;

assume "flow types of this run"
  KIND_MIX = 0
  | (KIND_MIX = 1 & kind_count(ATOMIC) = FLOW_COUNT)
  | (KIND_MIX = 2 & kind_count(ORDERED) = FLOW_COUNT)
  | (KIND_MIX = 3 & kind_count(ATOMIC) > 0 & kind_count(ORDERED) > 0);

-- Properties

invariant "atomic holder exclusive"
  forall f : flow_t do
    kind_of[f] = ATOMIC ->
      forall c : core_t do
        forall d : core_t do
          (c != d & cores[c].holds[f]) -> !cores[d].holds[f]
        end
      end
  end;

invariant "waiting switch is outstanding"
  forall c : core_t do
    waiters[c].switch_valid ->
      (cores[c].switch_busy & !cores[c].switch_answered
       & table[waiters[c].switch_entry].valid & table[waiters[c].switch_entry].tag = cores[c].switch_flow)
  end;

invariant "parked release is outstanding"
  forall c : core_t do
    waiters[c].release_valid ->
      (cores[c].release_busy & cores[c].release_op = TAG_RELEASE & !cores[c].release_answered
       & cores[c].release_position = waiters[c].release_position
       & table[waiters[c].release_entry].valid & table[waiters[c].release_entry].tag = cores[c].release_flow)
  end;

invariant "idle slice is empty"
  (forall c : core_t do
     !cores[c].switch_busy & !cores[c].release_busy & holds_none(c)
   end)
  -> (forall e : entry_t do !table[e].valid end) & !replay_request.valid;

-- A cover that needs a flow type absent from the run counts as hit
cover "replay waits for room"
  KIND_MIX = 1 | (replay_request.valid & !room);
cover "replay injected ahead of the input register"
  KIND_MIX = 1 | (lookup.valid & lookup.replay & input.valid);
cover "ready low for credits"
  !FOREIGN_TRAFFIC | (!room & !replay_waiting());
cover "grant queue full"
  KIND_MIX = 2 | queued() = GRANT_DEPTH;
cover "two cores wait on one atomic flow"
  KIND_MIX = 2 | CORE_COUNT < 3
  | exists e : entry_t do table[e].valid & table[e].kind = ATOMIC & table[e].has_waiters & table[e].head != table[e].tail end;
cover "window full"
  KIND_MIX = 1 | exists e : entry_t do table[e].valid & table[e].kind = ORDERED & table[e].count = WINDOW end;

liveness "every request can be answered"
  forall c : core_t do !cores[c].switch_busy & !cores[c].release_busy end;
