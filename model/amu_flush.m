const
  ENTRIES: 2;
  QUEUE: 2;
  BEATS: 2;
  WRITES: 1;
  CORE_RESETS: 0;
  REGISTER_RESETS: 0;

  -- switches that put back a fault, for the failing runs
  QUIET_CYCLES: 2;
  HOLD_ON_COMMAND: true;
  FINISH_WAITS_BUFFER: true;
  CLEAR_VALID: true;
  RESET_ANSWER: false;

type
  -- A, B and C share set 0, and D is the only line of set 1
  line_t: 0..3;
  set_t: 0..1;
  way_t: 0..1;
  half_t: 0..1;
  entry_t: 0..ENTRIES-1;
  value_t: 0..BEATS+1;

  -- the line of a beat, or 3 for a beat that is refused (RETRY, ERROR or DISABLED)
  kind_t: 0..3;

  beat_t: record
    valid: boolean;
    kind: kind_t;
  end;

  tag_rec_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
  end;

  entry_rec_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    filled: array [half_t] of boolean;
    waiting: 0..BEATS;
  end;

  item_t: record
    flush: boolean;
    entry: entry_t;
    line: line_t;
    way: way_t;
    evict: boolean;
    victim: line_t;
  end;

  read_rec_t: record
    active: boolean;
    line: line_t;
    data: value_t;
    sent: array [half_t] of boolean;
  end;

  phase_t: enum { START, EVICT0, EVICT1, REQUEST };
  flush_state_t: enum { IDLE, DRAIN, READ, WRITE, FINISH };
  register_state_t: enum { REG_IDLE, REG_START, REG_WAIT, REG_ACK };
  action_t: enum { NO_ACTION, REFUSE, APPEND, HIT, MISS };

var
  -- ingress
  ready: boolean;
  port: beat_t;
  skid: array [0..1] of kind_t;
  skid_count: 0..2;
  i1: beat_t;
  i2: beat_t;

  -- line table, tags and banks
  entries: array [entry_t] of entry_rec_t;
  tags: array [set_t] of array [way_t] of tag_rec_t;
  bank: array [set_t] of array [way_t] of value_t;
  lru: array [set_t] of way_t;
  empty_way: way_t;

  -- X0 to W, each stage naming its entry or ENTRIES when empty
  pipe: array [0..4] of 0..ENTRIES;

  -- response port
  ok_count: 0..BEATS;
  refused_count: 0..BEATS;
  rsp_valid: boolean;

  -- miss queue, write-back buffer, mrq and mwr ports
  queue: array [0..QUEUE-1] of item_t;
  queue_count: 0..QUEUE;
  phase: phase_t;
  writeback_busy: boolean;
  writeback_line: line_t;
  capture_valid: boolean;
  capture_half: boolean;
  capture_data: value_t;
  hold_valid: boolean;
  hold_data: value_t;
  mwr_valid: boolean;
  mwr_last: boolean;
  mwr_data: value_t;
  mrq_valid: boolean;
  mrq_entry: entry_t;
  outstanding: array [entry_t] of array [half_t] of boolean;

  -- channel controller
  reads: array [entry_t] of read_rec_t;
  memory: array [line_t] of value_t;

  -- flush engine
  flush_state: flush_state_t;
  busy: boolean;
  quiet_before: boolean;
  tag_set: set_t;
  written: array [way_t] of boolean;
  flush_dirty: array [way_t] of boolean;

  -- command handshake, core side and register side
  request_sync: array [0..1] of boolean;
  taken: boolean;
  register_state: register_state_t;
  flush_request: boolean;
  taken_sync: array [0..1] of boolean;
  running_sync: array [0..1] of boolean;
  in_reset: boolean;

  -- bounds
  beats_left: 0..BEATS;
  writes_left: 0..WRITES;
  core_resets_left: 0..CORE_RESETS;
  register_resets_left: 0..REGISTER_RESETS;

  -- checks
  performed: array [line_t] of value_t;
  owed: array [line_t] of boolean;
  unanswered: 0..BEATS;
  flush_writes: array [line_t] of boolean;
  writes_issued: 0..WRITES;
  flushes_started: 0..WRITES+1;

function set_of(l: line_t): set_t;
begin
  if l = 3 then return 1; endif;
  return 0;
end;

function next_value(v: value_t): value_t;
begin
  if v = BEATS+1 then error "value range exceeded"; endif;
  return v + 1;
end;

function table_match(l: line_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].valid & entries[e].line = l then return e; endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !entries[e].valid then return e; endif;
  endfor;
  return ENTRIES;
end;

function table_empty(): boolean;
begin
  return forall e: entry_t do !entries[e].valid endforall;
end;

function hit_way(l: line_t): 0..2;
begin
  for w: way_t do
    if tags[set_of(l)][w].valid & tags[set_of(l)][w].line = l then return w; endif;
  endfor;
  return 2;
end;

function held(s: set_t; w: way_t): boolean;
begin
  return exists e: entry_t do
    entries[e].valid & set_of(entries[e].line) = s & entries[e].way = w
  endexists;
end;

-- victim way as in the tag block, or 2 when both ways hold lines in flight
function victim(s: set_t): 0..2;
begin
  if held(s, 0) & held(s, 1) then return 2; endif;
  if held(s, 0) then return 1; endif;
  if held(s, 1) then return 0; endif;
  if !tags[s][0].valid & !tags[s][1].valid then return empty_way; endif;
  if !tags[s][0].valid then return 0; endif;
  if !tags[s][1].valid then return 1; endif;
  return lru[s];
end;

function in_pipe(e: entry_t): boolean;
begin
  return exists i: 0..4 do pipe[i] = e endexists;
end;

function can_issue(e: entry_t): boolean;
begin
  return entries[e].valid & entries[e].filled[0] & entries[e].filled[1] & entries[e].waiting > 0;
end;

function write_busy(w: way_t): boolean;
begin
  return pipe[4] < ENTRIES & entries[pipe[4]].way = w;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].valid := false;
  entries[e].waiting := 0;
end;

procedure clear_tag(s: set_t; w: way_t);
begin
  undefine tags[s][w];
  tags[s][w].valid := false;
  tags[s][w].dirty := false;
end;

procedure clear_read(e: entry_t);
begin
  undefine reads[e];
  reads[e].active := false;
end;

procedure clear_flush_walk();
begin
  undefine written;
  undefine flush_dirty;
end;

-- every core register with a reset, and the beats, lines and reads that a core reset loses
procedure reset_core();
begin
  ready := false;
  clear_beat(port);
  undefine skid;
  skid_count := 0;
  clear_beat(i1);
  clear_beat(i2);

  for e: entry_t do clear_entry(e); endfor;
  for s: set_t do
    for w: way_t do
      clear_tag(s, w);
    endfor;
    lru[s] := 0;
  endfor;
  undefine bank;
  empty_way := 0;

  for i: 0..4 do pipe[i] := ENTRIES; endfor;
  ok_count := 0;
  refused_count := 0;
  rsp_valid := false;

  undefine queue;
  queue_count := 0;
  phase := START;
  writeback_busy := false;
  undefine writeback_line;
  capture_valid := false;
  undefine capture_half;
  undefine capture_data;
  hold_valid := false;
  undefine hold_data;
  mwr_valid := false;
  undefine mwr_last;
  undefine mwr_data;
  mrq_valid := false;
  undefine mrq_entry;
  for e: entry_t do
    for h: half_t do outstanding[e][h] := false; endfor;
    -- beats of reads sent before the reset carry the old generation and are dropped
    clear_read(e);
  endfor;

  flush_state := IDLE;
  busy := false;
  quiet_before := false;
  tag_set := 0;
  clear_flush_walk();

  for l: line_t do
    performed[l] := memory[l];
    owed[l] := false;
  endfor;
  unanswered := 0;
  undefine flush_writes;
end;

-- start states: set 0 holds A in way 0 and B in way 1, set 1 holds D in way 0, each invalid, clean or dirty
ruleset a: 0..2; b: 0..2; d: 0..2 do
startstate
begin
  for l: line_t do
    memory[l] := 0;
  endfor;
  reset_core();

  if a > 0 then
    tags[0][0].valid := true;
    tags[0][0].dirty := a = 2;
    tags[0][0].line := 0;
  endif;
  if b > 0 then
    tags[0][1].valid := true;
    tags[0][1].dirty := b = 2;
    tags[0][1].line := 1;
  endif;
  if d > 0 then
    tags[1][0].valid := true;
    tags[1][0].dirty := d = 2;
    tags[1][0].line := 3;
  endif;

  -- a dirty line holds one update that DRAM has not seen
  for s: set_t do
    for w: way_t do
      if tags[s][w].valid then
        if tags[s][w].dirty then
          bank[s][w] := 1;
          performed[tags[s][w].line] := 1;
          owed[tags[s][w].line] := true;
        else
          bank[s][w] := 0;
        endif;
      endif;
    endfor;
  endfor;

  request_sync[0] := false;
  request_sync[1] := false;
  taken := false;
  register_state := REG_IDLE;
  flush_request := false;
  taken_sync[0] := false;
  taken_sync[1] := false;
  running_sync[0] := true;
  running_sync[1] := true;
  in_reset := false;

  beats_left := BEATS;
  writes_left := WRITES;
  core_resets_left := CORE_RESETS;
  register_resets_left := REGISTER_RESETS;
  writes_issued := 0;
  flushes_started := 0;
end;
endruleset;

-- one clk cycle of the core out of reset. beat: 1 to A, 2 to C, 3 refused
procedure core_cycle(beat: 0..3; channel: boolean; mwr_ready: boolean; rsp_ready: boolean);
var
  command: boolean;
  hold: boolean;
  quiet: boolean;
  release: array [entry_t] of boolean;
  action: action_t;
  tag_write: boolean;
  i2_go: boolean;
  i1_advance: boolean;
  i1_load: boolean;
  skid_pop: boolean;
  skid_push: boolean;
  next_skid_count: 0..2;
  l: line_t;
  s: set_t;
  w: way_t;
  h: half_t;
  e: 0..ENTRIES;
  f: 0..ENTRIES;
  v: 0..2;
  miss_item: item_t;
  flush_item: item_t;
  evict_start: boolean;
  evict_read: boolean;
  mrq_free: boolean;
  mrq_load: boolean;
  writeback_only: boolean;
  pop: boolean;
  mwr_load: boolean;
  mrq_take: boolean;
  mrd_entry: 0..ENTRIES;
  issue: 0..ENTRIES;
  line_done: boolean;
  pending: array [way_t] of boolean;
  writeback_enable: boolean;
  writeback_way: way_t;
  set_done: boolean;
  writeback_idle: boolean;
  ended: boolean;
  old_pipe: array [0..4] of 0..ENTRIES;
  value: value_t;
begin
  command := request_sync[1] & !taken;
  hold := busy | (HOLD_ON_COMMAND & command);
  quiet := !port.valid & skid_count = 0 & !i1.valid & !i2.valid & table_empty() & !rsp_valid;

  cover "FLUSH command during a flush" WRITES < 2 | command & flush_state != IDLE;
  cover "response waits behind an empty port during the drain" flush_state = DRAIN & quiet & ok_count + refused_count > 0;

  -- I2: refuse, append, open an entry on a hit, or allocate a miss
  action := NO_ACTION;
  tag_write := false;
  if i2.valid then
    if i2.kind = 3 then
      action := REFUSE;
    else
      l := i2.kind;
      s := set_of(l);
      if table_match(l) < ENTRIES then
        action := APPEND;
      elsif free_entry() < ENTRIES then
        if hit_way(l) < 2 then
          action := HIT;
        elsif victim(s) < 2 & queue_count < QUEUE then
          action := MISS;
          tag_write := true;
        endif;
      endif;
    endif;
  endif;
  i2_go := action != NO_ACTION;

  -- entries freed at this edge, never one that the beat in I2 matches
  for e2: entry_t do
    release[e2] := entries[e2].valid & entries[e2].waiting = 0 & entries[e2].filled[0] & entries[e2].filled[1] &
                   !in_pipe(e2) & !(i2.valid & i2.kind != 3 & i2.kind = entries[e2].line);
  endfor;

  -- miss queue head and the write-back buffer
  evict_start := phase = START & queue_count > 0 & queue[0].evict & !writeback_busy;
  evict_read := (phase = EVICT0 | phase = EVICT1) & !write_busy(queue[0].way);
  mrq_take := channel & mrq_valid;
  mrd_entry := ENTRIES;
  if channel & !mrq_valid then
    for e2: entry_t do
      if reads[e2].active & mrd_entry = ENTRIES then mrd_entry := e2; endif;
    endfor;
  endif;
  mrq_free := !mrq_valid | mrq_take;
  mrq_load := phase = REQUEST & !queue[0].flush & mrq_free &
              !(writeback_busy & writeback_line = queue[0].line);
  writeback_only := phase = REQUEST & queue[0].flush;
  pop := mrq_load | writeback_only;
  mwr_load := !mwr_valid | mwr_ready;
  line_done := mwr_ready & mwr_last;

  -- flush walk over the set in tag_set
  writeback_enable := false;
  set_done := false;
  if flush_state = WRITE then
    for w2: way_t do pending[w2] := flush_dirty[w2] & !written[w2]; endfor;
    writeback_enable := (pending[0] | pending[1]) & queue_count < QUEUE;
    if pending[0] then writeback_way := 0; else writeback_way := 1; endif;
    set_done := !(pending[0] & !(writeback_enable & writeback_way = 0)) &
                !(pending[1] & !(writeback_enable & writeback_way = 1));
    cover "flush write-back waits for room in the miss queue" (pending[0] | pending[1]) & queue_count = QUEUE;
    if writeback_enable then
      if !tags[tag_set][writeback_way].valid then error "flush writes back an invalid way"; endif;
      flush_item.flush := true;
      flush_item.entry := 0;
      flush_item.line := tags[tag_set][writeback_way].line;
      flush_item.way := writeback_way;
      flush_item.evict := true;
      flush_item.victim := tags[tag_set][writeback_way].line;
    endif;
  endif;
  writeback_idle := queue_count = 0 & (!writeback_busy | !FINISH_WAITS_BUFFER);

  -- channel controller takes the mrq and reads DRAM as it stands
  if mrq_take then
    e := mrq_entry;
    if reads[e].active then error "mrq id already outstanding"; endif;
    reads[e].active := true;
    reads[e].line := entries[e].line;
    reads[e].data := memory[entries[e].line];
    reads[e].sent[0] := false;
    reads[e].sent[1] := false;
  endif;

  -- one mrd beat, and the fill once both halves are in
  if mrd_entry < ENTRIES then
    e := mrd_entry;
    if reads[e].sent[0] then h := 1; else h := 0; endif;
    l := reads[e].line;
    value := reads[e].data;
    reads[e].sent[h] := true;
    if reads[e].sent[0] & reads[e].sent[1] then clear_read(e); endif;
    if !outstanding[e][h] | !entries[e].valid then error "mrd beat in a state that expects none"; endif;
    if entries[e].line != l | entries[e].filled[h] then error "mrd beat in a state that expects none"; endif;
    if value != performed[l] then error "fill older than the last accepted write"; endif;
    outstanding[e][h] := false;
    entries[e].filled[h] := true;
    if entries[e].filled[0] & entries[e].filled[1] then
      bank[set_of(l)][entries[e].way] := value;
    endif;
  endif;

  -- mwr beat; DRAM takes a line write with its last beat
  if mwr_ready then
    for e2: entry_t do
      if reads[e2].active & reads[e2].line = writeback_line then
        error "write-back accepted while a read of its line is outstanding";
      endif;
    endfor;
    if line_done then
      l := writeback_line;
      if mwr_data != performed[l] then error "write-back older than the line"; endif;
      memory[l] := mwr_data;
      owed[l] := false;
      -- counted from the end of the drain, so an eviction of the line before the drain does not count
      if flush_state = READ | flush_state = WRITE | flush_state = FINISH then
        if flush_writes[l] then error "line written back twice in one flush"; endif;
        flush_writes[l] := true;
      endif;
    endif;
  endif;
  cover "mwr held during a flush" busy & mwr_valid & !mwr_ready;

  -- X0 marks the line dirty, X1 pushes the response
  old_pipe := pipe;
  if old_pipe[0] < ENTRIES then
    e := old_pipe[0];
    s := set_of(entries[e].line);
    if !tags[s][entries[e].way].valid | tags[s][entries[e].way].line != entries[e].line then
      error "dirty bit set on a way that holds another line";
    endif;
    tags[s][entries[e].way].dirty := true;
  endif;
  for i := 4 to 1 by -1 do pipe[i] := pipe[i-1]; endfor;
  pipe[0] := ENTRIES;

  -- pick; the row is read and the result is counted here, the bank row is not read again before W
  issue := ENTRIES;
  for e2: entry_t do
    if can_issue(e2) & issue = ENTRIES then issue := e2; endif;
  endfor;
  if issue < ENTRIES then
    e := issue;
    l := entries[e].line;
    s := set_of(l);
    w := entries[e].way;
    if isundefined(bank[s][w]) then error "operation read a row that holds no line"; endif;
    if bank[s][w] != performed[l] then error "operation did not see its predecessor"; endif;
    bank[s][w] := next_value(bank[s][w]);
    performed[l] := bank[s][w];
    owed[l] := true;
    entries[e].waiting := entries[e].waiting - 1;
    pipe[0] := e;
  endif;

  -- response port, which reloads whenever it is empty
  if rsp_ready then unanswered := unanswered - 1; endif;
  if !rsp_valid | rsp_ready then
    rsp_valid := ok_count > 0 | refused_count > 0;
    if ok_count > 0 then
      ok_count := ok_count - 1;
    elsif refused_count > 0 then
      refused_count := refused_count - 1;
    endif;
  endif;
  if old_pipe[1] < ENTRIES then ok_count := ok_count + 1; endif;
  if action = REFUSE then refused_count := refused_count + 1; endif;

  -- I2 actions
  if action = APPEND | action = HIT | action = MISS then
    l := i2.kind;
    s := set_of(l);
  endif;
  switch action
  case APPEND:
    e := table_match(l);
    entries[e].waiting := entries[e].waiting + 1;
    lru[s] := 1 - entries[e].way;
  case HIT:
    f := free_entry();
    w := hit_way(l);
    entries[f].valid := true;
    entries[f].line := l;
    entries[f].way := w;
    entries[f].filled[0] := true;
    entries[f].filled[1] := true;
    entries[f].waiting := 1;
    lru[s] := 1 - w;
  case MISS:
    f := free_entry();
    v := victim(s);
    miss_item.flush := false;
    miss_item.entry := f;
    miss_item.line := l;
    miss_item.way := v;
    miss_item.evict := tags[s][v].dirty;
    if tags[s][v].dirty then
      miss_item.victim := tags[s][v].line;
    else
      undefine miss_item.victim;
    endif;
    if !held(s, 0) & !held(s, 1) & !tags[s][0].valid & !tags[s][1].valid then
      empty_way := 1 - empty_way;
    endif;
    tags[s][v].valid := true;
    tags[s][v].dirty := false;
    tags[s][v].line := l;
    lru[s] := 1 - v;
    entries[f].valid := true;
    entries[f].line := l;
    entries[f].way := v;
    entries[f].filled[0] := false;
    entries[f].filled[1] := false;
    entries[f].waiting := 1;
  endswitch;

  for e2: entry_t do
    if release[e2] then clear_entry(e2); endif;
  endfor;

  -- ingress: I1 waits while I2 writes a tag, and the port beat goes to I1 or the skid buffer
  i1_advance := i1.valid & (!i2.valid | i2_go) & !tag_write;
  i1_load := !i1.valid | i1_advance;
  if !i2.valid | i2_go then
    if i1_advance then i2 := i1; else clear_beat(i2); endif;
  endif;
  skid_pop := i1_load & skid_count > 0;
  skid_push := port.valid & !(i1_load & skid_count = 0);
  if i1_load then
    if skid_count > 0 then
      i1.valid := true;
      i1.kind := skid[0];
    elsif port.valid then
      i1 := port;
    else
      clear_beat(i1);
    endif;
  endif;
  if skid_pop then
    skid[0] := skid[1];
    undefine skid[1];
    skid_count := skid_count - 1;
  endif;
  if skid_push then
    if skid_count = 2 then error "skid buffer overflow"; endif;
    skid[skid_count] := port.kind;
    skid_count := skid_count + 1;
  endif;

  next_skid_count := skid_count;
  clear_beat(port);
  if beat > 0 then
    if flush_state != IDLE then error "beat accepted during a flush"; endif;
    cover "beat accepted at the edge that takes the command" command;
    port.valid := true;
    if beat = 1 then port.kind := 0; elsif beat = 2 then port.kind := 2; else port.kind := 3; endif;
    unanswered := unanswered + 1;
    beats_left := beats_left - 1;
  endif;
  ready := !hold & next_skid_count + (ready ? 1 : 0) <= 1;

  -- mwr port register with the second half behind it
  if capture_valid & !capture_half then
    mwr_valid := true;
    mwr_last := false;
    mwr_data := capture_data;
  elsif mwr_load then
    mwr_valid := hold_valid;
    if hold_valid then
      mwr_last := true;
      mwr_data := hold_data;
    else
      undefine mwr_last;
      undefine mwr_data;
    endif;
  endif;
  if capture_valid & capture_half then
    hold_valid := true;
    hold_data := capture_data;
  elsif mwr_load & !(capture_valid & !capture_half) then
    hold_valid := false;
    undefine hold_data;
  endif;

  -- victim rows read at this edge are captured in the next cycle
  capture_valid := evict_read;
  if evict_read then
    capture_half := phase = EVICT1;
    s := set_of(queue[0].line);
    if isundefined(bank[s][queue[0].way]) then error "victim row holds no line"; endif;
    capture_data := bank[s][queue[0].way];
  else
    undefine capture_half;
    undefine capture_data;
  endif;

  if evict_start then
    writeback_busy := true;
    writeback_line := queue[0].victim;
  elsif line_done then
    writeback_busy := false;
    undefine writeback_line;
  endif;

  switch phase
  case START:
    if evict_start then
      phase := EVICT0;
    elsif queue_count > 0 & !queue[0].evict then
      phase := REQUEST;
    endif;
  case EVICT0:
    if evict_read then phase := EVICT1; endif;
  case EVICT1:
    if evict_read then phase := REQUEST; endif;
  case REQUEST:
    if pop then phase := START; endif;
  endswitch;

  if mrq_free then
    mrq_valid := mrq_load;
    if mrq_load then
      mrq_entry := queue[0].entry;
      outstanding[queue[0].entry][0] := true;
      outstanding[queue[0].entry][1] := true;
    else
      undefine mrq_entry;
    endif;
  endif;

  if pop then
    for i: 0..QUEUE-2 do queue[i] := queue[i+1]; endfor;
    undefine queue[QUEUE-1];
    queue_count := queue_count - 1;
  endif;
  if writeback_enable & action = MISS then error "flush and miss push the queue at one edge"; endif;
  if writeback_enable then
    queue[queue_count] := flush_item;
    queue_count := queue_count + 1;
  elsif action = MISS then
    queue[queue_count] := miss_item;
    queue_count := queue_count + 1;
  endif;

  -- flush engine
  ended := false;
  switch flush_state
  case IDLE:
    if command then
      flush_state := DRAIN;
      busy := true;
      tag_set := 0;
      flushes_started := flushes_started + 1;
      for l2: line_t do flush_writes[l2] := false; endfor;
    endif;
  case DRAIN:
    if quiet & (QUIET_CYCLES = 1 | quiet_before) then flush_state := READ; endif;
  case READ:
    if unanswered != 0 then error "flush reads a set before every earlier beat is answered"; endif;
    cover "eviction still in the write-back buffer after the drain" tag_set = 0 & writeback_busy;
    flush_state := WRITE;
    for w2: way_t do
      written[w2] := false;
      flush_dirty[w2] := tags[tag_set][w2].valid & tags[tag_set][w2].dirty;
    endfor;
  case WRITE:
    if writeback_enable then written[writeback_way] := true; endif;
    if set_done then
      for w2: way_t do
        if CLEAR_VALID then
          clear_tag(tag_set, w2);
        else
          tags[tag_set][w2].dirty := false;
        endif;
      endfor;
      clear_flush_walk();
      if tag_set = 1 then
        flush_state := FINISH;
      else
        tag_set := tag_set + 1;
        flush_state := READ;
      endif;
    endif;
  case FINISH:
    if writeback_idle then
      flush_state := IDLE;
      busy := false;
      ended := true;
    endif;
  endswitch;
  quiet_before := quiet;

  if ended then
    cover "flush ended" true;
    for s2: set_t do
      for w2: way_t do
        if tags[s2][w2].valid then error "line still valid after a flush"; endif;
        if tags[s2][w2].dirty then error "line still dirty after a flush"; endif;
      endfor;
    endfor;
    for l2: line_t do
      if owed[l2] then error "dirty line not in DRAM at the end of a flush"; endif;
    endfor;
    if unanswered != 0 then error "beat left unanswered by a flush"; endif;
    undefine flush_writes;
  endif;
end;

-- register side, one csr_clk edge
procedure register_cycle(write: boolean; core_taken: boolean);
var
  running: boolean;
  answered: boolean;
begin
  running := running_sync[1];
  answered := taken_sync[1];

  if register_state = REG_START & running & !answered then
    flush_request := true;
  elsif register_state = REG_WAIT & (!running | answered) then
    flush_request := false;
  endif;

  switch register_state
  case REG_IDLE:
    if write then
      register_state := REG_START;
      writes_left := writes_left - 1;
      writes_issued := writes_issued + 1;
    endif;
  case REG_START:
    if !running then
      register_state := REG_ACK;
    elsif !answered then
      register_state := REG_WAIT;
    endif;
  case REG_WAIT:
    if !running | answered then register_state := REG_ACK; endif;
  case REG_ACK:
    register_state := REG_IDLE;
  endswitch;

  taken_sync[1] := taken_sync[0];
  taken_sync[0] := core_taken;
  running_sync[1] := running_sync[0];
  running_sync[0] := !in_reset;
end;

-- one rule firing is one clk cycle. event: 1 a csr_clk edge, 2 the same with a FLUSH write, 3 a register reset,
-- 4 and 5 the start and end of a core reset
ruleset beat: 0..3; channel: boolean; mwr_ready: boolean; rsp_ready: boolean; event: 0..5 do
  rule "cycle"
    (event != 4 | !in_reset & core_resets_left > 0) &
    (event != 5 | in_reset) &
    (event != 2 | register_state = REG_IDLE & writes_left > 0) &
    (event != 3 | register_resets_left > 0) &
    (beat = 0 | !in_reset & event != 4 & ready & beats_left > 0) &
    (!channel | !in_reset & event != 4 & (mrq_valid | exists e: entry_t do reads[e].active endexists)) &
    (!mwr_ready | !in_reset & event != 4 & mwr_valid) &
    (!rsp_ready | !in_reset & event != 4 & rsp_valid)
  ==>
  var
    core_taken: boolean;
    held_in_reset: boolean;
  begin
    cover "core reset during a flush" CORE_RESETS = 0 | event = 4 & busy;
    cover "register reset during a flush" REGISTER_RESETS = 0 | event = 3 & busy;

    core_taken := taken;
    held_in_reset := in_reset;
    if !in_reset & event != 4 then
      core_cycle(beat, channel, mwr_ready, rsp_ready);
    endif;

    -- the ports close at once, and every unit is in reset until the pin rises
    if event = 4 then
      core_resets_left := core_resets_left - 1;
      reset_core();
      in_reset := true;
      running_sync[0] := false;
      running_sync[1] := false;
    endif;
    if event = 5 then in_reset := false; endif;

    -- the command handshake has no reset on the core side
    taken := request_sync[1];
    request_sync[1] := request_sync[0];
    request_sync[0] := flush_request;
    if RESET_ANSWER & (held_in_reset | event = 4) then taken := false; endif;

    if event = 1 | event = 2 then
      register_cycle(event = 2, core_taken);
    endif;
    if event = 3 then
      register_resets_left := register_resets_left - 1;
      register_state := REG_IDLE;
      flush_request := false;
    endif;
  end;
endruleset;

invariant "flush only on a FLUSH write"
  flushes_started <= writes_issued;

invariant "one entry per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].valid & entries[b].valid) -> entries[a].line != entries[b].line
  endforall endforall;

invariant "one way per line"
  forall s: set_t do
    (tags[s][0].valid & tags[s][1].valid) -> tags[s][0].line != tags[s][1].line
  endforall;

invariant "entry owns its way"
  forall e: entry_t do
    entries[e].valid ->
      (tags[set_of(entries[e].line)][entries[e].way].valid & tags[set_of(entries[e].line)][entries[e].way].line = entries[e].line)
  endforall;

liveness "flush ends"
  flush_state = IDLE;
