-- Request and response messages of two cores and one home slice

-- The window of 3 in 6 positions stands for 16 in 2^14; the early and parked
-- bits are indexed by position modulo the window, as in the slice.
const
  CORE_COUNT : 2;
  FLOW_COUNT : 2;
  ENTRY_COUNT : 2;
  WINDOW : 3;
  POSITION_COUNT : 6;
  QUEUE_DEPTH : 2;
  NESTED_HOLD : false;
  WAIT_CYCLE_ALLOWED : false;
  UNTAGGED_FLOWS : true;
  KIND_MIX : 0;

type
  core_t : scalarset(CORE_COUNT);
  flow_t : scalarset(FLOW_COUNT);
  entry_t : 0..ENTRY_COUNT-1;
  position_t : 0..POSITION_COUNT-1;
  bit_t : 0..WINDOW-1;
  count_t : 0..WINDOW;
  depth_t : 0..QUEUE_DEPTH;
  kind_t : enum { UNTAGGED, ORDERED, ATOMIC };
  op_t : enum { TAG_SWITCH, TAG_RELEASE, EARLY_RELEASE };
  status_t : enum { GRANTED, RETRY, FAILED };

  request_t : record
    op : op_t;
    flow : flow_t;
    position : position_t;
  end;

  answer_t : record
    valid : boolean;
    status : status_t;
    position : position_t;
  end;

  core_state_t : record
    switch_busy : boolean;
    switch_flow : flow_t;
    release_busy : boolean;
    release_flow : flow_t;
    release_op : op_t;
    release_position : position_t;
    holds : array [flow_t] of boolean;
    position : array [flow_t] of position_t;
    queue : array [0..QUEUE_DEPTH-1] of request_t;
    queue_count : depth_t;
    switch_answer : answer_t;
    release_answer : answer_t;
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

  replay_t : record
    valid : boolean;
    position : position_t;
  end;

var
  kind_of : array [flow_t] of kind_t;
  cores : array [core_t] of core_state_t;
  table : array [entry_t] of entry_state_t;
  waiters : array [core_t] of waiter_state_t;
  replays : array [entry_t] of replay_t;
  order_next : array [flow_t] of position_t;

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

-- A position is out while the core holds it or its release or early release
-- has not been answered. A switch grant on its way back counts as well.
function has_position(c : core_t; f : flow_t; var p : position_t) : boolean;
begin
  if cores[c].holds[f] & kind_of[f] = ORDERED then
    p := cores[c].position[f];
    return true;
  end;
  if cores[c].release_busy & cores[c].release_flow = f & kind_of[f] = ORDERED
     & !cores[c].release_answer.valid then
    p := cores[c].release_position;
    return true;
  end;
  return false;
end;

function answer_position(c : core_t; f : flow_t; var p : position_t) : boolean;
begin
  if cores[c].switch_busy & cores[c].switch_flow = f & kind_of[f] = ORDERED
     & cores[c].switch_answer.valid & cores[c].switch_answer.status = GRANTED then
    p := cores[c].switch_answer.position;
    return true;
  end;
  return false;
end;

function positions_out(f : flow_t) : boolean;
var p : position_t;
begin
  for c : core_t do
    if has_position(c, f, p) | answer_position(c, f, p) then
      return true;
    end;
  end;
  return false;
end;

-- Responses

procedure respond(c : core_t; op : op_t; s : status_t; p : position_t);
begin
  assert s != FAILED "error response to a core that keeps the rules";
  if op = TAG_SWITCH then
    assert cores[c].switch_busy "switch response without a switch outstanding";
    assert !cores[c].switch_answer.valid "second response to one switch";
    cores[c].switch_answer.valid := true;
    cores[c].switch_answer.status := s;
    if s = GRANTED & kind_of[cores[c].switch_flow] = ORDERED then
      cores[c].switch_answer.position := p;
    end;
  else
    assert cores[c].release_busy "release response without a release outstanding";
    assert cores[c].release_op = op "release response with the wrong operation";
    assert !cores[c].release_answer.valid "second response to one release";
    assert s = GRANTED "a release is answered retry";
    cores[c].release_answer.valid := true;
    cores[c].release_answer.status := s;
  end;
end;

-- Order checks on the slice's responses

-- Ages count back from the next position to be handed out, so a larger age
-- is an older position. Every position out lies within the window, so ages
-- never wrap.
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
    if has_position(c, f, q) | answer_position(c, f, q) then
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
    if answer_position(c, f, q) then
      assert age(f, q) < age(f, p) "release granted while an older position is out";
    end;
  end;
end;

-- Flow table

function lookup(f : flow_t; var e : entry_t) : boolean;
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
end;

procedure allocate(e : entry_t; f : flow_t; k : kind_t);
begin
  undefine table[e];
  table[e].valid := true;
  table[e].tag := f;
  table[e].kind := k;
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
end;

function in_window(e : entry_t; p : position_t) : boolean;
begin
  return offset(table[e].oldest, p) < table[e].count;
end;

-- Retire the oldest position, then every early-released one behind it
procedure retire_oldest(e : entry_t);
var b : bit_t;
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
  else
    b := bit_of(table[e].oldest);
    if table[e].parked[b] then
      assert !replays[e].valid "second replay recorded for one entry";
      replays[e].valid := true;
      replays[e].position := table[e].oldest;
    end;
  end;
end;

-- Atomic flows

procedure atomic_switch(c : core_t; f : flow_t);
var e : entry_t;
begin
  if waiters[c].switch_valid then
    respond(c, TAG_SWITCH, FAILED, 0);
  elsif !lookup(f, e) then
    if free_entry(e) then
      allocate(e, f, ATOMIC);
      table[e].holder := c;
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

procedure atomic_release(c : core_t; f : flow_t; op : op_t);
var e : entry_t;
var h : core_t;
begin
  if op = EARLY_RELEASE | !lookup(f, e) then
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
    waiters[h].switch_valid := false;
    undefine waiters[h].switch_entry;
    undefine waiters[h].has_next;
    undefine waiters[h].next;
    respond(c, TAG_RELEASE, GRANTED, 0);
    respond(h, TAG_SWITCH, GRANTED, 0);
  else
    release_entry(e);
    respond(c, TAG_RELEASE, GRANTED, 0);
  end;
end;

-- Ordered flows

procedure ordered_switch(c : core_t; f : flow_t);
var e : entry_t;
var p : position_t;
begin
  if !lookup(f, e) then
    if free_entry(e) then
      allocate(e, f, ORDERED);
    else
      respond(c, TAG_SWITCH, RETRY, 0);
      return;
    end;
  end;
  if table[e].kind != ORDERED then
    respond(c, TAG_SWITCH, FAILED, 0);
  elsif table[e].count = WINDOW then
    respond(c, TAG_SWITCH, RETRY, 0);
  else
    p := position_add(table[e].oldest, table[e].count);
    table[e].count := table[e].count + 1;
    check_assigned(f, p);
    respond(c, TAG_SWITCH, GRANTED, p);
  end;
end;

procedure ordered_release(c : core_t; f : flow_t; op : op_t; p : position_t);
var e : entry_t;
begin
  if !lookup(f, e) then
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

-- A replay finds its core by searching the waiter table for the entry and
-- position, as the slice does in the stage after update.
procedure replay(e : entry_t);
var p : position_t;
var found : boolean;
var c : core_t;
begin
  p := replays[e].position;
  replays[e].valid := false;
  undefine replays[e].position;
  found := false;
  for i : core_t do
    if waiters[i].release_valid & waiters[i].release_entry = e & waiters[i].release_position = p then
      assert !found "two parked releases of one position";
      found := true;
      c := i;
    end;
  end;
  assert found "replay without a parked release";
  assert table[e].valid & table[e].oldest = p & table[e].parked[bit_of(p)] "replay of a position that is not the parked oldest";
  table[e].parked[bit_of(p)] := false;
  waiters[c].release_valid := false;
  undefine waiters[c].release_entry;
  undefine waiters[c].release_position;
  check_retired(table[e].tag, c, p);
  retire_oldest(e);
  respond(c, TAG_RELEASE, GRANTED, 0);
end;

procedure process(c : core_t; r : request_t);
begin
  switch kind_of[r.flow]
  case UNTAGGED:
    if r.op = EARLY_RELEASE then
      respond(c, r.op, FAILED, 0);
    else
      respond(c, r.op, GRANTED, 0);
    end;
  case ATOMIC:
    if r.op = TAG_SWITCH then
      atomic_switch(c, r.flow);
    else
      atomic_release(c, r.flow, r.op);
    end;
  case ORDERED:
    if r.op = TAG_SWITCH then
      ordered_switch(c, r.flow);
    else
      ordered_release(c, r.flow, r.op, r.position);
    end;
  end;
end;

-- Cores

procedure send(c : core_t; op : op_t; f : flow_t; p : position_t);
var n : depth_t;
begin
  n := cores[c].queue_count;
  assert n < QUEUE_DEPTH "request queue overflow";
  cores[c].queue[n].op := op;
  cores[c].queue[n].flow := f;
  if op != TAG_SWITCH & kind_of[f] = ORDERED then
    cores[c].queue[n].position := p;
  end;
  cores[c].queue_count := n + 1;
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
    !cores[c].switch_busy & !cores[c].holds[f] & (NESTED_HOLD | holds_none(c))
  ==>
  begin
    cores[c].switch_busy := true;
    cores[c].switch_flow := f;
    send(c, TAG_SWITCH, f, 0);
  end;

  rule "core releases a flow"
    cores[c].holds[f] & !cores[c].release_busy & !(NESTED_HOLD & cores[c].switch_busy)
  ==>
  begin
    cores[c].release_busy := true;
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
    & !(NESTED_HOLD & cores[c].switch_busy)
  ==>
  begin
    cores[c].release_busy := true;
    cores[c].release_flow := f;
    cores[c].release_op := EARLY_RELEASE;
    cores[c].release_position := cores[c].position[f];
    send(c, EARLY_RELEASE, f, cores[c].position[f]);
    cores[c].holds[f] := false;
    undefine cores[c].position[f];
  end;

end;

ruleset c : core_t do

  rule "slice takes a core's next request"
    cores[c].queue_count > 0
  ==>
  var r : request_t;
  begin
    r := cores[c].queue[0];
    for i : 0..QUEUE_DEPTH-2 do
      cores[c].queue[i] := cores[c].queue[i + 1];
    end;
    undefine cores[c].queue[QUEUE_DEPTH-1];
    cores[c].queue_count := cores[c].queue_count - 1;
    process(c, r);
  end;

  rule "core takes its switch response"
    cores[c].switch_answer.valid
  ==>
  var f : flow_t;
  begin
    f := cores[c].switch_flow;
    if cores[c].switch_answer.status = GRANTED then
      cores[c].holds[f] := true;
      if kind_of[f] = ORDERED then
        cores[c].position[f] := cores[c].switch_answer.position;
      end;
    end;
    cores[c].switch_busy := false;
    undefine cores[c].switch_flow;
    undefine cores[c].switch_answer;
    cores[c].switch_answer.valid := false;
  end;

  rule "core takes its release response"
    cores[c].release_answer.valid
  ==>
  begin
    cores[c].release_busy := false;
    undefine cores[c].release_flow;
    undefine cores[c].release_op;
    undefine cores[c].release_position;
    undefine cores[c].release_answer;
    cores[c].release_answer.valid := false;
  end;

end;

ruleset e : entry_t do

  rule "slice replays a parked release"
    replays[e].valid
  ==>
  begin
    replay(e);
  end;

end;

-- Start: every pair of flow types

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
    end;
    for c : core_t do
      undefine cores[c];
      cores[c].switch_busy := false;
      cores[c].release_busy := false;
      cores[c].queue_count := 0;
      cores[c].switch_answer.valid := false;
      cores[c].release_answer.valid := false;
      for f : flow_t do
        cores[c].holds[f] := false;
      end;
      undefine waiters[c];
      waiters[c].switch_valid := false;
      waiters[c].release_valid := false;
    end;
    for e : entry_t do
      release_entry(e);
      undefine replays[e];
      replays[e].valid := false;
    end;
    for f : flow_t do
      order_next[f] := 0;
    end;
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
          (c != d & (cores[c].holds[f] | (cores[c].switch_answer.valid & cores[c].switch_answer.status = GRANTED & cores[c].switch_flow = f)))
          -> !(cores[d].holds[f] | (cores[d].switch_answer.valid & cores[d].switch_answer.status = GRANTED & cores[d].switch_flow = f))
        end
      end
  end;

invariant "waiting switch is outstanding"
  forall c : core_t do
    waiters[c].switch_valid ->
      (cores[c].switch_busy & !cores[c].switch_answer.valid
       & table[waiters[c].switch_entry].valid & table[waiters[c].switch_entry].tag = cores[c].switch_flow)
  end;

invariant "parked release is outstanding"
  forall c : core_t do
    waiters[c].release_valid ->
      (cores[c].release_busy & cores[c].release_op = TAG_RELEASE & !cores[c].release_answer.valid
       & cores[c].release_position = waiters[c].release_position
       & table[waiters[c].release_entry].valid & table[waiters[c].release_entry].tag = cores[c].release_flow)
  end;

invariant "idle slice is empty"
  (forall c : core_t do
     !cores[c].switch_busy & !cores[c].release_busy & holds_none(c)
   end)
  -> forall e : entry_t do !table[e].valid & !replays[e].valid end;

-- A cover that needs a flow type or size absent from the run counts as hit
cover "core waits on an atomic flow"
  KIND_MIX = 2 | exists e : entry_t do table[e].valid & table[e].kind = ATOMIC & table[e].has_waiters end;
cover "parked release"
  KIND_MIX = 1 | exists c : core_t do waiters[c].release_valid end;
cover "replay pending"
  KIND_MIX = 1 | exists e : entry_t do replays[e].valid end;
cover "window full"
  KIND_MIX = 1 | exists e : entry_t do table[e].valid & table[e].kind = ORDERED & table[e].count = WINDOW end;
cover "retry"
  (KIND_MIX = 1 & ENTRY_COUNT = FLOW_COUNT)
  | exists c : core_t do cores[c].switch_answer.valid & cores[c].switch_answer.status = RETRY end;
cover "two cores wait on one atomic flow"
  KIND_MIX = 2 | CORE_COUNT < 3
  | exists e : entry_t do table[e].valid & table[e].kind = ATOMIC & table[e].has_waiters & table[e].head != table[e].tail end;
cover "both waiter slots"
  ENTRY_COUNT < 2 | KIND_MIX = 1 | KIND_MIX = 2 | exists c : core_t do waiters[c].switch_valid & waiters[c].release_valid end;

-- Every outstanding request of both cores waits in the waiter table while
-- each core still holds a flow: the wait cycle that the slice does not detect.
function blocked(c : core_t) : boolean;
begin
  if cores[c].queue_count > 0 | cores[c].switch_answer.valid | cores[c].release_answer.valid then
    return false;
  end;
  if cores[c].switch_busy & !waiters[c].switch_valid then
    return false;
  end;
  if cores[c].release_busy & !waiters[c].release_valid then
    return false;
  end;
  return !holds_none(c) & (cores[c].switch_busy | cores[c].release_busy);
end;

function cross_wait() : boolean;
begin
  for e : entry_t do
    if replays[e].valid then
      return false;
    end;
  end;
  for c : core_t do
    if !blocked(c) then
      return false;
    end;
  end;
  return true;
end;

function quiet() : boolean;
begin
  for c : core_t do
    if cores[c].switch_busy | cores[c].release_busy then
      return false;
    end;
  end;
  return true;
end;


liveness "every request can be answered"
  quiet() | (WAIT_CYCLE_ALLOWED & cross_wait());
