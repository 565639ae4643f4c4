-- SIZES
const
  PROCS: 2;
  CONTEXTS: 2;
  QUEUES: 2;
  SLOTS: PROCS * CONTEXTS;
  WRITES: 1;                       -- processor writes per context, each a new version
  DEPTH: 1;                        -- messages in flight per channel

  -- Set false to forward a done before the requests accepted ahead of it
  DONE_WAITS: true;

type
  proc_t: 0..PROCS-1;
  queue_t: 0..QUEUES-1;
  slot_t: 0..SLOTS-1;
  version_t: 0..WRITES;
  count_t: 0..DEPTH;
  order_count_t: 0..SLOTS;

  store_state_t: enum { STORE_EMPTY, STORE_LOADED, STORE_DONE, STORE_COMPLETED };
  proc_state_t: enum { PROC_IDLE, PROC_WORKING, PROC_FINISHED };

  slot_fifo_t: record
    count: count_t;
    entry: array [0..DEPTH-1] of slot_t;
  end;

  request_t: record
    slot: slot_t;
    version: version_t;
  end;

  request_fifo_t: record
    count: count_t;
    entry: array [0..DEPTH-1] of request_t;
  end;

  append_t: record
    slot: slot_t;
    queue: queue_t;
  end;

  append_fifo_t: record
    count: count_t;
    entry: array [0..DEPTH-1] of append_t;
  end;

  read_fifo_t: record
    count: count_t;
    entry: array [0..DEPTH-1] of request_t;
  end;

  order_t: record
    count: order_count_t;
    entry: array [0..SLOTS-1] of slot_t;
  end;

var
  -- DISPATCHER
  allocated: array [slot_t] of boolean;

  -- CONTEXT STORE
  store_state: array [slot_t] of store_state_t;
  store_data: array [slot_t] of version_t;
  held_done: array [proc_t] of slot_t;               -- done accepted, completion not sent
  held_before: array [proc_t] of count_t;            -- requests accepted ahead of it

  -- PROCESSORS
  proc_state: array [slot_t] of proc_state_t;
  last_write: array [slot_t] of version_t;

  -- ORDER TRACKER
  queue_list: array [queue_t] of order_t;
  completed: array [slot_t] of boolean;

  -- CHANNELS
  dispatch_channel: array [proc_t] of slot_fifo_t;
  append_channel: append_fifo_t;
  start_channel: array [proc_t] of slot_fifo_t;
  request_channel: array [proc_t] of request_fifo_t;
  done_channel: array [proc_t] of slot_fifo_t;
  completion_channel: slot_fifo_t;
  grant_channel: slot_fifo_t;
  read_channel: read_fifo_t;
  free_channel: slot_fifo_t;

  -- ARRIVAL ORDER
  slot_queue: array [slot_t] of queue_t;
  arrival: array [queue_t] of order_t;
  draining: boolean;

-- FUNCTIONS
function proc_of(s: slot_t): proc_t;
begin
  return s / CONTEXTS;
end;

procedure slot_push(var f: slot_fifo_t; s: slot_t);
begin
  f.entry[f.count] := s;
  f.count := f.count + 1;
end;

procedure slot_pop(var f: slot_fifo_t);
begin
  for i := 0 to DEPTH - 1 do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    endif;
  end;
  undefine f.entry[f.count - 1];
  f.count := f.count - 1;
end;

procedure order_push(var f: order_t; s: slot_t);
begin
  f.entry[f.count] := s;
  f.count := f.count + 1;
end;

procedure order_pop(var f: order_t);
begin
  for i := 0 to SLOTS - 1 do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    endif;
  end;
  undefine f.entry[f.count - 1];
  f.count := f.count - 1;
end;

function listed(s: slot_t): boolean;
begin
  for q: queue_t do
    for i := 0 to SLOTS - 1 do
      if i < queue_list[q].count then
        if queue_list[q].entry[i] = s then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

-- DISPATCHER
ruleset p: proc_t; q: queue_t do
  rule "deal"
    !draining
    & exists c: 0..CONTEXTS-1 do !allocated[p * CONTEXTS + c] endexists
    & dispatch_channel[p].count < DEPTH
    & append_channel.count < DEPTH
  ==>
  var s: slot_t;
  begin
    -- lowest free context
    for c := CONTEXTS - 1 to 0 by -1 do
      if !allocated[p * CONTEXTS + c] then
        s := p * CONTEXTS + c;
      endif;
    end;

    allocated[s] := true;
    slot_queue[s] := q;
    order_push(arrival[q], s);
    slot_push(dispatch_channel[p], s);
    append_channel.entry[append_channel.count].slot := s;
    append_channel.entry[append_channel.count].queue := q;
    append_channel.count := append_channel.count + 1;
  end;
end;

rule "free"
  free_channel.count > 0
==>
var s: slot_t;
begin
  s := free_channel.entry[0];
  assert allocated[s] "free of a context that is not allocated";
  allocated[s] := false;
  undefine slot_queue[s];
  undefine last_write[s];
  undefine store_data[s];
  proc_state[s] := PROC_IDLE;
  slot_pop(free_channel);
end;

-- CONTEXT STORE
ruleset p: proc_t do
  rule "dispatch"
    dispatch_channel[p].count > 0
    & start_channel[p].count < DEPTH
  ==>
  var s: slot_t;
  begin
    s := dispatch_channel[p].entry[0];
    assert store_state[s] = STORE_EMPTY "dispatch into a context that is still in use";
    store_data[s] := 0;
    store_state[s] := STORE_LOADED;
    slot_push(start_channel[p], s);
    slot_pop(dispatch_channel[p]);
  end;

  rule "request"
    request_channel[p].count > 0
  ==>
  var s: slot_t;
  begin
    s := request_channel[p].entry[0].slot;
    assert store_state[s] = STORE_LOADED | store_state[s] = STORE_DONE
      "request performed after its completion was sent";
    store_data[s] := request_channel[p].entry[0].version;
    if !isundefined(held_done[p]) & held_before[p] > 0 then
      held_before[p] := held_before[p] - 1;
    endif;

    for i := 0 to DEPTH - 1 do
      if i + 1 < request_channel[p].count then
        request_channel[p].entry[i] := request_channel[p].entry[i + 1];
      endif;
    end;
    undefine request_channel[p].entry[request_channel[p].count - 1];
    request_channel[p].count := request_channel[p].count - 1;
  end;

  rule "done accepted"
    done_channel[p].count > 0
    & isundefined(held_done[p])
  ==>
  var s: slot_t;
  begin
    s := done_channel[p].entry[0];
    assert store_state[s] = STORE_LOADED "done for a context that is not loaded";
    store_state[s] := STORE_DONE;
    held_done[p] := s;
    if DONE_WAITS then
      held_before[p] := request_channel[p].count;
    else
      held_before[p] := 0;
    endif;
    slot_pop(done_channel[p]);
  end;

  rule "completion sent"
    !isundefined(held_done[p])
    & held_before[p] = 0
    & completion_channel.count < DEPTH
  ==>
  begin
    store_state[held_done[p]] := STORE_COMPLETED;
    slot_push(completion_channel, held_done[p]);
    undefine held_done[p];
    undefine held_before[p];
  end;
end;

rule "egress read"
  grant_channel.count > 0
  & read_channel.count < DEPTH
==>
var s: slot_t;
begin
  s := grant_channel.entry[0];
  assert store_state[s] = STORE_COMPLETED "egress read of a context that is not completed";
  read_channel.entry[read_channel.count].slot := s;
  read_channel.entry[read_channel.count].version := store_data[s];
  read_channel.count := read_channel.count + 1;
  store_state[s] := STORE_EMPTY;
  undefine store_data[s];
  slot_pop(grant_channel);
end;

-- PROCESSORS
ruleset p: proc_t do
  rule "start"
    start_channel[p].count > 0
  ==>
  var s: slot_t;
  begin
    s := start_channel[p].entry[0];
    assert proc_state[s] = PROC_IDLE "start for a context the processor holds";
    proc_state[s] := PROC_WORKING;
    last_write[s] := 0;
    slot_pop(start_channel[p]);
  end;
end;

ruleset s: slot_t do
  rule "write"
    proc_state[s] = PROC_WORKING
    & last_write[s] < WRITES
    & request_channel[proc_of(s)].count < DEPTH
  ==>
  var p: proc_t;
  begin
    p := proc_of(s);
    last_write[s] := last_write[s] + 1;
    request_channel[p].entry[request_channel[p].count].slot := s;
    request_channel[p].entry[request_channel[p].count].version := last_write[s];
    request_channel[p].count := request_channel[p].count + 1;
  end;

  rule "done"
    proc_state[s] = PROC_WORKING
    & done_channel[proc_of(s)].count < DEPTH
  ==>
  begin
    proc_state[s] := PROC_FINISHED;
    slot_push(done_channel[proc_of(s)], s);
  end;
end;

-- ORDER TRACKER
rule "append"
  append_channel.count > 0
==>
var s: slot_t;
var q: queue_t;
begin
  s := append_channel.entry[0].slot;
  q := append_channel.entry[0].queue;
  assert !listed(s) "append of a context already in a queue";
  order_push(queue_list[q], s);

  for i := 0 to DEPTH - 1 do
    if i + 1 < append_channel.count then
      append_channel.entry[i] := append_channel.entry[i + 1];
    endif;
  end;
  undefine append_channel.entry[append_channel.count - 1];
  append_channel.count := append_channel.count - 1;
end;

-- A completion can arrive before its append, so the map bit is set for an unlisted context
rule "completion"
  completion_channel.count > 0
==>
var s: slot_t;
begin
  s := completion_channel.entry[0];
  assert !completed[s] "second completion of a context";
  assert proc_state[s] = PROC_FINISHED "completion of a context still at its processor";
  completed[s] := true;
  slot_pop(completion_channel);
end;

ruleset q: queue_t do
  rule "grant"
    queue_list[q].count > 0
    & completed[queue_list[q].entry[0]]
    & grant_channel.count < DEPTH
  ==>
  var s: slot_t;
  begin
    s := queue_list[q].entry[0];
    completed[s] := false;
    order_pop(queue_list[q]);
    slot_push(grant_channel, s);
  end;
end;

-- EGRESS
rule "header leaves"
  read_channel.count > 0
  & free_channel.count < DEPTH
==>
var s: slot_t;
var q: queue_t;
begin
  s := read_channel.entry[0].slot;
  q := slot_queue[s];
  assert read_channel.entry[0].version = last_write[s] "header left without the last processor write";
  assert arrival[q].entry[0] = s "header left out of arrival order";
  order_pop(arrival[q]);
  slot_push(free_channel, s);

  for i := 0 to DEPTH - 1 do
    if i + 1 < read_channel.count then
      read_channel.entry[i] := read_channel.entry[i + 1];
    endif;
  end;
  undefine read_channel.entry[read_channel.count - 1];
  read_channel.count := read_channel.count - 1;
end;

-- DRAIN
-- Parser traffic stops at any point. Every move after that takes a header a step further,
-- so a state with a context still allocated and no move left is a deadlock.
rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "traffic resumes"
  draining
  & forall s: slot_t do !allocated[s] end
==>
begin
  draining := false;
end;

-- RESET
startstate
begin
  undefine allocated;
  undefine store_state;
  undefine store_data;
  undefine held_done;
  undefine held_before;
  undefine proc_state;
  undefine last_write;
  undefine queue_list;
  undefine completed;
  undefine dispatch_channel;
  undefine append_channel;
  undefine start_channel;
  undefine request_channel;
  undefine done_channel;
  undefine completion_channel;
  undefine grant_channel;
  undefine read_channel;
  undefine free_channel;
  undefine slot_queue;
  undefine arrival;

  for s: slot_t do
    allocated[s] := false;
    store_state[s] := STORE_EMPTY;
    proc_state[s] := PROC_IDLE;
    completed[s] := false;
  end;
  for p: proc_t do
    dispatch_channel[p].count := 0;
    start_channel[p].count := 0;
    request_channel[p].count := 0;
    done_channel[p].count := 0;
  end;
  for q: queue_t do
    queue_list[q].count := 0;
    arrival[q].count := 0;
  end;
  draining := false;
  append_channel.count := 0;
  completion_channel.count := 0;
  grant_channel.count := 0;
  read_channel.count := 0;
  free_channel.count := 0;
end;

-- PROPERTIES
invariant "allocated context is owned once"
  forall s: slot_t do
    !allocated[s] -> (store_state[s] = STORE_EMPTY & proc_state[s] = PROC_IDLE & !completed[s])
  end;

invariant "processor holds only loaded contexts"
  forall s: slot_t do
    proc_state[s] = PROC_WORKING -> store_state[s] = STORE_LOADED
  end;
