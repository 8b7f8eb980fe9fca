-- Calendar messages on flow and slot words

const
  FLOWS       : 2;
  SLOTS       : 3;
  PENDING_MAX : 2;
  AHEAD_MAX   : 3;
  GAP_MAX     : 2;
  LAG_MAX     : 1;
  NONE        : FLOWS;

  -- Fault injection for the self-test, 0 in a normal run
  FAULT : 0;

type
  flow_t        : 0..FLOWS-1;
  link_t        : 0..FLOWS;
  slot_t        : 0..SLOTS-1;
  pending_t     : 0..PENDING_MAX;
  gap_t         : 0..GAP_MAX;
  lag_t         : 0..LAG_MAX;
  outstanding_t : 0..PENDING_MAX+1;

  -- Times are slots after now, and -1 stands for every passed time. With
  -- slot_shift at 0 a slot is one cycle, so the slot of a time is the time.
  time_t : -1..AHEAD_MAX;

  -- memory words
  flow_word : record
    next_send : time_t;
    link      : link_t;
    pending   : pending_t;
  end;

  slot_word : record
    busy : boolean;
    head : link_t;
    tail : link_t;
  end;

  -- agents and their held copies
  completion_state : enum { WAITING, AT_LNK };
  completion_agent : record
    state        : completion_state;
    new_time     : time_t;
    slot         : slot_t;
    linked_at_ns : boolean;
    flow_copy    : flow_word;
    slot_copy    : slot_word;
  end;

  engine_state : enum { READING, DECIDING, DRAINED };
  engine_agent : record
    state     : engine_state;
    current   : flow_t;
    next      : link_t;
    last      : boolean;
    slot_held : boolean;
    slot_copy : slot_word;
    ahead     : slot_word;
    flow_copy : flow_word;
  end;

  reinsertion_state : enum { NOT_QUEUED, QUEUED, SLOT_READ };
  reinsertion_agent : record
    state     : reinsertion_state;
    slot      : slot_t;
    flow_copy : flow_word;
    slot_copy : slot_word;
  end;

  scrub_agent : record
    held      : boolean;
    flow      : flow_t;
    passed    : boolean;
    flow_copy : flow_word;
  end;

var
  flow_mem : array [flow_t] of flow_word;
  slot_mem : array [slot_t] of slot_word;
  linked   : array [flow_t] of boolean;
  pointer  : slot_t;
  lag      : lag_t;

  completion  : array [flow_t] of completion_agent;
  engine      : engine_agent;
  reinsertion : array [flow_t] of reinsertion_agent;
  scrub       : scrub_agent;

  -- ghost counters
  outstanding : array [flow_t] of outstanding_t;
  unreleased  : array [flow_t] of pending_t;


-- time helpers

function later(t : time_t; d : gap_t) : time_t;
var base : 0..AHEAD_MAX;
begin
  base := (t < 0 ? 0 : t);
  if base + d > AHEAD_MAX then return AHEAD_MAX; endif;
  return base + d;
end;

function place(t : time_t) : slot_t;
var d : -1..AHEAD_MAX+LAG_MAX;
begin
  d := t + lag;
  if d < 1 then d := 1; endif;
  if d > SLOTS-1 then d := SLOTS-1; endif;
  return (pointer + d) % SLOTS;
end;

procedure age(var t : time_t);
begin
  if t >= 0 then t := t - 1; endif;
end;

procedure age_word(var w : flow_word);
begin
  age(w.next_send);
end;


-- ordered B port

procedure write_flow(f : flow_t; w : flow_word);
begin
  if flow_mem[f].next_send > 0 & w.next_send < flow_mem[f].next_send then
    error "a future next-send time moved back";
  endif;
  flow_mem[f] := w;

  -- merge into held copies
  if FAULT != 4 then
    if completion[f].state != WAITING then completion[f].flow_copy := w; endif;
    if engine.state = DECIDING & engine.current = f then engine.flow_copy := w; endif;
    if reinsertion[f].state != NOT_QUEUED then reinsertion[f].flow_copy := w; endif;
    if scrub.held & scrub.flow = f then scrub.flow_copy := w; endif;
  endif;
end;


-- The release writes no flow word. Pending and link mean nothing while the
-- linked flag is clear and an insertion writes both, so the model leaves
-- them undefined and any read of them is an error.
procedure forget(f : flow_t);
begin
  undefine flow_mem[f].pending;
  undefine flow_mem[f].link;
  if completion[f].state != WAITING then
    undefine completion[f].flow_copy.pending;
    undefine completion[f].flow_copy.link;
  endif;
  if scrub.held & scrub.flow = f then
    undefine scrub.flow_copy.pending;
    undefine scrub.flow_copy.link;
  endif;
end;


-- ordered C port

procedure write_slot(s : slot_t; w : slot_word);
begin
  slot_mem[s] := w;
  if FAULT != 4 then
    for f : flow_t do
      if completion[f].state = AT_LNK & completion[f].slot = s then
        completion[f].slot_copy := w;
      endif;
      if reinsertion[f].state = SLOT_READ & reinsertion[f].slot = s then
        reinsertion[f].slot_copy := w;
      endif;
    endfor;
    if engine.slot_held & pointer = s then engine.slot_copy := w; endif;
    if (pointer + 1) % SLOTS = s then engine.ahead := w; endif;
  endif;
end;

-- insert at the slot head
procedure insert_head(f : flow_t; s : slot_t; old : slot_word; var w : flow_word);
var new_word : slot_word;
begin
  if s = pointer then
    error "insertion into the slot being drained";
  endif;
  new_word.busy := true;
  new_word.head := f;
  if old.busy then
    if old.tail = NONE | old.head = NONE then
      error "busy slot word without head or tail";
    endif;
    new_word.tail := old.tail;
    w.link := old.head;
  else
    new_word.tail := f;
    w.link := NONE;
  endif;
  write_slot(s, new_word);
end;


-- completion of a flow

-- NS and SRD are one step here. Anything that falls between them in the
-- design is merged into the held words all the same.
ruleset f : flow_t; g : gap_t do
  rule "NS and SRD read the flow and slot words"
    completion[f].state = WAITING
  ==>
  begin
    completion[f].flow_copy := flow_mem[f];
    completion[f].new_time := later(completion[f].flow_copy.next_send, g);
    completion[f].slot := place(completion[f].new_time);
    completion[f].slot_copy := slot_mem[completion[f].slot];
    completion[f].linked_at_ns := linked[f];
    outstanding[f] := outstanding[f] + 1;
    completion[f].state := AT_LNK;
  endrule;
endruleset;

ruleset f : flow_t do

  -- Insert, merge or drop is decided here on the linked flag, not at NS,
  -- because the engine can release the flow between the two.
  rule "LNK inserts, merges or drops"
    completion[f].state = AT_LNK
  ==>
  var w : flow_word; is_linked : boolean;
  begin
    w := completion[f].flow_copy;
    is_linked := linked[f];
    if FAULT = 1 then is_linked := completion[f].linked_at_ns; endif;

    -- insert an unlinked flow
    if !is_linked then
      if linked[f] then error "insertion of a linked flow"; endif;
      if unreleased[f] != 0 then
        error "unlinked flow with unreleased completions";
      endif;
      w.next_send := completion[f].new_time;
      w.pending := 1;
      insert_head(f, completion[f].slot, completion[f].slot_copy, w);
      write_flow(f, w);
      linked[f] := true;
      unreleased[f] := 1;
    -- merge into a linked flow
    elsif !linked[f] then
      error "merge into an unlinked flow";
    elsif w.pending < PENDING_MAX then
      if w.pending = 0 then error "linked flow without pending segments"; endif;
      w.next_send := completion[f].new_time;
      w.pending := w.pending + 1;
      write_flow(f, w);
      unreleased[f] := unreleased[f] + 1;
    else
      -- A drop writes only the rate, which this model does not carry
      write_flow(f, w);
      outstanding[f] := outstanding[f] - 1;
    endif;

    completion[f].state := WAITING;
    undefine completion[f].new_time;
    undefine completion[f].slot;
    undefine completion[f].linked_at_ns;
    undefine completion[f].flow_copy;
    undefine completion[f].slot_copy;
  endrule;
endruleset;


-- release engine

-- The link is taken at the read, because the read data drives the next
-- address. The decision waits a cycle and works on the merged copy.
rule "engine reads a flow word"
  engine.state = READING
==>
begin
  if !linked[engine.current] then error "engine reached an unlinked flow"; endif;
  engine.flow_copy := flow_mem[engine.current];
  engine.next := engine.flow_copy.link;
  engine.last := engine.current = engine.slot_copy.tail;
  engine.state := DECIDING;
endrule;

rule "engine releases or reinserts"
  engine.state = DECIDING
==>
var f : flow_t; empty : slot_word;
begin
  f := engine.current;
  if !linked[f] then error "engine decides on an unlinked flow"; endif;
  if engine.flow_copy.pending = 0 then
    error "linked flow without pending segments";
  endif;

  -- queue a reinsertion
  if engine.flow_copy.pending = 1 & engine.flow_copy.next_send > 1 then
    if reinsertion[f].state != NOT_QUEUED then
      error "flow queued for reinsertion twice";
    endif;
    reinsertion[f].state := QUEUED;
    reinsertion[f].slot := place(engine.flow_copy.next_send);
    reinsertion[f].flow_copy := engine.flow_copy;
  -- release the flow
  else
    if engine.flow_copy.pending != unreleased[f] then
      error "descriptor count is not the completions counted since the last one";
    endif;
    if flow_mem[f].pending = 1 & flow_mem[f].next_send > 1 then
      error "single segment released more than a slot early";
    endif;
    outstanding[f] := outstanding[f] - engine.flow_copy.pending;
    unreleased[f] := 0;
    linked[f] := false;
    forget(f);
  endif;
  undefine engine.flow_copy;

  -- walk on or clear the slot
  if engine.last then
    empty.busy := false;
    empty.head := NONE;
    empty.tail := NONE;
    engine.slot_held := false;
    undefine engine.slot_copy;
    undefine engine.current;
    write_slot(pointer, empty);
    engine.state := DRAINED;
  else
    if engine.next = NONE then error "chain ends before the slot tail"; endif;
    engine.current := engine.next;
    engine.state := READING;
  endif;
  undefine engine.next;
  undefine engine.last;
endrule;

-- The pointer waits for any insertion already aimed at the next slot, or
-- that insertion would land in the slot being drained.
rule "engine moves to the next slot"
  engine.state = DRAINED & lag > 0 &
  (FAULT = 2 |
   forall f : flow_t do
     !(completion[f].state = AT_LNK & completion[f].slot = (pointer + 1) % SLOTS) &
     !(reinsertion[f].state != NOT_QUEUED & reinsertion[f].slot = (pointer + 1) % SLOTS)
   endforall)
==>
begin
  pointer := (pointer + 1) % SLOTS;
  lag := lag - 1;
  engine.slot_copy := engine.ahead;
  engine.slot_held := true;
  engine.ahead := slot_mem[(pointer + 1) % SLOTS];
  if engine.slot_copy.busy then
    engine.current := engine.slot_copy.head;
    engine.state := READING;
  else
    engine.slot_held := false;
    undefine engine.slot_copy;
    engine.state := DRAINED;
  endif;
endrule;


-- reinsertion queue

ruleset f : flow_t do
  rule "reinsertion reads the slot word"
    reinsertion[f].state = QUEUED
  ==>
  begin
    reinsertion[f].slot_copy := slot_mem[reinsertion[f].slot];
    reinsertion[f].state := SLOT_READ;
  endrule;

  rule "reinsertion links the flow"
    reinsertion[f].state = SLOT_READ
  ==>
  var w : flow_word;
  begin
    if !linked[f] then error "reinsertion of an unlinked flow"; endif;
    w := reinsertion[f].flow_copy;
    insert_head(f, reinsertion[f].slot, reinsertion[f].slot_copy, w);
    write_flow(f, w);
    reinsertion[f].state := NOT_QUEUED;
    undefine reinsertion[f].slot;
    undefine reinsertion[f].flow_copy;
    undefine reinsertion[f].slot_copy;
  endrule;
endruleset;


-- scrub

rule "scrub reads a flow word"
  !scrub.held
==>
begin
  scrub.flow_copy := flow_mem[scrub.flow];
  scrub.held := true;
  if FAULT = 3 then scrub.passed := scrub.flow_copy.next_send < 0; endif;
endrule;

-- The passed test is made again on the merged copy at the write, because a
-- completion can move the time ahead after the scrub's read.
rule "scrub raises a passed next-send time"
  scrub.held
==>
var w : flow_word;
begin
  w := scrub.flow_copy;
  if FAULT = 3 then
    if scrub.passed then
      w.next_send := 0;
      write_flow(scrub.flow, w);
    endif;
  elsif w.next_send < 0 then
    w.next_send := 0;
    write_flow(scrub.flow, w);
  endif;
  scrub.held := false;
  undefine scrub.flow_copy;
  undefine scrub.passed;
  scrub.flow := (scrub.flow + 1) % FLOWS;
endrule;


-- time

rule "time reaches the next slot"
  lag < LAG_MAX
==>
begin
  lag := lag + 1;
  for f : flow_t do
    age_word(flow_mem[f]);
    if completion[f].state != WAITING then
      age(completion[f].new_time);
      age_word(completion[f].flow_copy);
    endif;
    if reinsertion[f].state != NOT_QUEUED then
      age_word(reinsertion[f].flow_copy);
    endif;
  endfor;
  if engine.state = DECIDING then age_word(engine.flow_copy); endif;
  if scrub.held then age_word(scrub.flow_copy); endif;
endrule;


startstate
begin
  -- clear flows and agents
  for f : flow_t do
    flow_mem[f].next_send := -1;
    undefine flow_mem[f].link;
    undefine flow_mem[f].pending;
    linked[f] := false;
    completion[f].state := WAITING;
    undefine completion[f].new_time;
    undefine completion[f].slot;
    undefine completion[f].linked_at_ns;
    undefine completion[f].flow_copy;
    undefine completion[f].slot_copy;
    reinsertion[f].state := NOT_QUEUED;
    undefine reinsertion[f].slot;
    undefine reinsertion[f].flow_copy;
    undefine reinsertion[f].slot_copy;
    outstanding[f] := 0;
    unreleased[f] := 0;
  endfor;
  -- clear slots
  for s : slot_t do
    slot_mem[s].busy := false;
    slot_mem[s].head := NONE;
    slot_mem[s].tail := NONE;
  endfor;
  -- park engine and scrub
  pointer := 0;
  lag := 0;
  engine.state := DRAINED;
  undefine engine.current;
  undefine engine.next;
  undefine engine.last;
  engine.slot_held := false;
  undefine engine.slot_copy;
  engine.ahead := slot_mem[1];
  undefine engine.flow_copy;
  scrub.held := false;
  scrub.flow := 0;
  undefine scrub.passed;
  undefine scrub.flow_copy;
endstartstate;


-- chain walks

-- find the unwalked chain head
function live_head(s : slot_t) : link_t;
begin
  if s = pointer then
    switch engine.state
    case READING:
      return engine.current;
    case DECIDING:
      if engine.last then return NONE; endif;
      return engine.next;
    else
      return NONE;
    endswitch;
  endif;
  if slot_mem[s].busy then return slot_mem[s].head; endif;
  return NONE;
end;

-- check a chain reaches its tail
function chain_ok(s : slot_t) : boolean;
var c : link_t; steps : 0..FLOWS+1;
begin
  c := live_head(s);
  steps := 0;
  while c != NONE do
    if steps = FLOWS then return false; endif;
    if c = slot_mem[s].tail then return true; endif;
    c := flow_mem[c].link;
    steps := steps + 1;
  endwhile;
  return live_head(s) = NONE;
end;

-- count the places of a flow
function places(f : flow_t) : 0..SLOTS+2;
var n : 0..SLOTS+2; c : link_t; steps : 0..FLOWS+1;
begin
  n := 0;
  for s : slot_t do
    c := live_head(s);
    steps := 0;
    while c != NONE & steps < FLOWS do
      if c = f then n := n + 1; endif;
      if c = slot_mem[s].tail then c := NONE; else c := flow_mem[c].link; endif;
      steps := steps + 1;
    endwhile;
  endfor;
  if reinsertion[f].state != NOT_QUEUED then n := n + 1; endif;
  if engine.state = DECIDING & engine.current = f then n := n + 1; endif;
  return n;
end;


-- properties

invariant "every chain reaches its slot tail"
  forall s : slot_t do chain_ok(s) endforall;

invariant "a flow is in one slot exactly when its linked flag is set"
  forall f : flow_t do places(f) = (linked[f] ? 1 : 0) endforall;

invariant "every held word is the newest"
  forall f : flow_t do
    (completion[f].state = WAITING | (completion[f].flow_copy = flow_mem[f] &
       (completion[f].state != AT_LNK |
        completion[f].slot_copy = slot_mem[completion[f].slot]))) &
    (reinsertion[f].state = NOT_QUEUED | (reinsertion[f].flow_copy = flow_mem[f] &
       (reinsertion[f].state != SLOT_READ |
        reinsertion[f].slot_copy = slot_mem[reinsertion[f].slot])))
  endforall &
  (engine.state != DECIDING | engine.flow_copy = flow_mem[engine.current]) &
  (!engine.slot_held | engine.slot_copy = slot_mem[pointer]) &
  engine.ahead = slot_mem[(pointer + 1) % SLOTS] &
  (!scrub.held | scrub.flow_copy = flow_mem[scrub.flow]);

invariant "every completion is in flight, pending or released"
  forall f : flow_t do
    outstanding[f] = (completion[f].state != WAITING ? 1 : 0) + unreleased[f] &
    (linked[f] ? flow_mem[f].pending = unreleased[f] & unreleased[f] > 0
               : unreleased[f] = 0)
  endforall;

liveness "every flow can drain"
  forall f : flow_t do !linked[f] & completion[f].state = WAITING endforall;

-- covers

cover "completion at LNK finds its flow released since NS"
  exists f : flow_t do
    completion[f].state = AT_LNK & completion[f].linked_at_ns & !linked[f]
  endexists;
cover "engine decides on a flow whose completion waits at LNK"
  engine.state = DECIDING & completion[engine.current].state = AT_LNK;
cover "completion dropped at the saturation count"
  exists f : flow_t do
    completion[f].state = AT_LNK & linked[f] & flow_mem[f].pending = PENDING_MAX
  endexists;
cover "insertion aimed at the slot read ahead"
  exists f : flow_t do
    completion[f].state = AT_LNK & completion[f].slot = (pointer + 1) % SLOTS
  endexists;
cover "pointer waits for an insertion"
  engine.state = DRAINED & lag > 0 &
  exists f : flow_t do
    completion[f].state = AT_LNK & completion[f].slot = (pointer + 1) % SLOTS
  endexists;
cover "reinsertion and completion aimed at one slot"
  exists f : flow_t do exists g : flow_t do
    reinsertion[f].state != NOT_QUEUED & completion[g].state = AT_LNK &
    reinsertion[f].slot = completion[g].slot
  endexists endexists;
cover "scrub holds a word that LNK writes"
  scrub.held & completion[scrub.flow].state = AT_LNK;
cover "two flows in one slot"
  exists s : slot_t do
    slot_mem[s].busy & slot_mem[s].head != slot_mem[s].tail
  endexists;
