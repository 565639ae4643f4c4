-- SIZES
const
  PROCS: 2;
  CONTEXTS: 2;
  QUEUES: 2;
  SLOTS: PROCS * CONTEXTS;
  DEALT_SLOTS: 3;                  -- the second processor uses one context only
  REQUEST_DEPTH: 2;
  HOLD_AFTER: 2;                   -- lost cycles before read_hold rises (4 in the design)
                                   -- seen by the arbiter one cycle later, as in the design
  NOTE_CYCLES: 3;

  -- Each of these is true in the design. make model-fail sets one false at a time.
  DONE_WAITS: true;                -- done waits for the requests accepted up to its cycle
  LINK_NOTES: true;                -- head advance takes a link still on its way to the regfile
  MARKER_AT_ADVANCE: true;         -- new head marker set one cycle before its lookup

type
  proc_t: 0..PROCS-1;
  context_t: 0..CONTEXTS-1;
  queue_t: 0..QUEUES-1;
  slot_t: 0..SLOTS-1;
  depth_t: 0..REQUEST_DEPTH;
  hold_t: 0..HOLD_AFTER;
  age_t: 0..NOTE_CYCLES;
  order_count_t: 0..SLOTS;

  -- processor action: idle, write, done, or write and done of one context
  action_t: 0..(3 * CONTEXTS);
  deal_t: 0..(PROCS * QUEUES);     -- last value is no deal
  grant_t: 0..QUEUES;              -- last value is no grant

  owner_t: enum { FREE, DEALT, WORKING, FINISHED, GRANTED, LEAVING };

  note_t: record
    valid: boolean;
    old_tail: slot_t;
    new_slot: slot_t;
    age: age_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    link: slot_t;
  end;

  store_t: record
    buffer_valid: boolean;                 -- write buffer, one header of this processor
    buffer_context: context_t;
    buffer_beat: 0..1;
    lost: hold_t;
    read_hold: boolean;
    request_count: depth_t;
    request_context: array [0..REQUEST_DEPTH-1] of context_t;
    done_waiting: boolean;
    done_context: context_t;
    done_count: depth_t;
    lane_valid: boolean;                   -- completion lane register
    lane_context: context_t;
  end;

  state_t: record
    -- DISPATCHER
    append_valid: boolean;
    append_slot: slot_t;
    append_queue: queue_t;
    appended_last: boolean;

    -- CONTEXT STORES
    store: array [proc_t] of store_t;
    word: array [slot_t] of boolean;       -- beat 1 word holds the processor write

    -- ORDER TRACKER
    read_hold_q: array [proc_t] of boolean;  -- each store's read_hold, registered beside the arbiter
    map: array [slot_t] of boolean;
    marker: array [slot_t] of boolean;
    link: array [slot_t] of slot_t;
    head: array [queue_t] of slot_t;
    tail: array [queue_t] of slot_t;
    nonempty: array [queue_t] of boolean;
    head_done: array [queue_t] of boolean;
    lookup: array [queue_t] of boolean;
    write_now: write_t;
    write_next: write_t;
    note: array [0..1] of note_t;

    -- GRANT AND EGRESS READ
    grant_valid: boolean;
    grant_queue: queue_t;
    grant_slot: slot_t;
    grant_link: slot_t;
    beat1_valid: boolean;
    beat1_slot: slot_t;
  end;

  order_t: record
    count: order_count_t;
    entry: array [0..SLOTS-1] of slot_t;
  end;

var
  hw: state_t;

  -- REFERENCE
  owner: array [slot_t] of owner_t;
  wrote: array [slot_t] of boolean;
  slot_queue: array [slot_t] of queue_t;
  arrival: array [queue_t] of order_t;
  draining: boolean;

-- FUNCTIONS
function proc_of(s: slot_t): proc_t;
begin
  return s / CONTEXTS;
end;

function slot_of(p: proc_t; c: context_t): slot_t;
begin
  return p * CONTEXTS + c;
end;

function action_context(a: action_t): context_t;
begin
  return (a - 1) % CONTEXTS;
end;

function action_writes(a: action_t): boolean;
begin
  return a != 0 & ((a - 1) / CONTEXTS = 0 | (a - 1) / CONTEXTS = 2);
end;

function action_done(a: action_t): boolean;
begin
  return a != 0 & (a - 1) / CONTEXTS >= 1;
end;

function action_ok(p: proc_t; a: action_t): boolean;
var s: slot_t;
begin
  if a = 0 then
    return true;
  endif;
  s := slot_of(p, action_context(a));
  if owner[s] != WORKING then
    return false;
  endif;
  if action_writes(a) & (wrote[s] | hw.store[p].request_count = REQUEST_DEPTH) then
    return false;
  endif;
  if action_done(a) & hw.store[p].done_waiting then
    return false;
  endif;
  return true;
end;

function deal_ok(d: deal_t): boolean;
var p: proc_t;
begin
  if d = PROCS * QUEUES then
    return true;
  endif;
  p := d / QUEUES;
  return !draining
    & !hw.store[p].buffer_valid
    & !hw.append_valid
    & exists c: context_t do slot_of(p, c) < DEALT_SLOTS & owner[slot_of(p, c)] = FREE endexists;
end;

function append_ok(go: boolean): boolean;
begin
  return !go | (hw.append_valid & !hw.appended_last);
end;

function eligible(q: queue_t): boolean;
begin
  return hw.nonempty[q]
    & hw.head_done[q]
    & !hw.grant_valid
    & !hw.read_hold_q[proc_of(hw.head[q])];
end;

function grant_ok(g: grant_t): boolean;
begin
  return g = QUEUES | eligible(g);
end;

function leaving(): boolean;
begin
  return exists s: slot_t do owner[s] = LEAVING endexists;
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

-- CLOCK EDGE
procedure clock(deal: deal_t; append_go: boolean; action0: action_t; action1: action_t;
                grant: grant_t; free_go: boolean);
var o: state_t;
var action: array [proc_t] of action_t;
var issued: array [proc_t] of boolean;
var accepted: array [proc_t] of boolean;
var s: slot_t;
var x: slot_t;
var h: slot_t;
var q: queue_t;
var c: context_t;
var count: depth_t;
var link: slot_t;
var append_fire: boolean;
var taken: boolean;
var placed: boolean;
var free_slot: slot_t;
var new_head: slot_t;
var lost_cycle: boolean;
begin
  o := hw;
  if free_go then
    for k := SLOTS - 1 to 0 by -1 do
      if owner[k] = LEAVING then
        free_slot := k;
      endif;
    end;
  endif;
  action[0] := action0;
  action[1] := action1;
  append_fire := append_go & o.append_valid;

  -- SRAM PAIR SELECT
  for p: proc_t do
    issued[p] := false;
    lost_cycle := false;

    if o.grant_valid & proc_of(o.grant_slot) = p then
      assert owner[o.grant_slot] = GRANTED "egress read of a context that is not granted";
      lost_cycle := o.store[p].buffer_valid;
    elsif o.beat1_valid & proc_of(o.beat1_slot) = p then
      s := o.beat1_slot;
      assert owner[s] = GRANTED "egress read of a context that is not granted";
      assert o.word[s] = wrote[s] "header left without the last processor write";
      owner[s] := LEAVING;
      lost_cycle := o.store[p].buffer_valid;
    elsif o.store[p].request_count > 0
          & (o.store[p].done_waiting | !o.store[p].buffer_valid) then
      s := slot_of(p, o.store[p].request_context[0]);
      assert owner[s] = WORKING | owner[s] = FINISHED "processor write after its context was granted";
      hw.word[s] := true;
      issued[p] := true;
      lost_cycle := o.store[p].buffer_valid;
    elsif o.store[p].buffer_valid then
      s := slot_of(p, o.store[p].buffer_context);
      assert owner[s] = DEALT "dispatch write into a context that is in use";
      if o.store[p].buffer_beat = 0 then
        hw.store[p].buffer_beat := 1;
      else
        hw.word[s] := false;
        owner[s] := WORKING;
        hw.store[p].buffer_valid := false;
        undefine hw.store[p].buffer_context;
        undefine hw.store[p].buffer_beat;
      endif;
    endif;

    -- read_hold
    if !o.store[p].buffer_valid then
      hw.store[p].lost := 0;
    elsif lost_cycle & o.store[p].lost < HOLD_AFTER then
      hw.store[p].lost := o.store[p].lost + 1;
    endif;
    hw.store[p].read_hold := hw.store[p].lost = HOLD_AFTER;
    hw.read_hold_q[p] := o.store[p].read_hold;

    if issued[p] then
      for i := 0 to REQUEST_DEPTH - 1 do
        if i + 1 < o.store[p].request_count then
          hw.store[p].request_context[i] := o.store[p].request_context[i + 1];
        endif;
      end;
      undefine hw.store[p].request_context[o.store[p].request_count - 1];
      hw.store[p].request_count := o.store[p].request_count - 1;
    endif;
  end;

  -- PROCESSOR REQUESTS AND DONES
  for p: proc_t do
    accepted[p] := false;
    hw.store[p].lane_valid := false;
    undefine hw.store[p].lane_context;

    if action_writes(action[p]) then
      c := action_context(action[p]);
      wrote[slot_of(p, c)] := true;
      hw.store[p].request_context[hw.store[p].request_count] := c;
      hw.store[p].request_count := hw.store[p].request_count + 1;
      accepted[p] := true;
    endif;

    if o.store[p].done_waiting then
      if issued[p] then
        hw.store[p].done_count := o.store[p].done_count - 1;
        if o.store[p].done_count = 1 then
          hw.store[p].lane_valid := true;
          hw.store[p].lane_context := o.store[p].done_context;
          hw.store[p].done_waiting := false;
          undefine hw.store[p].done_context;
          undefine hw.store[p].done_count;
        endif;
      endif;
    elsif action_done(action[p]) then
      c := action_context(action[p]);
      owner[slot_of(p, c)] := FINISHED;
      -- a request accepted in the done's own cycle counts as earlier
      count := hw.store[p].request_count;
      if !DONE_WAITS then
        count := 0;
      endif;
      if count = 0 then
        hw.store[p].lane_valid := true;
        hw.store[p].lane_context := c;
      else
        hw.store[p].done_waiting := true;
        hw.store[p].done_context := c;
        hw.store[p].done_count := count;
      endif;
    endif;
  end;

  -- REGFILE WRITE
  -- A read in this cycle still returns the old word.
  if o.write_now.valid then
    hw.link[o.write_now.slot] := o.write_now.link;
  endif;
  hw.write_now := o.write_next;
  hw.write_next.valid := false;
  undefine hw.write_next.slot;
  undefine hw.write_next.link;

  -- NOTE AGEING
  for n := 0 to 1 do
    if o.note[n].valid then
      if o.note[n].age + 1 = NOTE_CYCLES then
        hw.note[n].valid := false;
        undefine hw.note[n].old_tail;
        undefine hw.note[n].new_slot;
        undefine hw.note[n].age;
      else
        hw.note[n].age := o.note[n].age + 1;
      endif;
    endif;
  end;

  -- HEAD ADVANCE
  if o.grant_valid then
    q := o.grant_queue;
    h := o.grant_slot;
    link := o.grant_link;
    if LINK_NOTES then
      for n := 0 to 1 do
        if o.note[n].valid & o.note[n].old_tail = h then
          link := o.note[n].new_slot;
        endif;
      end;
    endif;

    taken := false;
    if link = h then
      if append_fire & o.append_queue = q then
        new_head := o.append_slot;
        taken := true;
      else
        hw.nonempty[q] := false;
        undefine hw.head[q];
        undefine hw.tail[q];
      endif;
    else
      new_head := link;
      taken := true;
    endif;

    if taken then
      hw.head[q] := new_head;
      if MARKER_AT_ADVANCE then
        hw.marker[new_head] := true;
      endif;
      hw.lookup[q] := true;
    endif;

    hw.map[h] := false;
    hw.marker[h] := false;
    hw.head_done[q] := false;
    hw.beat1_valid := true;
    hw.beat1_slot := h;
  else
    hw.beat1_valid := false;
    undefine hw.beat1_slot;
  endif;

  -- LOOKUP
  for l: queue_t do
    if o.lookup[l] then
      hw.lookup[l] := false;
      if o.map[o.head[l]] then
        hw.head_done[l] := true;
      endif;
      if !MARKER_AT_ADVANCE then
        hw.marker[o.head[l]] := true;
      endif;
    endif;
  end;

  -- COMPLETION LANES
  for p: proc_t do
    if o.store[p].lane_valid then
      x := slot_of(p, o.store[p].lane_context);
      assert !o.map[x] "completion finds its map bit set";
      assert owner[x] = FINISHED "completion of a context that is not finished";
      hw.map[x] := true;
      if o.marker[x] then
        hw.head_done[slot_queue[x]] := true;
      endif;
    endif;
  end;

  -- APPEND
  if append_fire then
    s := o.append_slot;
    q := o.append_queue;
    assert !o.marker[s] "append finds its marker set";
    hw.write_now.valid := true;
    hw.write_now.slot := s;
    hw.write_now.link := s;
    if o.nonempty[q] then
      hw.write_next.valid := true;
      hw.write_next.slot := o.tail[q];
      hw.write_next.link := s;
      placed := false;
      for n := 0 to 1 do
        if !placed & !hw.note[n].valid then
          hw.note[n].valid := true;
          hw.note[n].old_tail := o.tail[q];
          hw.note[n].new_slot := s;
          hw.note[n].age := 0;
          placed := true;
        endif;
      end;
      assert placed "no free link note";
    else
      hw.head[q] := s;
      hw.nonempty[q] := true;
      hw.marker[s] := true;
      hw.lookup[q] := true;
    endif;
    hw.tail[q] := s;
    hw.append_valid := false;
    undefine hw.append_slot;
    undefine hw.append_queue;
  endif;
  hw.appended_last := append_fire;

  -- GRANT
  if grant != QUEUES then
    q := grant;
    h := o.head[q];
    assert arrival[q].entry[0] = h "grant out of arrival order";
    assert owner[h] = FINISHED "grant of a context that is not finished";
    order_pop(arrival[q]);
    owner[h] := GRANTED;
    hw.grant_valid := true;
    hw.grant_queue := q;
    hw.grant_slot := h;
    assert !isundefined(o.link[h]) "grant reads an entry before its write landed";
    hw.grant_link := o.link[h];
  else
    hw.grant_valid := false;
    undefine hw.grant_queue;
    undefine hw.grant_slot;
    undefine hw.grant_link;
  endif;

  -- DEAL
  if deal != PROCS * QUEUES then
    c := CONTEXTS - 1;
    for k := CONTEXTS - 1 to 0 by -1 do
      if slot_of(deal / QUEUES, k) < DEALT_SLOTS & owner[slot_of(deal / QUEUES, k)] = FREE then
        c := k;
      endif;
    end;
    s := slot_of(deal / QUEUES, c);
    q := deal % QUEUES;
    owner[s] := DEALT;
    wrote[s] := false;
    slot_queue[s] := q;
    order_push(arrival[q], s);
    hw.store[deal / QUEUES].buffer_valid := true;
    hw.store[deal / QUEUES].buffer_context := c;
    hw.store[deal / QUEUES].buffer_beat := 0;
    hw.append_valid := true;
    hw.append_slot := s;
    hw.append_queue := q;
  endif;

  -- FREE
  if free_go then
    x := free_slot;
    assert !hw.map[x] & !hw.marker[x] "free of a context still marked in the tracker";
    owner[x] := FREE;
    undefine wrote[x];
    undefine slot_queue[x];
    undefine hw.word[x];
    undefine hw.link[x];
  endif;
end;

-- TRAFFIC
-- One processor acts in a cycle. The two share only the completion lanes, which are independent.
ruleset deal: deal_t; append_go: boolean; actor: proc_t; act: action_t; grant: grant_t; free_go: boolean do
  rule "cycle"
    !draining
    & (act != 0 | actor = 0)
    & deal_ok(deal)
    & append_ok(append_go)
    & action_ok(actor, act)
    & grant_ok(grant)
    & (!free_go | leaving())
  ==>
  begin
    if actor = 0 then
      clock(deal, append_go, act, 0, grant, free_go);
    else
      clock(deal, append_go, 0, act, grant, free_go);
    endif;
  end;
end;

-- DRAIN
-- Traffic stops for good at any point and the outside then takes every step at once.
-- A drain that comes back to the same state with a context allocated is a deadlock.
rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining
  & exists s: slot_t do owner[s] != FREE endexists
==>
var action: array [proc_t] of action_t;
var grant: grant_t;
begin
  for p: proc_t do
    action[p] := 0;
    for c := CONTEXTS - 1 to 0 by -1 do
      if owner[slot_of(p, c)] = WORKING & !hw.store[p].done_waiting then
        action[p] := CONTEXTS + 1 + c;
      endif;
    end;
  end;
  grant := QUEUES;
  for q := QUEUES - 1 to 0 by -1 do
    if eligible(q) then
      grant := q;
    endif;
  end;
  clock(PROCS * QUEUES, hw.append_valid & !hw.appended_last, action[0], action[1], grant, leaving());
end;

rule "traffic resumes"
  draining
  & forall s: slot_t do owner[s] = FREE endforall
==>
begin
  draining := false;
end;

-- RESET
startstate
begin
  undefine hw;
  undefine owner;
  undefine wrote;
  undefine slot_queue;
  undefine arrival;

  hw.append_valid := false;
  hw.appended_last := false;
  for p: proc_t do
    hw.store[p].buffer_valid := false;
    hw.store[p].lost := 0;
    hw.store[p].read_hold := false;
    hw.read_hold_q[p] := false;
    hw.store[p].request_count := 0;
    hw.store[p].done_waiting := false;
    hw.store[p].lane_valid := false;
  end;
  for s: slot_t do
    hw.map[s] := false;
    hw.marker[s] := false;
    owner[s] := FREE;
  end;
  for q: queue_t do
    hw.nonempty[q] := false;
    hw.head_done[q] := false;
    hw.lookup[q] := false;
    arrival[q].count := 0;
  end;
  hw.write_now.valid := false;
  hw.write_next.valid := false;
  hw.note[0].valid := false;
  hw.note[1].valid := false;
  hw.grant_valid := false;
  hw.beat1_valid := false;
  draining := false;
end;

-- PROPERTIES
invariant "head done only on a nonempty queue"
  forall q: queue_t do hw.head_done[q] -> hw.nonempty[q] end;

invariant "queue head is the oldest header of its source"
  forall q: queue_t do
    (hw.nonempty[q] & !(hw.grant_valid & hw.grant_queue = q))
      -> (arrival[q].count > 0 & hw.head[q] = arrival[q].entry[0])
  end;

invariant "free context holds no tracker state"
  forall s: slot_t do
    owner[s] = FREE -> (!hw.map[s] & !hw.marker[s])
  end;
