-- Completion pipeline from the state reads to LNK

-- Both flows share one bank of set A and of set B, and every slot one bank
-- of set C, so that any two accesses of a set on one edge collide.
const
  FLOWS       : 2;
  COMPLETIONS : 4;
  PENDING_MAX : 2;
  ENTRIES     : 4;
  NONE        : FLOWS;

  -- Fault injection for the self-test, 0 in a normal run
  FAULT : 0;

  -- stage cycles after admission
  K_RD         : 1;
  K_BYP        : 3;
  K_WRITE_BACK : 6;
  K_RATE       : 11;
  K_NS         : 22;
  K_SRD        : 23;
  K_LNK        : 25;
  K_LAST       : 26;

type
  flow_t    : 0..FLOWS-1;
  pick_t    : 0..FLOWS;
  index_t   : 0..COMPLETIONS-1;
  seq_t     : 1..COMPLETIONS;
  version_t : 0..COMPLETIONS;
  pending_t : 0..PENDING_MAX;
  k_t       : 0..K_LAST;
  count_t   : 0..COMPLETIONS;

  -- Arithmetic is abstracted away. A rate, filter word or next-send time is
  -- the flow sequence number of the completion that wrote it, 0 after reset.
  flow_word : record
    rate      : version_t;
    next_send : version_t;
    deferred  : boolean;
    pending   : pending_t;
  end;

  entry : record
    valid       : boolean;
    k           : k_t;
    flow        : flow_t;
    seq         : seq_t;
    filter_read : version_t;
    first       : boolean;
    held        : flow_word;
  end;

  engine_state : enum { ENGINE_IDLE, READING, HOLDING, DECIDING };
  engine_agent : record
    state : engine_state;
    flow  : flow_t;
    held  : flow_word;
  end;

  -- A reinsertion waits for a frame whose SRD cycle is free and then takes
  -- the slot read and the link write of that absent completion.
  reinsertion_agent : record
    valid    : boolean;
    k        : k_t;
    deferred : boolean;
    held     : flow_word;
  end;

  scrub_state : enum { SCRUB_IDLE, SCRUB_READ, SCRUB_HOLD, SCRUB_WRITE };
  scrub_agent : record
    state : scrub_state;
    flow  : flow_t;
    held  : flow_word;
  end;

var
  phase    : 0..1;
  admitted : count_t;
  pipe     : array [index_t] of entry;

  filter_mem : array [flow_t] of version_t;
  flow_mem   : array [flow_t] of flow_word;
  flow_new   : array [flow_t] of flow_word;
  linked     : array [flow_t] of boolean;

  engine      : engine_agent;
  reinsertion : array [flow_t] of reinsertion_agent;
  scrub       : scrub_agent;

  -- ghost counters
  flow_seq    : array [flow_t] of count_t;
  outstanding : array [flow_t] of count_t;
  unreleased  : array [flow_t] of pending_t;
  newest_send : array [flow_t] of version_t;
  newest_rate : array [flow_t] of version_t;
  placed      : array [flow_t] of boolean;


-- schedule

-- The ordered ports take the LNK writes in K_LNK and pass them to the
-- macros one edge later, so that every completion write of sets B and C
-- takes an edge that ends phase 0. Faults 1 and 7 put them back on the
-- edge that ends K_LNK.
function flow_write() : k_t;
begin
  if FAULT = 1 then return K_LNK; endif;
  return K_LAST;
end;

function slot_write() : k_t;
begin
  if FAULT = 7 then return K_LNK; endif;
  return K_LAST;
end;

function at(k : k_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : index_t do
    if pipe[i].valid & pipe[i].k = k then n := n + 1; endif;
  endfor;
  return n;
end;

function reinsertion_at(k : k_t) : count_t;
var n : count_t;
begin
  n := 0;
  for f : flow_t do
    if reinsertion[f].valid & reinsertion[f].k = k then n := n + 1; endif;
  endfor;
  return n;
end;

-- count fixed set B accesses
function flow_fixed() : 0..2*COMPLETIONS+FLOWS;
begin
  return at(K_RD) + at(flow_write()) + reinsertion_at(flow_write());
end;

-- count holders of a word
function holders(f : flow_t) : 0..COMPLETIONS+FLOWS+2;
var n : 0..COMPLETIONS+FLOWS+2;
begin
  n := 0;
  for i : index_t do
    if pipe[i].valid & pipe[i].flow = f & pipe[i].k >= K_RD then n := n + 1; endif;
  endfor;
  if engine.state != ENGINE_IDLE & engine.state != READING & engine.flow = f then
    n := n + 1;
  endif;
  if reinsertion[f].valid then n := n + 1; endif;
  if (scrub.state = SCRUB_HOLD | scrub.state = SCRUB_WRITE) & scrub.flow = f then
    n := n + 1;
  endif;
  return n;
end;

-- forward a held word
function read_flow(f : flow_t; own : 0..1) : flow_word;
begin
  if holders(f) > own then return flow_new[f]; endif;
  return flow_mem[f];
end;


-- ordered B port merges

procedure merge_link(f : flow_t; w : flow_word; self : index_t);
begin
  flow_new[f] := w;
  if FAULT = 6 then return; endif;
  for i : index_t do
    if i != self & pipe[i].valid & pipe[i].flow = f &
       pipe[i].k >= K_RD & pipe[i].k < K_LNK then
      pipe[i].held.next_send := w.next_send;
      pipe[i].held.deferred := w.deferred;
      pipe[i].held.pending := w.pending;
      pipe[i].held.rate := w.rate;
    endif;
  endfor;
  if (engine.state = HOLDING | engine.state = DECIDING) & engine.flow = f then
    engine.held := w;
  endif;
  if reinsertion[f].valid then reinsertion[f].held := w; endif;
  if (scrub.state = SCRUB_HOLD | scrub.state = SCRUB_WRITE) & scrub.flow = f then
    scrub.held := w;
  endif;
end;

-- NS passes the new rate to the held words of the completions behind it,
-- and to nothing else, because the engine must see a completion only once
-- LNK has counted it.
procedure merge_rate(f : flow_t; rate : version_t; self : index_t);
begin
  if FAULT = 4 then return; endif;
  for i : index_t do
    if i != self & pipe[i].valid & pipe[i].flow = f &
       pipe[i].k >= K_RD & pipe[i].k < K_NS then
      pipe[i].held.rate := rate;
    endif;
  endfor;
end;

-- A reinsertion changes only the deferred bit of every held word, because
-- its own word can lack a rate that NS has passed to a later completion.
procedure merge_deferred(f : flow_t; deferred : boolean);
begin
  flow_new[f].deferred := deferred;
  for i : index_t do
    if pipe[i].valid & pipe[i].flow = f & pipe[i].k >= K_RD then
      pipe[i].held.deferred := deferred;
    endif;
  endfor;
  if (engine.state = HOLDING | engine.state = DECIDING) & engine.flow = f then
    engine.held.deferred := deferred;
  endif;
  if reinsertion[f].valid then reinsertion[f].held.deferred := deferred; endif;
  if (scrub.state = SCRUB_HOLD | scrub.state = SCRUB_WRITE) & scrub.flow = f then
    scrub.held.deferred := deferred;
  endif;
end;

procedure forget(f : flow_t);
begin
  undefine flow_mem[f].pending;
  undefine flow_new[f].pending;
  for i : index_t do
    if pipe[i].valid & pipe[i].flow = f & pipe[i].k >= K_RD then
      undefine pipe[i].held.pending;
    endif;
  endfor;
  if (scrub.state = SCRUB_HOLD | scrub.state = SCRUB_WRITE) & scrub.flow = f then
    undefine scrub.held.pending;
  endif;
end;


-- stage work

-- select the filter word at BYP
procedure bypass(i : index_t);
var source : version_t;
begin
  source := pipe[i].filter_read;
  if FAULT != 2 then
    for j : index_t do
      if pipe[j].valid & pipe[j].flow = pipe[i].flow & pipe[j].k = K_BYP + 4 then
        source := pipe[j].seq;
      endif;
    endfor;
  endif;
  if source != pipe[i].seq - 1 then
    error "filter update does not build on the predecessor's filter word";
  endif;
  pipe[i].first := source = 0;
  undefine pipe[i].filter_read;
end;

-- select the rate at RATE
procedure rate_bypass(i : index_t);
var source : version_t; nearest : k_t;
begin
  source := pipe[i].held.rate;
  nearest := K_LAST;
  if FAULT != 3 then
    for j : index_t do
      if pipe[j].valid & pipe[j].flow = pipe[i].flow &
         pipe[j].k >= K_RATE + 4 & pipe[j].k <= K_RATE + 10 & pipe[j].k < nearest then
        source := pipe[j].seq;
        nearest := pipe[j].k;
      endif;
    endfor;
  endif;
  if !pipe[i].first & source != pipe[i].seq - 1 then
    error "rate update does not build on the predecessor's rate";
  endif;
end;

procedure next_send(i : index_t);
begin
  if !pipe[i].first & pipe[i].held.next_send != newest_send[pipe[i].flow] then
    error "next-send time does not build on the newest stored one";
  endif;
  merge_rate(pipe[i].flow, pipe[i].seq, i);
end;

-- insert, merge or drop at LNK
procedure link(i : index_t; seen_linked : boolean);
var f : flow_t; w : flow_word;
begin
  f := pipe[i].flow;
  w := pipe[i].held;
  w.rate := pipe[i].seq;
  newest_rate[f] := pipe[i].seq;
  if !seen_linked then
    if linked[f] then error "insertion of a linked flow"; endif;
    if unreleased[f] != 0 then error "unlinked flow with unreleased completions"; endif;
    w.next_send := pipe[i].seq;
    w.deferred := f = 0;
    placed[f] := w.deferred;
    w.pending := 1;
    linked[f] := true;
    unreleased[f] := 1;
    newest_send[f] := pipe[i].seq;
  elsif !linked[f] then
    error "merge into an unlinked flow";
  elsif w.pending < PENDING_MAX then
    if w.pending = 0 then error "linked flow without pending segments"; endif;
    w.next_send := pipe[i].seq;
    w.pending := w.pending + 1;
    if FAULT = 8 then w.deferred := false; endif;
    unreleased[f] := unreleased[f] + 1;
    newest_send[f] := pipe[i].seq;
  else
    outstanding[f] := outstanding[f] - 1;
  endif;
  pipe[i].held := w;
  merge_link(f, w, i);
end;

-- entry table room

-- A completion holds its entry until its flow write, a reinsertion from its
-- decision until its write.
function in_use() : 0..COMPLETIONS+FLOWS;
var n : 0..COMPLETIONS+FLOWS;
begin
  n := 0;
  for i : index_t do
    if pipe[i].valid then n := n + 1; endif;
  endfor;
  for f : flow_t do
    if reinsertion[f].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- count pops that may become reinsertions
function reserved() : 0..1;
begin
  if engine.state = HOLDING | engine.state = DECIDING then return 1; endif;
  return 0;
end;

-- Admission and the walk read both need two entries beyond the reserved
-- ones, so the walk waits for an entry only while admission waits too.
function admit_room() : boolean;
begin
  return in_use() + reserved() + 2 <= ENTRIES;
end;

function walk_room() : boolean;
begin
  if FAULT = 9 then return in_use() + reserved() + 3 <= ENTRIES; endif;
  return admit_room();
end;


-- release or reinsert

-- Far stands for a next-send time more than a slot after now, which only a
-- deferred flow can have when the walk reaches it. To bound the state count,
-- flow 0 is always placed beyond the span and flow 1 and every reinsertion
-- within it.
procedure decide(far : boolean);
var f : flow_t;
begin
  f := engine.flow;
  if !linked[f] then error "engine decides on an unlinked flow"; endif;
  if engine.held.pending = 0 then error "linked flow without pending segments"; endif;
  if engine.held.deferred != placed[f] then
    error "walk decides on another deferred bit than the last placement wrote";
  endif;
  if far & engine.held.deferred then
    if reinsertion[f].valid then error "flow queued for reinsertion twice"; endif;
    if in_use() >= ENTRIES then error "reinsertion without a free entry"; endif;
    reinsertion[f].valid := true;
    reinsertion[f].k := 0;
    reinsertion[f].deferred := false;
    reinsertion[f].held := engine.held;
  else
    if engine.held.pending != unreleased[f] then
      error "descriptor count is not the completions counted since the last one";
    endif;
    if engine.held.rate != newest_rate[f] then
      error "descriptor rate is not the newest";
    endif;
    if engine.held.next_send != newest_send[f] then
      error "descriptor next-send time is not the newest";
    endif;
    outstanding[f] := outstanding[f] - engine.held.pending;
    unreleased[f] := 0;
    linked[f] := false;
    forget(f);
  endif;
  engine.state := ENGINE_IDLE;
  undefine engine.flow;
  undefine engine.held;
end;


function before_link(f : flow_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : index_t do
    if pipe[i].valid & pipe[i].flow = f & pipe[i].k <= K_LNK then n := n + 1; endif;
  endfor;
  return n;
end;


-- one clock cycle

ruleset admit : pick_t; pop : pick_t; far : boolean; scrub_start : boolean do
  rule "clock cycle"
    (admit = NONE |
      (phase = 0 & admitted < COMPLETIONS & admit_room() &
       !exists i : index_t do
          pipe[i].valid & pipe[i].flow = admit & pipe[i].k = 2
        endexists)) &
    (pop = NONE |
      (engine.state = ENGINE_IDLE & linked[pop] & !reinsertion[pop].valid)) &
    (!far | (engine.state = DECIDING & engine.held.deferred)) &
    (!scrub_start | scrub.state = SCRUB_IDLE)
  ==>
  var i : index_t; f : flow_t; next : pick_t;
      set_a, set_b, set_c : 0..4*COMPLETIONS; set_b_free : boolean;
      was_linked : array [flow_t] of boolean; entry_room : boolean;
  begin
    -- check the walk against admission on the entries
    entry_room := walk_room();
    if engine.state = READING & !entry_room & admit != NONE then
      error "walk waits for an entry while admission takes one";
    endif;

    -- admit in phase 0
    if admit != NONE then
      i := admitted;
      admitted := admitted + 1;
      pipe[i].valid := true;
      pipe[i].k := 0;
      pipe[i].flow := admit;
      flow_seq[admit] := flow_seq[admit] + 1;
      pipe[i].seq := flow_seq[admit];
      outstanding[admit] := outstanding[admit] + 1;
    endif;

    -- count fixed bank accesses
    set_a := at(K_RD) + at(K_WRITE_BACK);
    set_b := flow_fixed();
    set_c := at(K_SRD) + at(slot_write()) +
             reinsertion_at(K_SRD) + reinsertion_at(slot_write());
    set_b_free := set_b = 0;

    -- LNK, then the engine in the same cycle, so that a release counts a
    -- merge of the same cycle
    for g : flow_t do was_linked[g] := linked[g]; endfor;
    if FAULT = 5 & engine.state = DECIDING then
      decide(far);
    endif;
    for j : index_t do
      if pipe[j].valid & pipe[j].k = K_LNK then
        link(j, FAULT = 5 ? was_linked[pipe[j].flow] : linked[pipe[j].flow]);
      endif;
    endfor;
    if FAULT != 5 & engine.state = DECIDING then
      decide(far);
    endif;

    -- write the deferred bit of a reinsertion at its link
    for g : flow_t do
      if reinsertion[g].valid & reinsertion[g].k = K_LNK then
        if !linked[g] then error "reinsertion of an unlinked flow"; endif;
        placed[g] := reinsertion[g].deferred;
        merge_deferred(g, reinsertion[g].deferred);
      endif;
    endfor;

    -- check NS, RATE and BYP
    for j : index_t do
      if pipe[j].valid then
        if pipe[j].k = K_NS then next_send(j); endif;
        if pipe[j].k = K_RATE then rate_bypass(j); endif;
        if pipe[j].k = K_BYP then bypass(j); endif;
      endif;
    endfor;

    -- give free edges to engine, then scrub
    switch engine.state
    case READING:
      if set_b_free & entry_room then
        engine.held := read_flow(engine.flow, 0);
        engine.state := HOLDING;
        set_b := set_b + 1;
        set_b_free := false;
      endif;
    case HOLDING:
      engine.state := DECIDING;
    else
    endswitch;
    if pop != NONE then
      engine.flow := pop;
      engine.state := READING;
    endif;

    switch scrub.state
    case SCRUB_READ:
      if set_b_free then
        scrub.held := read_flow(scrub.flow, 0);
        scrub.state := SCRUB_HOLD;
        set_b := set_b + 1;
        set_b_free := false;
      endif;
    case SCRUB_HOLD:
      scrub.state := SCRUB_WRITE;
    case SCRUB_WRITE:
      if set_b_free then
        if scrub.held != flow_new[scrub.flow] then
          error "scrub writes a stale flow word";
        endif;
        flow_mem[scrub.flow] := scrub.held;
        set_b := set_b + 1;
        set_b_free := false;
        undefine scrub.held;
        scrub.flow := (scrub.flow + 1) % FLOWS;
        scrub.state := SCRUB_IDLE;
      endif;
    else
    endswitch;
    if scrub_start then scrub.state := SCRUB_READ; endif;

    -- check one access per bank
    if set_a > 1 then error "two set A accesses on one edge"; endif;
    if set_b > 1 then error "two set B accesses on one edge"; endif;
    if set_c > 1 then error "two set C accesses on one edge"; endif;

    -- do the fixed accesses
    for j : index_t do
      if pipe[j].valid then
        f := pipe[j].flow;
        if pipe[j].k = K_RD then
          pipe[j].filter_read := filter_mem[f];
          pipe[j].held := read_flow(f, 1);
        endif;
        if pipe[j].k = K_WRITE_BACK then filter_mem[f] := pipe[j].seq; endif;
        if pipe[j].k = flow_write() then
          if pipe[j].held != flow_new[f] then
            error "link writes a stale flow word";
          endif;
          flow_mem[f] := pipe[j].held;
        endif;
      endif;
    endfor;
    for g : flow_t do
      if reinsertion[g].valid & reinsertion[g].k = flow_write() then
        if reinsertion[g].held != flow_new[g] then
          error "reinsertion writes a stale flow word";
        endif;
        flow_mem[g] := reinsertion[g].held;
      endif;
    endfor;

    -- advance every stage
    for j : index_t do
      if pipe[j].valid then
        if pipe[j].k = K_LAST then
          pipe[j].valid := false;
          undefine pipe[j].k;
          undefine pipe[j].flow;
          undefine pipe[j].seq;
          undefine pipe[j].first;
          undefine pipe[j].held;
        else
          pipe[j].k := pipe[j].k + 1;
        endif;
      endif;
    endfor;
    for g : flow_t do
      if reinsertion[g].valid then
        if reinsertion[g].k = K_LAST then
          reinsertion[g].valid := false;
          undefine reinsertion[g].k;
          undefine reinsertion[g].deferred;
          undefine reinsertion[g].held;
        elsif reinsertion[g].k > 0 then
          reinsertion[g].k := reinsertion[g].k + 1;
        endif;
      endif;
    endfor;

    -- grant a reinsertion its frame
    if phase = 0 & at(K_SRD) = 0 & reinsertion_at(K_SRD) = 0 then
      next := NONE;
      for g : flow_t do
        if next = NONE & reinsertion[g].valid & reinsertion[g].k = 0 then
          next := g;
        endif;
      endfor;
      if next != NONE then reinsertion[next].k := K_SRD; endif;
    endif;

    phase := 1 - phase;
  endrule;
endruleset;


startstate
begin
  phase := 0;
  admitted := 0;
  for i : index_t do
    pipe[i].valid := false;
    undefine pipe[i].k;
    undefine pipe[i].flow;
    undefine pipe[i].seq;
    undefine pipe[i].filter_read;
    undefine pipe[i].first;
    undefine pipe[i].held;
  endfor;
  for f : flow_t do
    filter_mem[f] := 0;
    flow_mem[f].rate := 0;
    flow_mem[f].next_send := 0;
    flow_mem[f].deferred := false;
    undefine flow_mem[f].pending;
    flow_new[f] := flow_mem[f];
    linked[f] := false;
    reinsertion[f].valid := false;
    undefine reinsertion[f].k;
    undefine reinsertion[f].deferred;
    undefine reinsertion[f].held;
    placed[f] := false;
    flow_seq[f] := 0;
    outstanding[f] := 0;
    unreleased[f] := 0;
    newest_send[f] := 0;
    newest_rate[f] := 0;
  endfor;
  engine.state := ENGINE_IDLE;
  undefine engine.flow;
  undefine engine.held;
  scrub.state := SCRUB_IDLE;
  scrub.flow := 0;
  undefine scrub.held;
endstartstate;


-- properties

invariant "a word that the port does not hold is the newest in the macro"
  forall f : flow_t do holders(f) > 0 | flow_mem[f] = flow_new[f] endforall;

invariant "a flow is in the calendar exactly when its linked flag is set"
  forall f : flow_t do
    linked[f] = (unreleased[f] > 0) &
    (!linked[f] | flow_new[f].pending = unreleased[f]) &
    (!reinsertion[f].valid | linked[f])
  endforall;

invariant "every completion is in flight, pending or released"
  forall f : flow_t do outstanding[f] = unreleased[f] + before_link(f) endforall;

function apart(d : k_t) : boolean;
begin
  return exists i : index_t do exists j : index_t do
    pipe[i].valid & pipe[j].valid & pipe[i].flow = pipe[j].flow &
    pipe[i].k = pipe[j].k + d
  endexists endexists;
end;

-- covers
cover "one flow 4 cycles apart" apart(4);
cover "one flow 6 cycles apart" apart(6);
cover "one flow 8 cycles apart" apart(8);
cover "one flow 10 cycles apart" apart(10);
cover "one flow 12 cycles apart" apart(12);
cover "one flow 14 cycles apart" apart(14);
cover "one flow 16 cycles apart" apart(16);
cover "one flow 18 cycles apart" apart(18);
cover "one flow 20 cycles apart" apart(20);
cover "one flow 22 cycles apart" apart(22);
cover "one flow 24 cycles apart" apart(24);
cover "three of one flow in flight" exists f : flow_t do
  before_link(f) = 3 endexists;
cover "release decided in the cycle of the same flow's LNK"
  engine.state = DECIDING &
  exists i : index_t do
    pipe[i].valid & pipe[i].k = K_LNK & pipe[i].flow = engine.flow
  endexists;
cover "completion dropped at the saturation count" exists f : flow_t do
  linked[f] & flow_new[f].pending = PENDING_MAX &
  exists i : index_t do pipe[i].valid & pipe[i].k = K_LNK & pipe[i].flow = f endexists
  endexists;
cover "reinsertion in its frame"
  exists f : flow_t do reinsertion[f].valid & reinsertion[f].k > 0 endexists;
cover "scrub holds a word that LNK writes"
  (scrub.state = SCRUB_HOLD | scrub.state = SCRUB_WRITE) &
  exists i : index_t do
    pipe[i].valid & pipe[i].k = K_LNK & pipe[i].flow = scrub.flow
  endexists;

liveness "every flow can drain"
  admitted = COMPLETIONS & forall f : flow_t do !linked[f] endforall &
  forall i : index_t do !pipe[i].valid endforall;

cover "flow placed beyond the span" exists f : flow_t do
  linked[f] & flow_new[f].deferred endexists;
cover "deferred flow reinserted with two pending segments" exists f : flow_t do
  reinsertion[f].valid & reinsertion[f].held.pending = PENDING_MAX endexists;
cover "walk waits for an entry" engine.state = READING & !walk_room();
