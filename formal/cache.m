-- Checkpoint-line cache pipeline

const
  ENGINES: 2;
  ENGINE_TAGS: 3;
  TAGS: 6;
  LINES: 3;
  ROWS: 2;
  ENTRIES: 2;
  CHANNELS: 2;
  QUEUE_DEPTH: 2;
  HOLD_SLACK: 1;
  BUDGET: 3;
  RESETS: 1;
  EVENTS: 3;
  CREDIT: 1;
  BAG: 2;
  STAGES: 4;
  RESERVE: 1;
  BAD: 3;
  MIXED: 4;

type
  engine_t: 0..ENGINES-1;
  tag_t: 0..TAGS-1;
  line_t: 0..LINES-1;
  content_t: 0..MIXED;
  row_t: 0..ROWS-1;
  entry_t: 0..ENTRIES-1;
  channel_t: 0..CHANNELS-1;
  bit_t: 0..1;
  bag_index_t: 0..BAG-1;
  stage_index_t: 1..STAGES;
  issue_t: 0..LINES;
  channel_input_t: 0..(BAG+1)*(BAG+1)+2*CHANNELS-1;

  request_t: record
    tag: tag_t;
    line: line_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH-1] of request_t;
  end;

  kind_t: enum { K_LOOKUP, K_FILL };

  stage_t: record
    valid: boolean;
    kind: kind_t;
    urgent: boolean;
    tag: tag_t;
    line: line_t;
    fail: boolean;
    hit: boolean;
    data: content_t;
  end;

  row_state_t: record
    valid: boolean;
    tag: line_t;
    data: content_t;
  end;

  write_t: record
    valid: boolean;
    row: row_t;
    tag: line_t;
    data: content_t;
  end;

  entry_state_t: enum { E_FREE, E_SEND, E_OUT, E_SERVE };

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    force: boolean;
    channel: channel_t;
    epoch: bit_t;
    attempt: bit_t;
    urgent: boolean;
    head: tag_t;
    tail: tag_t;
  end;

  item_t: record
    valid: boolean;
    entry: entry_t;
    epoch: bit_t;
    line: line_t;
  end;

  line_reg_t: record
    valid: boolean;
    entry: entry_t;
    epoch: bit_t;
    data: content_t;
  end;

  walk_t: record
    active: boolean;
    entry: entry_t;
    fail: boolean;
  end;

  state_t: record
    -- request lanes, the ordinary one of engine 0 and the urgent one of
    -- engine 1, and their back-pressure
    queue: array [engine_t] of queue_t;
    hold: array [engine_t] of boolean;
    slack_used: array [engine_t] of 0..HOLD_SLACK;
    issued: array [engine_t] of 0..BUDGET;

    -- lookup pipeline and rows
    stage: array [stage_index_t] of stage_t;
    rows: array [row_t] of row_state_t;
    write: write_t;

    -- miss table and waiter links
    entry: array [entry_t] of entry_rec_t;
    next: array [tag_t] of tag_t;
    walk: walk_t;
    fill_rr: channel_t;

    -- channels and line registers
    bag: array [channel_t] of array [bag_index_t] of item_t;
    assembly: array [channel_t] of line_reg_t;
    serve: array [channel_t] of line_reg_t;
    ready: array [channel_t] of boolean;
    epoch: array [channel_t] of bit_t;
    lines_out: array [channel_t] of 0..CREDIT;
    resets: 0..RESETS;
    drain: boolean;
    rest: boolean;

    -- fixed environment
    damaged: array [channel_t] of boolean;
    disabled: boolean;

    -- ghost state for the checks
    busy: array [tag_t] of boolean;
    want: array [tag_t] of line_t;
    rank: array [tag_t] of 0..TAGS-1;
    urgent: array [tag_t] of boolean;
  end;

var
  s: state_t;

-- Helpers

function row_of(l: line_t): row_t;
begin
  if l = 2 then return 1; else return 0; endif;
end;

function other(c: channel_t): channel_t;
begin
  return 1 - c;
end;

function tag_engine(t: tag_t): engine_t;
begin
  return t / ENGINE_TAGS;
end;

function content_of(var x: state_t; c: channel_t; l: line_t): content_t;
begin
  -- line 0 is the only line that can be damaged
  if l = 0 & x.damaged[c] then return BAD; else return l; endif;
end;

function bad_on_both(var x: state_t; l: line_t): boolean;
begin
  return l = 0 & x.damaged[0] & x.damaged[1];
end;

-- Requests in a channel with its current epoch, which the credit counts
function current_items(var x: state_t; c: channel_t): 0..BAG;
var n: 0..BAG;
begin
  n := 0;
  for i: bag_index_t do
    if x.bag[c][i].valid then
      if x.bag[c][i].epoch = x.epoch[c] then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function can_go(var x: state_t; c: channel_t): boolean;
begin
  return x.ready[c] & x.lines_out[c] < CREDIT;
end;

function can_send(var x: state_t; j: entry_t): boolean;
begin
  if x.entry[j].force then
    return can_go(x, x.entry[j].channel);
  else
    return can_go(x, 0) | can_go(x, 1);
  endif;
end;

-- Walk a waiter list for an urgent request
function urgent_waiter(var x: state_t; j: entry_t): boolean;
var h: tag_t; done: boolean; found: boolean;
begin
  found := false;
  h := x.entry[j].head;
  done := false;
  while !done do
    if x.urgent[h] then found := true; endif;
    if h = x.entry[j].tail then done := true; else h := x.next[h]; endif;
  end;
  return found;
end;

function free_count(var x: state_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for j: entry_t do
    if x.entry[j].state = E_FREE then n := n + 1; endif;
  end;
  return n;
end;

function lookups_in_flight(var x: state_t): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for i: stage_index_t do
    if x.stage[i].valid & x.stage[i].kind = K_LOOKUP then n := n + 1; endif;
  end;
  return n;
end;

function owned(var x: state_t; c: channel_t; r: line_reg_t): boolean;
begin
  return x.entry[r.entry].state = E_OUT
       & x.entry[r.entry].channel = c
       & x.entry[r.entry].epoch = r.epoch;
end;

function bag_room(var x: state_t; c: channel_t): boolean;
begin
  for i: bag_index_t do
    if !x.bag[c][i].valid then return true; endif;
  end;
  return false;
end;

procedure clear_stage(var st: stage_t);
begin
  undefine st;
  st.valid := false;
end;

procedure clear_line_reg(var r: line_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_item(var it: item_t);
begin
  undefine it;
  it.valid := false;
end;

procedure clear_entry(var e: entry_rec_t);
begin
  undefine e;
  e.state := E_FREE;
end;

-- Check one response on the bus
procedure respond(var x: state_t; t: tag_t; data: content_t);
begin
  assert x.busy[t] "response for a tag with no request";
  assert data = x.want[t] "response carries the wrong line";
  x.busy[t] := false;
  undefine x.want[t];
  undefine x.rank[t];
  undefine x.urgent[t];
end;

procedure respond_fail(var x: state_t; t: tag_t);
begin
  assert x.busy[t] "response for a tag with no request";
  assert bad_on_both(x, x.want[t]) "fail flag on a line that is good on a channel";
  x.busy[t] := false;
  undefine x.want[t];
  undefine x.rank[t];
  undefine x.urgent[t];
end;

-- Put the channel bag in a canonical order
procedure sort_bag(var x: state_t; c: channel_t);
var tmp: item_t; swap: boolean;
begin
  for i: bag_index_t do
    for j: bag_index_t do
      if j < BAG - 1 then
        swap := false;
        if !x.bag[c][j].valid & x.bag[c][j+1].valid then
          swap := true;
        elsif x.bag[c][j].valid & x.bag[c][j+1].valid then
          if x.bag[c][j].entry > x.bag[c][j+1].entry then
            swap := true;
          elsif x.bag[c][j].entry = x.bag[c][j+1].entry & x.bag[c][j].epoch > x.bag[c][j+1].epoch then
            swap := true;
          endif;
        endif;
        if swap then
          tmp := x.bag[c][j];
          x.bag[c][j] := x.bag[c][j+1];
          x.bag[c][j+1] := tmp;
        endif;
      endif;
    end;
  end;
end;

-- The tags of an engine are alike, so an engine always issues on its
-- lowest idle tag
function idle_tag(var x: state_t; e: engine_t): tag_t;
begin
  for h: 0..ENGINE_TAGS-1 do
    if !x.busy[e * ENGINE_TAGS + h] then return e * ENGINE_TAGS + h; endif;
  end;
  return e * ENGINE_TAGS;
end;

function events(var x: state_t): 0..EVENTS;
begin
  return x.issued[0] + x.issued[1] + x.resets;
end;

function can_issue(var x: state_t; e: engine_t): boolean;
begin
  return x.issued[e] < BUDGET
       & exists h: 0..ENGINE_TAGS-1 do !x.busy[e * ENGINE_TAGS + h] end
       & (!x.hold[e] | x.slack_used[e] < HOLD_SLACK);
end;

-- A channel input is a delivery from each channel, or else one event:
-- a channel reset (1, 2) or the end of one (3, 4)
function delivery(i: channel_input_t; c: channel_t): 0..BAG;
begin
  if i >= (BAG+1)*(BAG+1) then return 0; endif;
  if c = 0 then return i / (BAG+1); else return i % (BAG+1); endif;
end;

function channel_event(i: channel_input_t): 0..2*CHANNELS;
begin
  if i < (BAG+1)*(BAG+1) then return 0; endif;
  return i - (BAG+1)*(BAG+1) + 1;
end;

function input_legal(var x: state_t; i: channel_input_t): boolean;
var d: 0..BAG; ev: 0..2*CHANNELS;
begin
  for c: channel_t do
    d := delivery(i, c);
    if d != 0 then
      if !x.ready[c] then return false; endif;
      if !x.bag[c][d-1].valid then return false; endif;
      if x.assembly[c].valid & x.serve[c].valid then return false; endif;
    endif;
  end;
  ev := channel_event(i);
  if ev != 0 & ev <= CHANNELS then
    return x.ready[ev-1] & x.resets < RESETS;
  elsif ev > CHANNELS then
    return !x.ready[ev-CHANNELS-1];
  endif;
  return true;
end;

function drained(var x: state_t): boolean;
begin
  return forall t: tag_t do !x.busy[t] end
       & forall j: entry_t do x.entry[j].state = E_FREE end;
end;

-- Count the copies of a miss with its own channel and epoch
function live_copies(var x: state_t; j: entry_t): 0..BAG+2;
var n: 0..BAG+2; c: channel_t;
begin
  n := 0;
  c := x.entry[j].channel;
  for i: bag_index_t do
    if x.bag[c][i].valid then
      if x.bag[c][i].entry = j & x.bag[c][i].epoch = x.entry[j].epoch then n := n + 1; endif;
    endif;
  end;
  if x.assembly[c].valid then
    if x.assembly[c].entry = j & x.assembly[c].epoch = x.entry[j].epoch then n := n + 1; endif;
  endif;
  if x.serve[c].valid then
    if x.serve[c].entry = j & x.serve[c].epoch = x.entry[j].epoch then n := n + 1; endif;
  endif;
  return n;
end;

-- Count the places that hold a tag: queues, pipeline, waiter lists
function places(var x: state_t; t: tag_t): 0..8;
var n: 0..8; h: tag_t; done: boolean;
begin
  n := 0;
  for e: engine_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < x.queue[e].count then
        if x.queue[e].item[i].tag = t then n := n + 1; endif;
      endif;
    end;
  end;
  for i: stage_index_t do
    if x.stage[i].valid then
      if x.stage[i].tag = t then n := n + 1; endif;
    endif;
  end;
  for j: entry_t do
    if x.entry[j].state != E_FREE then
      h := x.entry[j].head;
      done := false;
      while !done do
        if h = t then n := n + 1; endif;
        if h = x.entry[j].tail then done := true; else h := x.next[h]; endif;
      end;
    endif;
  end;
  return n;
end;

-- Start states. Line 0 is damaged on channel A, and on channel B too in
-- half of them. Lines 1 and 2 stand for undamaged lines. Both channels
-- start in reset, as after a core reset, so misses can gather in state
-- send.

ruleset damage_b: boolean do
startstate "start"
begin
  undefine s;
  for e: engine_t do
    s.queue[e].count := 0;
    s.hold[e] := false;
    s.slack_used[e] := 0;
    s.issued[e] := 0;
  end;
  for i: stage_index_t do clear_stage(s.stage[i]); end;
  for r: row_t do
    s.rows[r].valid := false;
  end;
  s.write.valid := false;
  for j: entry_t do clear_entry(s.entry[j]); end;
  s.walk.active := false;
  s.fill_rr := 0;
  for c: channel_t do
    for i: bag_index_t do clear_item(s.bag[c][i]); end;
    clear_line_reg(s.assembly[c]);
    clear_line_reg(s.serve[c]);
    s.ready[c] := false;
    s.epoch[c] := 0;
    s.lines_out[c] := 0;
  end;
  s.resets := 0;
  s.drain := false;
  s.rest := false;
  s.damaged[0] := true;
  s.damaged[1] := damage_b;
  s.disabled := false;
  for t: tag_t do s.busy[t] := false; end;
end;
end;

-- One core clock cycle with its inputs: what each engine issues (a line
-- number plus one, or 0), what each channel delivers (a bag slot plus one,
-- or 0), and a channel reset (1, 2) or the end of one (3, 4)

procedure clock(issue0: issue_t; issue1: issue_t; deliver0: 0..BAG; deliver1: 0..BAG;
                event: 0..2*CHANNELS);
var
  o: state_t;
  issue: array [engine_t] of issue_t;
  deliver: array [channel_t] of 0..BAG;
  pop: array [engine_t] of boolean;
  urgent_waiting: boolean;
  lookup_room: boolean;
  req: request_t;
  st: stage_t;
  found: boolean;
  j: entry_t;
  t: tag_t;
  h: tag_t;
  n: 0..TAGS;
  c: channel_t;
  pick: channel_t;
  candidates: array [channel_t] of boolean;
  slot_taken: boolean;
  lookup_issued: boolean;
  pass: boolean;
  e: engine_t;
  count: 0..QUEUE_DEPTH+1;
  it: item_t;
begin
  o := s;
  issue[0] := issue0;
  issue[1] := issue1;
  deliver[0] := deliver0;
  deliver[1] := deliver1;

  -- Compare stage: hit, join a waiting entry, or allocate
  st := o.stage[STAGES];
  if st.valid then
    if st.kind = K_FILL & st.fail then
      respond_fail(s, st.tag);
    elsif st.kind = K_FILL then
      respond(s, st.tag, st.data);
    elsif st.hit & !o.disabled then
      respond(s, st.tag, st.data);
      cover "hit" true;
    else
      found := false;
      for k: entry_t do
        if !found & (o.entry[k].state = E_SEND | o.entry[k].state = E_OUT)
           & o.entry[k].line = st.line then
          found := true;
          j := k;
        endif;
      end;
      if found then
        -- append behind the tail
        n := 1;
        h := o.entry[j].head;
        while h != o.entry[j].tail do
          h := o.next[h];
          n := n + 1;
        end;
        s.next[o.entry[j].tail] := st.tag;
        s.entry[j].tail := st.tag;
        s.rank[st.tag] := n;
        -- raise the entry on an urgent merge
        s.entry[j].urgent := o.entry[j].urgent | st.urgent;
        cover "urgent miss joins an ordinary entry" st.urgent & !o.entry[j].urgent;
        cover "miss joins a waiting entry" true;
        cover "two engines miss on one line"
          tag_engine(st.tag) != tag_engine(o.entry[j].head);
      else
        for k: entry_t do
          if !found & o.entry[k].state = E_FREE then
            found := true;
            j := k;
          endif;
        end;
        assert found "miss finds no free entry";
        s.entry[j].state := E_SEND;
        s.entry[j].line := st.line;
        s.entry[j].force := false;
        undefine s.entry[j].channel;
        undefine s.entry[j].epoch;
        s.entry[j].attempt := 0;
        s.entry[j].urgent := st.urgent;
        s.entry[j].head := st.tag;
        s.entry[j].tail := st.tag;
        s.rank[st.tag] := 0;
        for k: entry_t do
          if o.entry[k].state = E_SERVE & o.entry[k].line = st.line then
            cover "miss on a line that is being served" true;
          endif;
        end;
      endif;
    endif;
  endif;

  -- Row read and pipeline shift
  for i: stage_index_t do
    if i > 1 then s.stage[i] := o.stage[i-1]; endif;
  end;
  if o.stage[1].valid then
    st := o.stage[1];
    if o.write.valid & o.write.row = row_of(st.line) then
      -- read during write of the same row returns undefined data
      st.hit := true;
      st.data := MIXED;
    elsif o.rows[row_of(st.line)].valid then
      st.hit := o.rows[row_of(st.line)].tag = st.line;
      st.data := o.rows[row_of(st.line)].data;
    else
      st.hit := false;
      undefine st.data;
    endif;
    if st.kind = K_FILL then
      undefine st.hit;
      if st.fail then undefine st.data; endif;
    elsif !st.hit then
      undefine st.data;
    endif;
    s.stage[2] := st;
  endif;
  clear_stage(s.stage[1]);

  -- row write from the fill that started last cycle
  if o.write.valid then
    s.rows[o.write.row].valid := true;
    s.rows[o.write.row].tag := o.write.tag;
    s.rows[o.write.row].data := o.write.data;
    undefine s.write;
    s.write.valid := false;
  endif;

  -- Slot: a walking fill, then a new fill, then a lookup
  slot_taken := false;
  lookup_issued := false;
  for k: engine_t do pop[k] := false; end;

  if o.walk.active then
    slot_taken := true;
    j := o.walk.entry;
    h := o.entry[j].head;
    assert s.rank[h] = 0 "waiters answered out of order";
    t := h;
    while t != o.entry[j].tail do
      t := o.next[t];
      s.rank[t] := s.rank[t] - 1;
    end;
    s.stage[1].valid := true;
    s.stage[1].kind := K_FILL;
    undefine s.stage[1].urgent;
    s.stage[1].tag := h;
    s.stage[1].line := o.entry[j].line;
    s.stage[1].fail := o.walk.fail;
    undefine s.stage[1].hit;
    undefine s.stage[1].data;
    if h = o.entry[j].tail then
      clear_entry(s.entry[j]);
      undefine s.walk;
      s.walk.active := false;
    else
      s.entry[j].head := o.next[h];
    endif;
    undefine s.next[h];
  endif;

  -- a line keeps its entry from the serve register to its first slot
  for k: channel_t do
    candidates[k] := o.serve[k].valid;
    if o.serve[k].valid then
      assert owned(o, k, o.serve[k]) "line in a serve register lost its entry";
    endif;
  end;

  if !slot_taken & (candidates[0] | candidates[1]) then
    slot_taken := true;
    if candidates[o.fill_rr] then pick := o.fill_rr; else pick := other(o.fill_rr); endif;
    s.fill_rr := other(pick);
    j := o.serve[pick].entry;
    pass := o.serve[pick].data = o.entry[j].line;
    if pass then
      cover "fill replaces another line in its row"
        o.rows[row_of(o.entry[j].line)].valid & o.rows[row_of(o.entry[j].line)].tag != o.entry[j].line;
      s.write.valid := true;
      s.write.row := row_of(o.entry[j].line);
      s.write.tag := o.entry[j].line;
      s.write.data := o.serve[pick].data;
      s.entry[j].state := E_SERVE;
      undefine s.entry[j].channel;
      undefine s.entry[j].epoch;
      undefine s.entry[j].force;
      s.walk.active := true;
      s.walk.entry := j;
      s.walk.fail := false;
    elsif o.entry[j].attempt = 0 then
      s.entry[j].state := E_SEND;
      s.entry[j].force := true;
      s.entry[j].channel := other(pick);
      undefine s.entry[j].epoch;
      s.entry[j].attempt := 1;
      cover "failed line reissued" true;
    else
      s.entry[j].state := E_SERVE;
      undefine s.entry[j].channel;
      undefine s.entry[j].epoch;
      undefine s.entry[j].force;
      s.walk.active := true;
      s.walk.entry := j;
      s.walk.fail := true;
      cover "line failed on both channels" true;
    endif;
    clear_line_reg(s.serve[pick]);
  endif;

  -- The urgent lane first. An ordinary lookup leaves the reserve free.
  urgent_waiting := o.queue[1].count > 0;
  if urgent_waiting then
    e := 1;
    lookup_room := free_count(o) > lookups_in_flight(o);
  else
    e := 0;
    lookup_room := free_count(o) > lookups_in_flight(o) + RESERVE;
  endif;
  if !slot_taken & lookup_room & o.queue[e].count > 0 then
    lookup_issued := true;
    pop[e] := true;
    req := o.queue[e].item[0];
    s.stage[1].valid := true;
    s.stage[1].kind := K_LOOKUP;
    s.stage[1].urgent := e = 1;
    s.stage[1].tag := req.tag;
    s.stage[1].line := req.line;
    undefine s.stage[1].fail;
    undefine s.stage[1].hit;
    undefine s.stage[1].data;
  endif;

  assert !lookup_issued | (!o.walk.active & !candidates[0] & !candidates[1])
    "lookup issued ahead of a waiting fill";
  cover "ordinary lookup held by the reserve"
    !slot_taken & !urgent_waiting & o.queue[0].count > 0 & !lookup_room
    & free_count(o) > lookups_in_flight(o);

  -- Request lanes and registered back-pressure
  for k: engine_t do
    count := o.queue[k].count;
    if pop[k] then
      for i: 0..QUEUE_DEPTH-1 do
        if i < QUEUE_DEPTH - 1 then
          s.queue[k].item[i] := s.queue[k].item[i+1];
        endif;
      end;
      undefine s.queue[k].item[QUEUE_DEPTH-1];
      count := count - 1;
    endif;
    if issue[k] != 0 then
      assert count < QUEUE_DEPTH "request queue overflow";
      t := idle_tag(o, k);
      s.queue[k].item[count].tag := t;
      s.queue[k].item[count].line := issue[k] - 1;
      count := count + 1;
      s.issued[k] := o.issued[k] + 1;
      s.busy[t] := true;
      s.want[t] := issue[k] - 1;
      s.urgent[t] := k = 1;
      if o.hold[k] then
        s.slack_used[k] := o.slack_used[k] + 1;
        cover "request issued under hold" true;
      endif;
    endif;
    if !o.hold[k] then s.slack_used[k] := 0; endif;
    s.queue[k].count := count;
    s.hold[k] := count >= QUEUE_DEPTH - HOLD_SLACK;
  end;

  -- Send one waiting miss to a channel with credit, urgent misses first
  found := false;
  for m: 0..1 do
    for k: entry_t do
      if !found & o.entry[k].state = E_SEND & o.entry[k].urgent = (m = 0) then
        if can_send(o, k) then
          found := true;
          j := k;
          if o.entry[k].force then
            c := o.entry[k].channel;
          elsif can_go(o, 0) & can_go(o, 1) then
            if o.lines_out[1] < o.lines_out[0] then c := 1; else c := 0; endif;
          elsif can_go(o, 0) then
            c := 0;
          else
            c := 1;
          endif;
        endif;
      endif;
    end;
  end;
  cover "miss held by the credit"
    exists k: entry_t do
      o.entry[k].state = E_SEND & !o.entry[k].force & !can_send(o, k)
    end
    & exists m: channel_t do o.ready[m] end;
  if found then
    -- an urgent request never waits behind an ordinary one at the send
    if !urgent_waiter(o, j) then
      for k: entry_t do
        if o.entry[k].state = E_SEND then
          assert !(urgent_waiter(o, k) & can_send(o, k)) "ordinary miss sent ahead of an urgent one";
        endif;
      end;
    endif;
    for k: entry_t do
      if k != j & o.entry[k].state = E_SEND then
        cover "urgent miss sent ahead of an ordinary one" o.entry[j].urgent & !o.entry[k].urgent & can_send(o, k);
      endif;
    end;
    assert bag_room(o, c) "channel has no room for a credited request";
    s.entry[j].state := E_OUT;
    s.entry[j].channel := c;
    s.entry[j].epoch := o.epoch[c];
    s.lines_out[c] := o.lines_out[c] + 1;
    found := false;
    for i: bag_index_t do
      if !found & !s.bag[c][i].valid then
        found := true;
        s.bag[c][i].valid := true;
        s.bag[c][i].entry := j;
        s.bag[c][i].epoch := o.epoch[c];
        s.bag[c][i].line := o.entry[j].line;
      endif;
    end;
  endif;

  -- Channel returns into the two line registers
  -- drop a line whose entry is no longer out on that channel
  for k: channel_t do
    if o.assembly[k].valid & !s.serve[k].valid then
      if owned(o, k, o.assembly[k]) then
        s.serve[k] := o.assembly[k];
      else
        cover "stale fill dropped" true;
      endif;
      clear_line_reg(s.assembly[k]);
    endif;
    if deliver[k] != 0 & !s.assembly[k].valid then
      it := o.bag[k][deliver[k] - 1];
      -- the last beat returns the credit of a current line
      if it.epoch = o.epoch[k] then
        s.lines_out[k] := s.lines_out[k] - 1;
      endif;
      s.assembly[k].valid := true;
      s.assembly[k].entry := it.entry;
      s.assembly[k].epoch := it.epoch;
      s.assembly[k].data := content_of(o, k, it.line);
      clear_item(s.bag[k][deliver[k] - 1]);
      if it.epoch != o.epoch[k] then
        cover "line from before a reset delivered" true;
      endif;
    endif;
  end;

  -- Channel reset and its end
  if event != 0 & event <= CHANNELS then
    c := event - 1;
    s.ready[c] := false;
    s.resets := o.resets + 1;
    -- lines from the reset before last are gone, the rest become stale
    for i: bag_index_t do
      if s.bag[c][i].valid then
        if s.bag[c][i].epoch != o.epoch[c] then clear_item(s.bag[c][i]); endif;
      endif;
    end;
    s.epoch[c] := 1 - o.epoch[c];
    s.lines_out[c] := 0;
    clear_line_reg(s.assembly[c]);
    clear_line_reg(s.serve[c]);
    for k: entry_t do
      if s.entry[k].state = E_OUT & s.entry[k].channel = c then
        s.entry[k].state := E_SEND;
        undefine s.entry[k].epoch;
        if !s.entry[k].force then undefine s.entry[k].channel; endif;
        cover "miss returned by a channel reset" true;
      endif;
    end;
  elsif event > CHANNELS then
    s.ready[event - CHANNELS - 1] := true;
  endif;

  for k: channel_t do sort_bag(s, k); end;
end;

-- Traffic: any legal inputs, within the event budget

ruleset issue0: issue_t; issue1: issue_t; channel_input: channel_input_t do
rule "cycle"
  !s.drain
  & (issue0 = 0 | can_issue(s, 0))
  & (issue1 = 0 | can_issue(s, 1))
  & input_legal(s, channel_input)
  & events(s) + (issue0 = 0 ? 0 : 1) + (issue1 = 0 ? 0 : 1)
    + (channel_event(channel_input) = 1 | channel_event(channel_input) = 2 ? 1 : 0) <= EVENTS
==>
begin
  clock(issue0, issue1, delivery(channel_input, 0), delivery(channel_input, 1),
        channel_event(channel_input));
end;
end;

-- Drain: from any state the engines stop issuing, channels deliver at once
-- and come out of reset. The drain is deterministic, so a stuck request
-- shows up as a cycle that changes nothing.

rule "start drain"
  !s.drain
==>
begin
  s.drain := true;
end;

rule "drain"
  s.drain & !drained(s)
==>
var d: array [channel_t] of 0..BAG; ev: 0..2*CHANNELS;
begin
  ev := 0;
  for c: channel_t do
    d[c] := 0;
    if s.ready[c] & s.bag[c][0].valid & !(s.assembly[c].valid & s.serve[c].valid) then
      d[c] := 1;
    endif;
    if !s.ready[c] & ev = 0 then ev := CHANNELS + c + 1; endif;
  end;
  clock(0, 0, d[0], d[1], ev);
end;

rule "drained"
  s.drain & drained(s)
==>
begin
  s.rest := !s.rest;
end;

-- Ownership

invariant "every request is held in exactly one place"
  forall t: tag_t do
    places(s, t) = (s.busy[t] ? 1 : 0)
  end;

invariant "one waiting entry per line"
  forall j: entry_t do forall k: entry_t do
    (j < k & (s.entry[j].state = E_SEND | s.entry[j].state = E_OUT)
           & (s.entry[k].state = E_SEND | s.entry[k].state = E_OUT))
      -> s.entry[j].line != s.entry[k].line
  end end;

invariant "one live copy of every outstanding miss"
  forall j: entry_t do
    s.entry[j].state = E_OUT -> live_copies(s, j) = 1
  end;

invariant "at most one fill walks"
  forall j: entry_t do
    s.entry[j].state = E_SERVE -> (s.walk.active & s.walk.entry = j)
  end;

invariant "cached rows hold their own line"
  forall r: row_t do
    s.rows[r].valid -> (s.rows[r].data = s.rows[r].tag & row_of(s.rows[r].tag) = r)
  end;

-- Priority

invariant "an entry with an urgent waiter is urgent"
  forall j: entry_t do
    (s.entry[j].state = E_SEND | s.entry[j].state = E_OUT) -> (urgent_waiter(s, j) -> s.entry[j].urgent)
  end;

invariant "a lookup keeps the class of its request"
  forall i: stage_index_t do
    (s.stage[i].valid & s.stage[i].kind = K_LOOKUP) -> s.stage[i].urgent = s.urgent[s.stage[i].tag]
  end;

invariant "the credit counts the current requests of a channel"
  forall c: channel_t do
    s.lines_out[c] = current_items(s, c)
  end;
