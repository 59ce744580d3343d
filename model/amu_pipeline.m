const
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  STORE: 2;
  WINDOW: 4;
  FILL_BEATS: 6;
  BUDGET: 4;

  -- switches that put back a fault the plan removed, for the failing runs
  BYPASS: true;
  FORWARD: true;
  HOLD_WRITEBACK: true;
  REPEAT_CLEAN: true;

  -- 0: no entry held for I1 and I2, 1: an I1 match counts in the chain, 2: only I2 holds its entry
  PIN_MODE: 2;

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  half_t: 0..1;
  value_t: 0..BUDGET;
  seq_t: 0..BUDGET-1;
  stage_t: 1..5;

  beat_t: record
    line: line_t;
    half: half_t;
    expected: value_t;
    seq: seq_t;
  end;

  entry_state_t: enum { FREE, EVICT, MRQ_WAIT, MRQ_SENT, FILL, READY };

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    victim: line_t;
    evict_issued: array [half_t] of boolean;
    evict_done: array [half_t] of boolean;
    filled: array [half_t] of boolean;
    head_in_window: boolean;
    chain: array [0..STORE-1] of beat_t;
    stored: 0..STORE;
    count: 0..BUDGET;
    inflight: 0..5;
  end;

  tag_state_t: enum { INVALID, FILLING, CLEAN, DIRTY };

  tag_rec_t: record
    state: tag_state_t;
    line: line_t;
  end;

  op_kind_t: enum { NONE, UPDATE, EVICT_READ };

  op_t: record
    kind: op_kind_t;
    entry: entry_t;
    way: way_t;
    half: half_t;
    line: line_t;
    expected: value_t;
    read_value: value_t;
    result: value_t;
  end;

  i1_t: record
    valid: boolean;
    beat: beat_t;
    pinned: 0..ENTRIES;
  end;

  i2_t: record
    valid: boolean;
    beat: beat_t;
    match: 0..ENTRIES;
    hit: 0..WAYS;
  end;

  fill_t: record
    entry: entry_t;
    half: half_t;
    value: value_t;
  end;

  writeback_state_t: enum { WB_FREE, WB_ROWS, WB_SEND };

  writeback_rec_t: record
    state: writeback_state_t;
    owner: entry_t;
    line: line_t;
    data: array [half_t] of value_t;
    sent: 0..1;
  end;

  read_rec_t: record
    active: boolean;
    line: line_t;
    data: array [half_t] of value_t;
    sent: array [half_t] of boolean;
  end;

var
  i1: i1_t;
  i2: i2_t;
  entries: array [entry_t] of entry_rec_t;
  tags: array [way_t] of tag_rec_t;
  bank: array [way_t] of array [half_t] of value_t;
  window: array [0..WINDOW-1] of beat_t;
  window_count: 0..WINDOW;
  store_used: 0..STORE;
  pipe: array [stage_t] of op_t;
  fill: array [0..FILL_BEATS-1] of fill_t;
  fill_count: 0..FILL_BEATS;
  writeback: writeback_rec_t;
  misses: array [0..ENTRIES-1] of entry_t;
  miss_count: 0..ENTRIES;
  mrq_entry: 0..ENTRIES;
  reads: array [entry_t] of read_rec_t;
  memory: array [line_t] of array [half_t] of value_t;
  budget: 0..BUDGET;

  accepted: array [line_t] of array [half_t] of value_t;
  performed: array [line_t] of array [half_t] of value_t;

function held(w: way_t): boolean;
begin
  return exists e: entry_t do entries[e].state != FREE & entries[e].way = w endexists;
end;

function table_match(l: line_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].line = l then return e; endif;
  endfor;
  return ENTRIES;
end;

function tag_hit(l: line_t): 0..WAYS;
begin
  for w: way_t do
    if (tags[w].state = CLEAN | tags[w].state = DIRTY) & tags[w].line = l then return w; endif;
  endfor;
  return WAYS;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state = FREE then return e; endif;
  endfor;
  return ENTRIES;
end;

function victim_allowed(v: way_t): boolean;
begin
  if held(v) then return false; endif;
  if tags[v].state = INVALID then
    if forall w: way_t do tags[w].state = INVALID endforall then return v = 0; endif;
    return true;
  endif;
  return !exists w: way_t do tags[w].state = INVALID & !held(w) endexists;
end;

function mrq_held(l: line_t): boolean;
begin
  return HOLD_WRITEBACK & writeback.state != WB_FREE & writeback.line = l;
end;

function row_busy(w: way_t; h: half_t): boolean;
begin
  -- no forward path from X0 to X2, so same-row issue waits for the X3 register or the write
  for s: stage_t do
    if pipe[s].kind = UPDATE & pipe[s].way = w & pipe[s].half = h & s != 4 then return true; endif;
  endfor;
  return false;
end;

function bank_free(w: way_t): boolean;
begin
  if pipe[5].kind = UPDATE & pipe[5].way = w then return false; endif;
  return !exists i: 0..FILL_BEATS-1 do i < fill_count & entries[fill[i].entry].way = w endexists;
end;

function next_value(v: value_t): value_t;
begin
  if v = BUDGET then error "value range exceeded"; endif;
  return v + 1;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  entries[e].stored := 0;
  entries[e].count := 0;
  entries[e].inflight := 0;
end;

procedure clear_op(s: stage_t);
begin
  undefine pipe[s];
  pipe[s].kind := NONE;
end;

ruleset resident: boolean do
startstate
begin
  undefine i1;
  i1.valid := false;
  undefine i2;
  i2.valid := false;
  for e: entry_t do clear_entry(e); endfor;
  for w: way_t do
    undefine tags[w];
    tags[w].state := INVALID;
    undefine bank[w];
  endfor;
  undefine window;
  window_count := 0;
  store_used := 0;
  for s: stage_t do clear_op(s); endfor;
  undefine fill;
  fill_count := 0;
  undefine writeback;
  writeback.state := WB_FREE;
  undefine misses;
  miss_count := 0;
  mrq_entry := ENTRIES;
  for e: entry_t do
    undefine reads[e];
    reads[e].active := false;
  endfor;
  for l: line_t do
    for h: half_t do
      memory[l][h] := 0;
      accepted[l][h] := 0;
      performed[l][h] := 0;
    endfor;
  endfor;
  budget := BUDGET;

  -- every beat dirties its line, so a clean victim needs a line that was resident from the start
  if resident then
    tags[1].state := CLEAN;
    tags[1].line := LINES-1;
    bank[1][0] := 0;
    bank[1][1] := 0;
  endif;
end;
endruleset;

function victim_choice(): boolean;
begin
  return i2.valid & i2.match = ENTRIES & i2.hit = WAYS & victim_allowed(0) & victim_allowed(1);
end;

-- one rule firing is one clock cycle; the ruleset picks the inputs of that cycle
ruleset arrive: 0..LINES*2; victim: way_t; mrq_ready: boolean; mwr_ready: boolean; mrd: 0..ENTRIES*2 do
  rule "cycle"
    (arrive = 0 | budget > 0) &
    (victim = 0 | victim_choice()) &
    (!mrq_ready | mrq_entry < ENTRIES) &
    (!mwr_ready | writeback.state = WB_SEND) &
    (mrd = 0 | reads[(mrd-1)/2].active & !reads[(mrd-1)/2].sent[(mrd-1)%2])
  ==>
  var old_entries: array [entry_t] of entry_rec_t;
      old_tags: array [way_t] of tag_rec_t;
      issue: op_t;
      best: 0..BUDGET;
      choice: 0..WINDOW+ENTRIES*3;
      e: 0..ENTRIES;
      f: 0..ENTRIES;
      w: 0..WAYS;
      i1_match: 0..ENTRIES;
      i2_done: boolean;
      i2_entry: 0..ENTRIES;
      i2_retag: boolean;
      i2_evicts: boolean;
      i1_repeat: boolean;
      found: 0..FILL_BEATS;
      fill_way: way_t;
      operand: value_t;
      beat: beat_t;
      r: read_rec_t;
      pick: 0..WAYS;
  begin
    old_entries := entries;
    old_tags := tags;

    -- victim way, a free choice only while both ways may go
    pick := WAYS;
    for w2: way_t do
      if victim_allowed(w2) & (pick = WAYS | w2 = victim) then pick := w2; endif;
    endfor;

    -- I1 line table match, against the table as it stands
    i1_match := ENTRIES;
    if i1.valid then
      if i1.pinned < ENTRIES then
        i1_match := i1.pinned;
      else
        i1_match := table_match(i1.beat.line);
      endif;
    endif;

    -- W: the bank is written at the edge that ends W
    if pipe[5].kind = UPDATE then
      bank[pipe[5].way][pipe[5].half] := pipe[5].result;
      entries[pipe[5].entry].inflight := entries[pipe[5].entry].inflight - 1;
    endif;

    -- X0: way select, forward select and the result
    switch pipe[1].kind
    case UPDATE:
      if FORWARD & pipe[5].kind = UPDATE & pipe[5].way = pipe[1].way & pipe[5].half = pipe[1].half then
        operand := pipe[5].result;
      elsif isundefined(pipe[1].read_value) then
        error "operation read a row that holds no line";
      else
        operand := pipe[1].read_value;
      endif;
      if operand != pipe[1].expected then error "operation did not see its predecessor"; endif;
      pipe[1].result := next_value(operand);
      performed[pipe[1].line][pipe[1].half] := pipe[1].result;
    case EVICT_READ:
      e := pipe[1].entry;
      if writeback.state != WB_ROWS | writeback.owner != e then error "victim row without a write-back slot"; endif;
      if pipe[1].read_value != performed[writeback.line][pipe[1].half] then error "victim row is stale"; endif;
      writeback.data[pipe[1].half] := pipe[1].read_value;
      entries[e].evict_done[pipe[1].half] := true;
      if entries[e].evict_done[0] & entries[e].evict_done[1] then
        writeback.state := WB_SEND;
        writeback.sent := 0;
        undefine entries[e].evict_issued;
        undefine entries[e].evict_done;
        undefine bank[entries[e].way];
        undefine entries[e].victim;
        entries[e].state := MRQ_WAIT;
      endif;
    endswitch;

    -- S: oldest candidate whose bank is free at its read and write edges
    issue.kind := NONE;
    best := BUDGET;
    choice := 0;
    for e2: entry_t do
      if entries[e2].state = EVICT & writeback.state = WB_ROWS & writeback.owner = e2 & bank_free(entries[e2].way) & issue.kind = NONE then
        for h: half_t do
          if !entries[e2].evict_issued[h] & issue.kind = NONE then
            issue.kind := EVICT_READ;
            issue.entry := e2;
            issue.way := entries[e2].way;
            issue.half := h;
            choice := WINDOW + ENTRIES + e2 + 1;
          endif;
        endfor;
      endif;
    endfor;
    if issue.kind = NONE then
      for i: 0..WINDOW-1 do
        if i < window_count then
          e := table_match(window[i].line);
          if e = ENTRIES then error "window beat without an entry"; endif;
          w := entries[e].way;
          if window[i].seq < best & bank_free(w) & !row_busy(w, window[i].half) then
            best := window[i].seq;
            choice := i + 1;
          endif;
        endif;
      endfor;
      for e2: entry_t do
        if entries[e2].state = READY & entries[e2].stored > 0 & !entries[e2].head_in_window then
          w := entries[e2].way;
          if entries[e2].chain[0].seq < best & bank_free(w) & !row_busy(w, entries[e2].chain[0].half) then
            best := entries[e2].chain[0].seq;
            choice := WINDOW + e2 + 1;
          endif;
        endif;
      endfor;
      if choice > 0 then
        if choice <= WINDOW then
          beat := window[choice-1];
          for i: 0..WINDOW-2 do
            if i >= choice-1 then window[i] := window[i+1]; endif;
          endfor;
          undefine window[WINDOW-1];
          window_count := window_count - 1;
          e := table_match(beat.line);
          entries[e].head_in_window := false;
        else
          e := choice - WINDOW - 1;
          beat := entries[e].chain[0];
          for i: 0..STORE-2 do entries[e].chain[i] := entries[e].chain[i+1]; endfor;
          undefine entries[e].chain[STORE-1];
          entries[e].stored := entries[e].stored - 1;
          store_used := store_used - 1;
        endif;
        issue.kind := UPDATE;
        issue.entry := e;
        issue.way := entries[e].way;
        issue.half := beat.half;
        issue.line := beat.line;
        issue.expected := beat.expected;
        entries[e].count := entries[e].count - 1;
        entries[e].inflight := entries[e].inflight + 1;
        tags[entries[e].way].state := DIRTY;
      endif;
    endif;
    if issue.kind != NONE then
      if pipe[5].kind = UPDATE & pipe[5].way = issue.way then error "bank read and write on one edge"; endif;
      if !isundefined(bank[issue.way][issue.half]) then
        issue.read_value := bank[issue.way][issue.half];
      endif;
      if issue.kind = EVICT_READ then
        entries[issue.entry].evict_issued[issue.half] := true;
      endif;
    endif;

    -- fill buffer: one row a cycle, the oldest whose bank has the edge free
    found := FILL_BEATS;
    for i: 0..FILL_BEATS-1 do
      if i < fill_count & found = FILL_BEATS then
        w := entries[fill[i].entry].way;
        if !(pipe[5].kind = UPDATE & pipe[5].way = w) & !(issue.kind != NONE & issue.way = w) then found := i; endif;
      endif;
    endfor;
    if found < FILL_BEATS then
      e := fill[found].entry;
      fill_way := entries[e].way;
      if entries[e].state != FILL then error "fill row for an entry that is not filling"; endif;
      bank[fill_way][fill[found].half] := fill[found].value;
      entries[e].filled[fill[found].half] := true;
      if entries[e].filled[0] & entries[e].filled[1] then
        undefine entries[e].filled;
        entries[e].state := READY;
        tags[fill_way].state := CLEAN;
      endif;
      for j: 0..FILL_BEATS-2 do
        if j >= found then fill[j] := fill[j+1]; endif;
      endfor;
      undefine fill[FILL_BEATS-1];
      fill_count := fill_count - 1;
    endif;

    -- pipeline advance
    for s := 5 to 2 by -1 do pipe[s] := pipe[s-1]; endfor;
    pipe[1] := issue;
    if pipe[1].kind = NONE then clear_op(1); endif;

    -- I2: append to a chain, or allocate an entry on a hit or a miss
    i2_done := true;
    i2_entry := ENTRIES;
    i2_retag := false;
    i2_evicts := false;
    if i2.valid then
      beat := i2.beat;
      if i2.match < ENTRIES then
        e := i2.match;
        if old_entries[e].state = FREE | old_entries[e].line != beat.line then
          error "beat appended to an entry that was freed";
        endif;
        if store_used = STORE then
          i2_done := false;
        else
          if PIN_MODE != 1 then entries[e].count := entries[e].count + 1; endif;
          entries[e].chain[entries[e].stored] := beat;
          entries[e].stored := entries[e].stored + 1;
          store_used := store_used + 1;
          i2_entry := e;
        endif;
      else
        f := free_entry();
        for e2: entry_t do
          if old_entries[e2].state != FREE & old_entries[e2].line = beat.line then
            error "second entry for one line";
          endif;
        endfor;
        if f = ENTRIES | old_entries[f].state != FREE then
          i2_done := false;
        elsif i2.hit < WAYS then
          if window_count = WINDOW then
            i2_done := false;
          else
            if tags[i2.hit].line != beat.line then error "hit on a way that holds another line"; endif;
            entries[f].state := READY;
            entries[f].line := beat.line;
            entries[f].way := i2.hit;
            entries[f].head_in_window := true;
            entries[f].count := 1;
            window[window_count] := beat;
            window_count := window_count + 1;
            i2_entry := f;
          endif;
        elsif store_used = STORE | pick = WAYS then
          i2_done := false;
        else
          if tags[pick].state = DIRTY then
            entries[f].state := EVICT;
            entries[f].victim := tags[pick].line;
            entries[f].evict_issued[0] := false;
            entries[f].evict_issued[1] := false;
            entries[f].evict_done[0] := false;
            entries[f].evict_done[1] := false;
          else
            entries[f].state := MRQ_WAIT;
            undefine bank[pick];
          endif;
          entries[f].line := beat.line;
          entries[f].way := pick;
          entries[f].filled[0] := false;
          entries[f].filled[1] := false;
          entries[f].head_in_window := false;
          entries[f].count := 1;
          entries[f].chain[0] := beat;
          entries[f].stored := 1;
          store_used := store_used + 1;
          tags[pick].state := FILLING;
          tags[pick].line := beat.line;
          misses[miss_count] := f;
          miss_count := miss_count + 1;
          i2_entry := f;
          i2_retag := true;
          i2_evicts := entries[f].state = EVICT;
        endif;
      endif;
    endif;

    -- I1 to I2: same-line take-over, and a repeat of the tag read behind a retag of the set
    i1_repeat := false;
    if i1.valid & i2_done then
      if BYPASS & i2.valid & i2.beat.line = i1.beat.line then
        i1_match := i2_entry;
      elsif BYPASS & i2_retag & (REPEAT_CLEAN | i2_evicts) & i1_match = ENTRIES then
        i1_repeat := true;
      endif;
    endif;
    if PIN_MODE = 1 & i1.valid & i1.pinned = ENTRIES & i1_match < ENTRIES then
      entries[i1_match].count := entries[i1_match].count + 1;
      i1.pinned := i1_match;
    endif;

    -- entries are freed in the cycle after the W of their last operation
    for e2: entry_t do
      if entries[e2].state = READY & entries[e2].count = 0 & old_entries[e2].inflight = 0 & entries[e2].inflight = 0 & entries[e2].stored = 0 & !entries[e2].head_in_window then
        if !(PIN_MODE = 2 & i2.valid & i2.match = e2) then
          clear_entry(e2);
        endif;
      endif;
    endfor;

    if i2_done then
      if i1.valid & !i1_repeat then
        i2.valid := true;
        i2.beat := i1.beat;
        -- a match on an entry freed in this cycle is dropped, and the beat takes the tag read instead
        if PIN_MODE = 2 & i1_match < ENTRIES then
          if entries[i1_match].state = FREE then i1_match := ENTRIES; endif;
        endif;
        i2.match := i1_match;
        i2.hit := WAYS;
        if i1_match = ENTRIES then
          for w2: way_t do
            if (old_tags[w2].state = CLEAN | old_tags[w2].state = DIRTY) & old_tags[w2].line = i1.beat.line then i2.hit := w2; endif;
          endfor;
        endif;
        undefine i1;
        i1.valid := false;
      else
        undefine i2;
        i2.valid := false;
      endif;
    endif;

    -- port into I1
    if arrive > 0 & !i1.valid then
      undefine i1;
      i1.valid := true;
      i1.pinned := ENTRIES;
      i1.beat.line := (arrive-1) / 2;
      i1.beat.half := (arrive-1) % 2;
      i1.beat.expected := accepted[i1.beat.line][i1.beat.half];
      i1.beat.seq := BUDGET - budget;
      accepted[i1.beat.line][i1.beat.half] := next_value(accepted[i1.beat.line][i1.beat.half]);
      budget := budget - 1;
    endif;

    -- mrq, held while its line waits to be written back
    if mrq_entry < ENTRIES & mrq_ready then
      e := mrq_entry;
      if reads[e].active then error "mrq id already outstanding"; endif;
      reads[e].active := true;
      reads[e].line := entries[e].line;
      reads[e].data := memory[entries[e].line];
      reads[e].sent[0] := false;
      reads[e].sent[1] := false;
      entries[e].state := FILL;
      mrq_entry := ENTRIES;
    endif;
    if mrq_entry = ENTRIES & miss_count > 0 then
      e := misses[0];
      if entries[e].state = MRQ_WAIT & !mrq_held(entries[e].line) then
        entries[e].state := MRQ_SENT;
        mrq_entry := e;
        for i: 0..ENTRIES-2 do
          if i+1 < miss_count then misses[i] := misses[i+1]; endif;
        endfor;
        undefine misses[miss_count-1];
        miss_count := miss_count - 1;
      endif;
    endif;

    -- the miss at the head of the queue claims the write-back buffer for its dirty victim
    if miss_count > 0 & writeback.state = WB_FREE then
      e := misses[0];
      if entries[e].state = EVICT then
        writeback.state := WB_ROWS;
        writeback.owner := e;
        writeback.line := entries[e].victim;
      endif;
    endif;

    -- mwr, half 0 then half 1
    if writeback.state = WB_SEND & mwr_ready then
      for e2: entry_t do
        if reads[e2].active & reads[e2].line = writeback.line then
          error "write-back accepted while a read of its line is outstanding";
        endif;
      endfor;
      memory[writeback.line][writeback.sent] := writeback.data[writeback.sent];
      if writeback.sent = 1 then
        undefine writeback;
        writeback.state := WB_FREE;
      else
        writeback.sent := 1;
      endif;
    endif;

    -- mrd beat into the fill buffer
    if mrd > 0 then
      e := (mrd-1) / 2;
      r := reads[e];
      if entries[e].state != FILL | entries[e].line != r.line then error "mrd beat in a state that expects none"; endif;
      if r.data[(mrd-1)%2] != performed[r.line][(mrd-1)%2] then error "fill older than the last accepted write"; endif;
      if fill_count = FILL_BEATS then error "fill buffer overflow"; endif;
      fill[fill_count].entry := e;
      fill[fill_count].half := (mrd-1) % 2;
      fill[fill_count].value := r.data[(mrd-1)%2];
      fill_count := fill_count + 1;
      reads[e].sent[(mrd-1)%2] := true;
      if reads[e].sent[0] & reads[e].sent[1] then
        undefine reads[e];
        reads[e].active := false;
      endif;
    endif;
  end;
endruleset;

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
    entries[e].state != FREE -> tags[entries[e].way].line = entries[e].line
  endforall;

liveness "every beat issued"
  !i1.valid & !i2.valid & window_count = 0 & store_used = 0 &
  forall e: entry_t do entries[e].count = 0 endforall;
