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
    deferred  : boolean;
    pending   : pending_t;
  end;

  slot_word : record
    busy : boolean;
    head : link_t;
    tail : link_t;
  end;

  -- agents and their held copies
  -- A completion decides at NS. Only an insertion goes on to place the flow,
  -- read the slot word and write the head.
  completion_state : enum { WAITING, FETCHED, PLACING, HEAD_READ };
  completion_agent : record
    state        : completion_state;
    new_time     : time_t;
    slot         : slot_t;
    deferred     : boolean;
    linked_at_ns : boolean;
    flow_copy    : flow_word;
    slot_copy    : slot_word;
  end;

  engine_state : enum { SLOT_WAIT, READING, DECIDING, DRAINED };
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
    deferred  : boolean;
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
  first_due   : array [flow_t] of time_t;


-- time arithmetic

function later(t : time_t; d : gap_t) : time_t;
var base : 0..AHEAD_MAX;
begin
  base := (t < 0 ? 0 : t);
  if base + d > AHEAD_MAX then return AHEAD_MAX; endif;
  return base + d;
end;

-- Place a flow from the unclamped slot distance. Beyond the span it goes to
-- the last slot with the deferred bit, so the walk places it again.
procedure place(t : time_t; var s : slot_t; var deferred : boolean);
var d : -1..AHEAD_MAX+LAG_MAX;
begin
  d := t + lag;
  deferred := d > SLOTS-1;
  if d < 1 then d := 1; endif;
  if d > SLOTS-1 then d := SLOTS-1; endif;
  s := (pointer + d) % SLOTS;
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
  undefine flow_mem[f].deferred;
  undefine first_due[f];
  if completion[f].state != WAITING then
    undefine completion[f].flow_copy.pending;
    undefine completion[f].flow_copy.link;
    undefine completion[f].flow_copy.deferred;
  endif;
  if scrub.held & scrub.flow = f then
    undefine scrub.flow_copy.pending;
    undefine scrub.flow_copy.link;
    undefine scrub.flow_copy.deferred;
  endif;
end;


-- ordered C port

procedure write_slot(s : slot_t; w : slot_word);
begin
  slot_mem[s] := w;
  if FAULT != 4 then
    for f : flow_t do
      if completion[f].state = HEAD_READ & completion[f].slot = s then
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
  if s = pointer & engine.state != SLOT_WAIT then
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

-- Fetch the flow word and the linked flag ahead of NS. Anything that falls
-- between the fetch and NS is merged into the held word all the same.
ruleset f : flow_t do
  rule "NS fetches the flow word"
    completion[f].state = WAITING
  ==>
  begin
    completion[f].flow_copy := flow_mem[f];
    completion[f].linked_at_ns := linked[f];
    outstanding[f] := outstanding[f] + 1;
    completion[f].state := FETCHED;
  endrule;
endruleset;

-- Insert, merge or drop is decided at NS on the flag as it is then, because
-- the engine can release the flow after the fetch. The update goes into every
-- held word at once.
ruleset f : flow_t; g : gap_t do
  rule "NS inserts, merges or drops"
    completion[f].state = FETCHED
  ==>
  var w : flow_word; is_linked : boolean;
  begin
    w := completion[f].flow_copy;
    is_linked := linked[f];
    if FAULT = 1 then is_linked := completion[f].linked_at_ns; endif;
    completion[f].new_time := later(w.next_send, g);
    undefine completion[f].linked_at_ns;

    -- insert an unlinked flow
    if !is_linked then
      if linked[f] then error "insertion of a linked flow"; endif;
      if unreleased[f] != 0 then
        error "unlinked flow with unreleased completions";
      endif;
      w.next_send := completion[f].new_time;
      w.pending := 1;
      write_flow(f, w);
      linked[f] := true;
      unreleased[f] := 1;
      first_due[f] := completion[f].new_time;
      completion[f].state := PLACING;
    -- merge into a linked flow
    elsif !linked[f] then
      error "merge into an unlinked flow";
    elsif w.pending < PENDING_MAX then
      if w.pending = 0 then error "linked flow without pending segments"; endif;
      w.next_send := completion[f].new_time;
      w.pending := w.pending + 1;
      if FAULT = 6 then w.deferred := false; endif;
      write_flow(f, w);
      unreleased[f] := unreleased[f] + 1;
    else
      -- A drop writes only the rate, which this model does not carry
      write_flow(f, w);
      outstanding[f] := outstanding[f] - 1;
    endif;

    if completion[f].state = FETCHED then
      completion[f].state := WAITING;
      undefine completion[f].new_time;
      undefine completion[f].flow_copy;
    endif;
  endrule;
endruleset;

ruleset f : flow_t do

  -- The deferred bit is written with the placement, as an update of every
  -- held word.
  rule "insertion places the flow and reads the slot word"
    completion[f].state = PLACING
  ==>
  var w : flow_word;
  begin
    place(completion[f].new_time, completion[f].slot, completion[f].deferred);
    w := completion[f].flow_copy;
    w.deferred := completion[f].deferred;
    write_flow(f, w);
    completion[f].slot_copy := slot_mem[completion[f].slot];
    completion[f].state := HEAD_READ;
  endrule;

  rule "insertion writes the head and the flow word"
    completion[f].state = HEAD_READ
  ==>
  var w : flow_word;
  begin
    if !linked[f] then error "insertion of an unlinked flow"; endif;
    w := completion[f].flow_copy;
    insert_head(f, completion[f].slot, completion[f].slot_copy, w);
    write_flow(f, w);
    completion[f].state := WAITING;
    undefine completion[f].new_time;
    undefine completion[f].slot;
    undefine completion[f].deferred;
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

  -- queue a reinsertion of a deferred flow that is not yet due
  if (FAULT = 5 ? engine.flow_copy.pending = 1 : engine.flow_copy.deferred) &
     engine.flow_copy.next_send > 1 then
    if reinsertion[f].state != NOT_QUEUED then
      error "flow queued for reinsertion twice";
    endif;
    reinsertion[f].state := QUEUED;
    place(engine.flow_copy.next_send, reinsertion[f].slot, reinsertion[f].deferred);
    reinsertion[f].flow_copy := engine.flow_copy;
    reinsertion[f].flow_copy.deferred := reinsertion[f].deferred;
    write_flow(f, reinsertion[f].flow_copy);
  -- release the flow
  else
    if engine.flow_copy.pending != unreleased[f] then
      error "descriptor count is not the completions counted since the last one";
    endif;
    if first_due[f] > 1 then
      error "segment released more than a slot before its first pending segment is due";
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

function open_at(s : slot_t) : boolean;
begin
  return exists f : flow_t do
    (completion[f].state = HEAD_READ & completion[f].slot = s) |
    (reinsertion[f].state != NOT_QUEUED & reinsertion[f].slot = s)
  endexists;
end;

rule "engine moves to the next slot"
  engine.state = DRAINED & lag > 0
==>
begin
  pointer := (pointer + 1) % SLOTS;
  lag := lag - 1;
  engine.slot_copy := engine.ahead;
  engine.slot_held := true;
  engine.ahead := slot_mem[(pointer + 1) % SLOTS];
  engine.state := SLOT_WAIT;
endrule;

-- The walk of a slot waits for every insertion placed there, or that
-- insertion would land in a slot already walked.
rule "engine starts the walk"
  engine.state = SLOT_WAIT & (FAULT = 2 | !open_at(pointer))
==>
begin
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
    undefine reinsertion[f].deferred;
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
    if linked[f] then age(first_due[f]); endif;
    if completion[f].state != WAITING then
      if completion[f].state != FETCHED then age(completion[f].new_time); endif;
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
    undefine flow_mem[f].deferred;
    undefine flow_mem[f].pending;
    linked[f] := false;
    completion[f].state := WAITING;
    undefine completion[f].new_time;
    undefine completion[f].slot;
    undefine completion[f].deferred;
    undefine completion[f].linked_at_ns;
    undefine completion[f].flow_copy;
    undefine completion[f].slot_copy;
    reinsertion[f].state := NOT_QUEUED;
    undefine reinsertion[f].slot;
    undefine reinsertion[f].deferred;
    undefine reinsertion[f].flow_copy;
    undefine reinsertion[f].slot_copy;
    outstanding[f] := 0;
    unreleased[f] := 0;
    undefine first_due[f];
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
    case SLOT_WAIT:
      if slot_mem[s].busy then return slot_mem[s].head; endif;
      return NONE;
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
  if completion[f].state = PLACING | completion[f].state = HEAD_READ then n := n + 1; endif;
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
       (completion[f].state != HEAD_READ |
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
    outstanding[f] = (completion[f].state = FETCHED ? 1 : 0) + unreleased[f] &
    (linked[f] ? flow_mem[f].pending = unreleased[f] & unreleased[f] > 0
               : unreleased[f] = 0)
  endforall;

liveness "every flow can drain"
  forall f : flow_t do !linked[f] & completion[f].state = WAITING endforall;

-- covers

cover "NS finds its flow released since the fetch"
  exists f : flow_t do
    completion[f].state = FETCHED & completion[f].linked_at_ns & !linked[f]
  endexists;
cover "NS merges into a flow on which the engine decides"
  engine.state = DECIDING & completion[engine.current].state = FETCHED &
  linked[engine.current];
cover "completion dropped at the saturation count"
  exists f : flow_t do
    completion[f].state = FETCHED & linked[f] & flow_mem[f].pending = PENDING_MAX
  endexists;
cover "insertion placed in the slot read ahead"
  exists f : flow_t do
    completion[f].state = HEAD_READ & completion[f].slot = (pointer + 1) % SLOTS
  endexists;
cover "walk waits for an insertion into its slot"
  engine.state = SLOT_WAIT & open_at(pointer);
cover "reinsertion and insertion placed in one slot"
  exists f : flow_t do exists g : flow_t do
    reinsertion[f].state != NOT_QUEUED & completion[g].state = HEAD_READ &
    reinsertion[f].slot = completion[g].slot
  endexists endexists;
cover "scrub holds a word that NS writes"
  scrub.held & completion[scrub.flow].state = FETCHED;
cover "two flows in one slot"
  exists s : slot_t do
    slot_mem[s].busy & slot_mem[s].head != slot_mem[s].tail
  endexists;
cover "flow placed beyond the span"
  exists f : flow_t do
    completion[f].state = HEAD_READ & completion[f].deferred
  endexists;
cover "deferred flow with two pending segments reinserted"
  exists f : flow_t do
    reinsertion[f].state != NOT_QUEUED & flow_mem[f].pending = PENDING_MAX
  endexists;
cover "deferred flow released"
  engine.state = DECIDING & engine.flow_copy.deferred & engine.flow_copy.next_send <= 1;
