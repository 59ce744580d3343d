const
  IN_FLIGHT: 3;
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  CHAIN_LIMIT: 2;
  VALUES: 2;
  GENERATIONS: 2;
  RESETS: 1;

  -- 0: mrq never held, 1: held on the write-back buffer, 2: also on victims not yet copied
  HOLD_RULE: 1;

  -- misses evict and send mrq in the order of allocation
  MISS_FIFO: true;

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  half_t: 0..1;
  value_t: 0..VALUES-1;
  gen_t: 0..GENERATIONS-1;
  count_t: 0..CHAIN_LIMIT;

  request_t: record
    expected: value_t;
  end;

  entry_state_t: enum { FREE, EVICT, MRQ_WAIT, MRQ_SENT, FILL, READY };

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    victim: line_t;
    chain: array [0..CHAIN_LIMIT-1] of request_t;
    count: count_t;
    filled: array [half_t] of boolean;
  end;

  tag_state_t: enum { INVALID, FILLING, CLEAN, DIRTY };

  tag_rec_t: record
    state: tag_state_t;
    line: line_t;
    data: value_t;
  end;

  writeback_rec_t: record
    busy: boolean;
    line: line_t;
    data: value_t;
    sent: 0..2;
  end;

  read_rec_t: record
    active: boolean;
    line: line_t;
    data: value_t;
    sent: array [half_t] of boolean;
  end;

var
  credits: 0..IN_FLIGHT;
  entries: array [entry_t] of entry_rec_t;
  tags: array [way_t] of tag_rec_t;
  writeback: writeback_rec_t;
  misses: array [0..ENTRIES-1] of entry_t;
  miss_count: 0..ENTRIES;
  reads: array [entry_t] of array [gen_t] of read_rec_t;
  memory: array [line_t] of value_t;
  generation: gen_t;
  resets_left: 0..RESETS;

  accepted: array [line_t] of value_t;
  performed: array [line_t] of value_t;

function next_value(v: value_t): value_t;
begin
  if v = VALUES-1 then return 0; else return v+1; endif;
end;

function entry_of(l: line_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].line = l then return e; endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state = FREE then return e; endif;
  endfor;
  return ENTRIES;
end;

function way_held(w: way_t): boolean;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].way = w then return true; endif;
  endfor;
  return false;
end;

function hit_way(l: line_t): 0..WAYS;
begin
  for w: way_t do
    if (tags[w].state = CLEAN | tags[w].state = DIRTY) & tags[w].line = l then return w; endif;
  endfor;
  return WAYS;
end;

function victim_allowed(v: way_t): boolean;
begin
  if way_held(v) then return false; endif;
  if tags[v].state = INVALID then
    -- both invalid: way set[0], and the only set here is set 0
    if forall w: way_t do tags[w].state = INVALID endforall then return v = 0; endif;
    return true;
  endif;
  -- a valid way only when no free way is invalid; LRU is left open
  return !exists w: way_t do tags[w].state = INVALID & !way_held(w) endexists;
end;

function mrq_held(l: line_t): boolean;
begin
  if HOLD_RULE >= 1 & writeback.busy & writeback.line = l then return true; endif;
  if HOLD_RULE >= 2 then
    for e: entry_t do
      if entries[e].state = EVICT & entries[e].victim = l then return true; endif;
    endfor;
  endif;
  return false;
end;

function miss_head(e: entry_t): boolean;
begin
  return !MISS_FIFO | miss_count > 0 & misses[0] = e;
end;

procedure clear_misses();
begin
  undefine misses;
  miss_count := 0;
end;

procedure free_entry_rec(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  entries[e].count := 0;
end;

ruleset resident: boolean do
startstate
begin
  credits := IN_FLIGHT;
  for e: entry_t do free_entry_rec(e); endfor;
  for w: way_t do
    undefine tags[w];
    tags[w].state := INVALID;
  endfor;
  undefine writeback;
  writeback.busy := false;
  clear_misses();
  for e: entry_t do
    for g: gen_t do
      undefine reads[e][g];
      reads[e][g].active := false;
    endfor;
  endfor;
  for l: line_t do
    memory[l] := 0;
    accepted[l] := 0;
    performed[l] := 0;
  endfor;
  generation := 0;
  resets_left := RESETS;

  -- every operation dirties its line, so a clean victim needs a line that was resident from the start
  if resident then
    tags[1].state := CLEAN;
    tags[1].line := LINES-1;
    tags[1].data := 0;
  endif;
end;
endruleset;

function accept_case(l: line_t; v: way_t): 0..4;
var e: 0..ENTRIES;
begin
  e := entry_of(l);
  if e < ENTRIES then
    if v != 0 then return 0; endif;
    if entries[e].count = CHAIN_LIMIT then return 2; endif;
    return 1;
  endif;

  -- the port stalls while the table is full or both ways are held
  if free_entry() = ENTRIES then return 0; endif;
  if hit_way(l) < WAYS then
    if v != 0 then return 0; endif;
    return 3;
  endif;
  if victim_allowed(v) then return 4; endif;
  return 0;
end;

-- request accepted at the port
ruleset l: line_t; v: way_t do
  rule "accept"
    credits > 0 & accept_case(l, v) != 0
  ==>
  var e: 0..ENTRIES;
      w: 0..WAYS;
      kind: 0..4;
      request: request_t;
  begin
    kind := accept_case(l, v);
    request.expected := accepted[l];

    switch kind
    case 1:
      e := entry_of(l);
      entries[e].chain[entries[e].count] := request;
      entries[e].count := entries[e].count + 1;
      accepted[l] := next_value(accepted[l]);
      credits := credits - 1;

    case 2:
      -- retry answered at once, memory unchanged

    case 3:
      e := free_entry();
      w := hit_way(l);
      if way_held(w) then error "hit on a way held by another entry"; endif;
      entries[e].state := READY;
      entries[e].way := w;

    case 4:
      e := free_entry();
      if tags[v].state = DIRTY then
        entries[e].state := EVICT;
        entries[e].victim := tags[v].line;
      else
        entries[e].state := MRQ_WAIT;
        undefine tags[v].data;
      endif;
      entries[e].way := v;
      entries[e].filled[0] := false;
      entries[e].filled[1] := false;
      tags[v].state := FILLING;
      tags[v].line := l;
      if MISS_FIFO then
        misses[miss_count] := e;
        miss_count := miss_count + 1;
      endif;
    endswitch;

    if kind >= 3 then
      entries[e].line := l;
      entries[e].chain[0] := request;
      entries[e].count := 1;
      accepted[l] := next_value(accepted[l]);
      credits := credits - 1;
    endif;
  end;
endruleset;

-- victim rows into the write-back buffer
ruleset e: entry_t do
  rule "evict"
    entries[e].state = EVICT & !writeback.busy & miss_head(e)
  ==>
  begin
    writeback.busy := true;
    writeback.line := entries[e].victim;
    writeback.data := tags[entries[e].way].data;
    writeback.sent := 0;
    undefine tags[entries[e].way].data;
    undefine entries[e].victim;
    entries[e].state := MRQ_WAIT;
  end;
endruleset;

ruleset e: entry_t do
  rule "mrq valid"
    entries[e].state = MRQ_WAIT & !mrq_held(entries[e].line) & miss_head(e)
  ==>
  begin
    entries[e].state := MRQ_SENT;
    if MISS_FIFO then
      for i: 0..ENTRIES-2 do
        if i+1 < miss_count then misses[i] := misses[i+1]; endif;
      endfor;
      undefine misses[miss_count-1];
      miss_count := miss_count - 1;
    endif;
  end;
endruleset;

-- channel controller
ruleset e: entry_t do
  rule "mrq accepted"
    entries[e].state = MRQ_SENT
  ==>
  var l: line_t;
  begin
    l := entries[e].line;
    if reads[e][generation].active then error "mrq id already outstanding"; endif;
    reads[e][generation].active := true;
    reads[e][generation].line := l;
    reads[e][generation].data := memory[l];
    reads[e][generation].sent[0] := false;
    reads[e][generation].sent[1] := false;
    entries[e].state := FILL;
  end;
endruleset;

rule "mwr accepted"
  writeback.busy
==>
var l: line_t;
begin
  l := writeback.line;
  for e: entry_t do
    if reads[e][generation].active & reads[e][generation].line = l then
      error "write-back accepted while a read of its line is outstanding";
    endif;
  endfor;
  -- the line counter lands with the last beat
  if writeback.sent = 1 then
    memory[l] := writeback.data;
    undefine writeback;
    writeback.busy := false;
  else
    writeback.sent := 1;
  endif;
end;

ruleset e: entry_t; g: gen_t; half: half_t do
  rule "mrd beat"
    reads[e][g].active & !reads[e][g].sent[half]
  ==>
  var l: line_t;
      value: value_t;
  begin
    reads[e][g].sent[half] := true;

    -- beats of an older generation are dropped and counted
    if g != generation then
      if reads[e][g].sent[0] & reads[e][g].sent[1] then
        undefine reads[e][g];
        reads[e][g].active := false;
      endif;
      return;
    endif;

    l := reads[e][g].line;
    value := reads[e][g].data;
    if reads[e][g].sent[0] & reads[e][g].sent[1] then
      undefine reads[e][g];
      reads[e][g].active := false;
    endif;

    switch entries[e].state
    case FILL:
      if entries[e].line != l then error "mrd id names an entry of another line"; endif;
      if entries[e].filled[half] then error "second mrd beat for one half"; endif;
      if value != performed[l] then error "fill older than the last accepted write"; endif;
      tags[entries[e].way].data := value;
      entries[e].filled[half] := true;
      if entries[e].filled[0] & entries[e].filled[1] then
        tags[entries[e].way].state := CLEAN;
        undefine entries[e].filled;
        entries[e].state := READY;
      endif;
    else
      error "mrd beat in a state that expects none";
    endswitch;
  end;
endruleset;

-- chain head performed on the line buffer
ruleset e: entry_t do
  rule "perform"
    entries[e].state = READY & entries[e].count > 0
  ==>
  var w: way_t;
      l: line_t;
      request: request_t;
      old: value_t;
  begin
    w := entries[e].way;
    l := entries[e].line;
    request := entries[e].chain[0];
    if tags[w].line != l | (tags[w].state != CLEAN & tags[w].state != DIRTY) then
      error "perform on a way that does not hold the line";
    endif;

    old := tags[w].data;
    if old != request.expected then error "operation did not see its predecessor"; endif;
    tags[w].data := next_value(old);
    tags[w].state := DIRTY;
    performed[l] := next_value(performed[l]);
    credits := credits + 1;

    for i: 0..CHAIN_LIMIT-2 do
      entries[e].chain[i] := entries[e].chain[i+1];
    endfor;
    undefine entries[e].chain[CHAIN_LIMIT-1];
    entries[e].count := entries[e].count - 1;
    if entries[e].count = 0 then free_entry_rec(e); endif;
  end;
endruleset;

-- core reset alone: buffer, table and beats in flight are lost, DRAM keeps its state
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  credits := IN_FLIGHT;
  for e: entry_t do free_entry_rec(e); endfor;
  for w: way_t do
    undefine tags[w];
    tags[w].state := INVALID;
  endfor;
  undefine writeback;
  writeback.busy := false;
  clear_misses();
  for l: line_t do
    accepted[l] := memory[l];
    performed[l] := memory[l];
  endfor;
  if generation = GENERATIONS-1 then generation := 0; else generation := generation + 1; endif;

  -- reads of an older generation can only be dropped unless the generation wraps within RESETS
  if RESETS < GENERATIONS then
    for e: entry_t do
      for g: gen_t do
        if g != generation & reads[e][g].active then
          undefine reads[e][g].line;
          undefine reads[e][g].data;
        endif;
      endfor;
    endfor;
  endif;
end;

invariant "one entry per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].state != FREE & entries[b].state != FREE) -> entries[a].line != entries[b].line
  endforall endforall;

invariant "one way per line"
  forall a: way_t do forall b: way_t do
    (a != b & tags[a].state != INVALID & tags[b].state != INVALID) -> tags[a].line != tags[b].line
  endforall endforall;

invariant "entry owns its way"
  forall e: entry_t do
    entries[e].state != FREE ->
      (tags[entries[e].way].line = entries[e].line &
       (entries[e].state = READY -> tags[entries[e].way].state != FILLING) &
       (entries[e].state != READY -> tags[entries[e].way].state = FILLING))
  endforall;

invariant "filling way has an entry"
  forall w: way_t do
    tags[w].state = FILLING -> exists e: entry_t do entries[e].state != FREE & entries[e].way = w endexists
  endforall;

invariant "latest value has a home"
  forall w: way_t do
    (tags[w].state = CLEAN | tags[w].state = DIRTY) -> tags[w].data = performed[tags[w].line]
  endforall;

invariant "clean way matches memory"
  forall w: way_t do
    (tags[w].state = CLEAN & !(writeback.busy & writeback.line = tags[w].line)) -> tags[w].data = memory[tags[w].line]
  endforall;

liveness "every request answered"
  credits = IN_FLIGHT;
