-- CONSTANTS

const
  FLOW_COUNT: 2;         -- both flows hash to the one table index
  TAG_COUNT: 2;
  BUFFER_COUNT: 5;
  WAY_COUNT: 1;
  STASH_COUNT: 1;
  ENTRY_COUNT: WAY_COUNT + STASH_COUNT;   -- ways first, then stash slots
  KNOWN: 3;              -- head, next and next-but-one
  READ_IDS: 2;
  LAST_RETURN_AGE: 5;    -- usable two cycles after the request leaves, plus up to three of bank wait
  CREDITS: 4;
  GENERATIONS: 2;        -- two bits in the design, but commands here carry only the current or the previous one

-- TYPES

type
  flow_t: scalarset(FLOW_COUNT);
  buffer_t: scalarset(BUFFER_COUNT);
  tag_t: 0..TAG_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  generation_t: 0..GENERATIONS-1;
  count_t: 0..BUFFER_COUNT;
  known_index_t: 0..KNOWN-1;
  known_count_t: 0..KNOWN;
  read_id_t: 0..READ_IDS-1;
  read_age_t: -1..LAST_RETURN_AGE;
  write_index_t: 0..CREDITS-1;
  write_count_t: 0..CREDITS;
  phase_t: 0..2;
  queue_index_t: 0..BUFFER_COUNT-1;

  outcome_t: enum { JOIN, START, DROP };
  returns_t: enum { NO_RETURN, RETURN_FIRST, RETURN_SECOND, RETURN_THIRD, RETURN_FIRST_AND_THIRD };
  buffer_use_t: enum { FREE, ACCEPTED, QUEUED, HELD };

  table_entry_t: record
    valid: boolean;
    flow: flow_t;
    tag: tag_t;
  end;

  context_t: record
    valid: boolean;
    generation: generation_t;
    count: count_t;
    known: array[known_index_t] of buffer_t;
    known_count: known_count_t;
    tail: buffer_t;
    last: buffer_t;          -- the entry of this buffer gives the first cell not yet known
    chasing: boolean;
    entry: entry_t;
  end;

  read_t: record
    busy: boolean;
    tag: tag_t;
    address: buffer_t;
    data: buffer_t;
    age: read_age_t;         -- -1 while in the request register, 0 in the cycle it leaves
  end;

  write_t: record
    address: buffer_t;
    data: buffer_t;
  end;

  slot_t: record
    enqueue: boolean;
    flow: flow_t;
    buffer: buffer_t;
    snapshot: array[entry_t] of table_entry_t;
    hit: boolean;
    outcome: outcome_t;
    tag: tag_t;
    entry: entry_t;

    dequeue: boolean;
    command_tag: tag_t;
    command_generation: generation_t;

    released: boolean;
    released_tag: tag_t;
    released_entry: entry_t;
  end;

  command_t: record
    valid: boolean;
    tag: tag_t;
    generation: generation_t;
  end;

-- STATE

var
  front: slot_t;             -- ages 0 to 2
  middle: slot_t;            -- ages 3 to 5
  back: slot_t;              -- ages 6 to 8
  replay: command_t;

  table: array[entry_t] of table_entry_t;
  tag_free: array[tag_t] of boolean;
  tag_free_seen: array[tag_t] of boolean;   -- the pool register, one cycle behind the map
  contexts: array[tag_t] of context_t;

  reads: array[read_id_t] of read_t;
  writes: array[write_index_t] of write_t;
  write_count: write_count_t;
  link: array[buffer_t] of buffer_t;

  -- reference queues and the scheduler's view
  live: array[tag_t] of boolean;
  live_generation: array[tag_t] of generation_t;
  queue: array[tag_t] of array[queue_index_t] of buffer_t;
  queue_length: array[tag_t] of count_t;
  flow_tag: array[flow_t] of tag_t;
  buffer_use: array[buffer_t] of buffer_use_t;
  reported_generation: array[tag_t] of generation_t;

  -- bank waits since the chase last caught up
  waits_behind: 0..2;

  -- bank timing that cannot happen
  discard: boolean;

-- REFERENCE

function live_tags(): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if live[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure reference_push(t: tag_t; b: buffer_t);
begin
  assert buffer_use[b] = ACCEPTED "buffer queued twice";
  queue[t][queue_length[t]] := b;
  queue_length[t] := queue_length[t] + 1;
  buffer_use[b] := QUEUED;
end;

procedure reference_pop(t: tag_t; b: buffer_t);
begin
  assert queue_length[t] > 0 & queue[t][0] = b "dequeue gave the wrong buffer";
  for i: queue_index_t do
    if i + 1 < queue_length[t] then
      queue[t][i] := queue[t][i + 1];
    end;
  end;
  queue_length[t] := queue_length[t] - 1;
  undefine queue[t][queue_length[t]];
end;

-- LINK

function write_pending(b: buffer_t): boolean;
begin
  return exists i: write_index_t do i < write_count & writes[i].address = b end;
end;

-- entries the chase can still read
function entry_needed(b: buffer_t): boolean;
begin
  return exists t: tag_t do
    contexts[t].valid & contexts[t].count > contexts[t].known_count &
    (contexts[t].last = b |
     exists i: queue_index_t do
       i + 1 < queue_length[t] & i + 1 >= contexts[t].known_count & queue[t][i] = b
     end)
  end;
end;

-- A held buffer is free once no write to its entry is unacknowledged and the chase is past it.
-- The model also forgets an entry that no chase can read, so a read of it fails.
procedure settle(b: buffer_t);
begin
  if !isundefined(link[b]) & !entry_needed(b) then
    undefine link[b];
  end;
  if buffer_use[b] = HELD & !write_pending(b) & !entry_needed(b) then
    buffer_use[b] := FREE;
  end;
end;

procedure give_back(b: buffer_t);
begin
  assert buffer_use[b] = QUEUED | buffer_use[b] = ACCEPTED "buffer returned twice";
  buffer_use[b] := HELD;
  settle(b);
end;

procedure link_write(a: buffer_t; d: buffer_t);
begin
  assert write_count < CREDITS "link write with no credit left";
  writes[write_count].address := a;
  writes[write_count].data := d;
  write_count := write_count + 1;
end;

procedure commit_oldest();
var a: buffer_t;
begin
  a := writes[0].address;
  link[a] := writes[0].data;
  for i: write_index_t do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
  settle(a);
end;

function needs_read(t: tag_t): boolean;
begin
  return contexts[t].valid & !contexts[t].chasing &
    contexts[t].count > contexts[t].known_count & contexts[t].known_count < KNOWN;
end;

function read_id_free(): boolean;
begin
  return exists i: read_id_t do !reads[i].busy end;
end;

function read_leaving_now(): boolean;
begin
  return exists i: read_id_t do reads[i].busy & reads[i].age = 0 end;
end;

function read_in_register(): boolean;
begin
  return exists i: read_id_t do reads[i].busy & reads[i].age = -1 end;
end;

-- chase read with write forwarding
procedure issue_read(t: tag_t; age: read_age_t);
var i: read_id_t;
  a: buffer_t;
  found: boolean;
begin
  found := false;
  for j: read_id_t do
    if !found & !reads[j].busy then
      found := true;
      i := j;
    end;
  end;
  assert found "chase read with no free id";

  a := contexts[t].last;
  reads[i].busy := true;
  reads[i].tag := t;
  reads[i].address := a;
  reads[i].age := age;
  undefine reads[i].data;
  for w: write_index_t do
    if w < write_count & writes[w].address = a then
      reads[i].data := writes[w].data;
    end;
  end;
  if isundefined(reads[i].data) then
    assert !isundefined(link[a]) "chase read of a link entry never written";
    reads[i].data := link[a];
  end;
  contexts[t].chasing := true;
  settle(a);
end;

procedure refill(i: read_id_t);
var t: tag_t;
  old: buffer_t;
begin
  t := reads[i].tag;
  if !contexts[t].valid | !contexts[t].chasing | contexts[t].last != reads[i].address then
    error "link return for a context that does not expect it";
  end;
  old := contexts[t].last;
  contexts[t].known[contexts[t].known_count] := reads[i].data;
  contexts[t].known_count := contexts[t].known_count + 1;
  contexts[t].last := reads[i].data;
  contexts[t].chasing := false;
  undefine reads[i];
  reads[i].busy := false;
  settle(old);

  -- The return register doubles as the request register, so a chained read leaves in this cycle.
  if needs_read(t) & !read_leaving_now() then
    issue_read(t, 0);
  end;
end;

-- TABLE AND POOL

procedure lookup(var s: slot_t);
begin
  s.hit := false;
  for e: entry_t do
    if e < WAY_COUNT then
      if s.snapshot[e].valid & s.snapshot[e].flow = s.flow then
        s.hit := true;
        s.tag := s.snapshot[e].tag;
        s.entry := e;
      end;
    else
      if table[e].valid & table[e].flow = s.flow then
        s.hit := true;
        s.tag := table[e].tag;
        s.entry := e;
      end;
    end;
  end;
end;

procedure allocate(var s: slot_t);
var found_tag: boolean;
  found_entry: boolean;
begin
  -- The way read missed the delete of the slot ahead, so the hit is checked against it here.
  if s.hit & back.released & back.released_tag = s.tag then
    s.hit := false;
    undefine s.tag;
    undefine s.entry;
  end;

  if s.hit then
    s.outcome := JOIN;
    return;
  end;

  -- The tag and entry released by the slot ahead are free for this slot, though the pool and the way read do not show them yet.
  found_tag := false;
  for t: tag_t do
    if !found_tag & ((tag_free_seen[t] & tag_free[t]) | (back.released & back.released_tag = t)) then
      found_tag := true;
      s.tag := t;
    end;
  end;

  found_entry := false;
  for e: entry_t do
    if !found_entry then
      if back.released & back.released_entry = e then
        found_entry := true;
        s.entry := e;
      elsif e < WAY_COUNT then
        if !s.snapshot[e].valid then
          found_entry := true;
          s.entry := e;
        end;
      else
        if !table[e].valid then
          found_entry := true;
          s.entry := e;
        end;
      end;
    end;
  end;

  if found_tag & found_entry then
    s.outcome := START;
    tag_free[s.tag] := false;
    table[s.entry].valid := true;
    table[s.entry].flow := s.flow;
    table[s.entry].tag := s.tag;
  else
    s.outcome := DROP;
    undefine s.tag;
    undefine s.entry;
  end;
end;

-- UPDATE

procedure update(var s: slot_t);
var t: tag_t;
  dequeue_valid: boolean;
  expect_cell: boolean;
  head: buffer_t;
  expect_drop: boolean;
begin
  -- dequeue check at slot start
  dequeue_valid := false;
  expect_cell := false;
  if s.dequeue then
    t := s.command_tag;
    dequeue_valid := contexts[t].valid & contexts[t].generation = s.command_generation;
    expect_cell := live[t] & live_generation[t] = s.command_generation;
  end;

  -- enqueue
  if s.enqueue then
    expect_drop := isundefined(flow_tag[s.flow]) &
      (live_tags() = TAG_COUNT | live_tags() = ENTRY_COUNT);

    switch s.outcome
    case DROP:
      assert expect_drop "cell dropped while a tag and a table entry were free";
      give_back(s.buffer);

    case START:
      assert isundefined(flow_tag[s.flow]) "a flow with a live queue started a second one";
      assert !live[s.tag] "tag given to two flows";
      t := s.tag;
      contexts[t].valid := true;
      contexts[t].generation := (contexts[t].generation + 1) % GENERATIONS;
      contexts[t].count := 1;
      undefine contexts[t].known;
      contexts[t].known[0] := s.buffer;
      contexts[t].known_count := 1;
      contexts[t].tail := s.buffer;
      contexts[t].last := s.buffer;
      contexts[t].chasing := false;
      contexts[t].entry := s.entry;

      live[t] := true;
      live_generation[t] := contexts[t].generation;
      flow_tag[s.flow] := t;
      reported_generation[t] := contexts[t].generation;
      reference_push(t, s.buffer);

    case JOIN:
      assert !isundefined(flow_tag[s.flow]) & flow_tag[s.flow] = s.tag "cell joined another flow's queue";
      t := s.tag;
      assert contexts[t].valid "cell joined a free tag";
      -- A cell that becomes known at once needs no link entry, so only a cell behind the known ones writes one.
      if contexts[t].known_count = contexts[t].count & contexts[t].known_count < KNOWN then
        contexts[t].known[contexts[t].known_count] := s.buffer;
        contexts[t].known_count := contexts[t].known_count + 1;
        contexts[t].last := s.buffer;
      else
        link_write(contexts[t].tail, s.buffer);
      end;
      contexts[t].tail := s.buffer;
      contexts[t].count := contexts[t].count + 1;
      reference_push(t, s.buffer);
    end;
  end;

  assert dequeue_valid = expect_cell "dequeue result differs from the reference";

  -- replay while the head is on a link read
  if dequeue_valid & contexts[s.command_tag].known_count = 0 then
    assert waits_behind = 2 "dequeue waited for its head after a single bank wait";
    assert !replay.valid "second replay while one waits";
    replay.valid := true;
    replay.tag := s.command_tag;
    replay.generation := s.command_generation;
    dequeue_valid := false;
  end;

  -- dequeue after the merged enqueue
  if dequeue_valid then
    t := s.command_tag;
    head := contexts[t].known[0];
    for k: known_index_t do
      if k + 1 < contexts[t].known_count then
        contexts[t].known[k] := contexts[t].known[k + 1];
      end;
    end;
    contexts[t].known_count := contexts[t].known_count - 1;
    undefine contexts[t].known[contexts[t].known_count];
    contexts[t].count := contexts[t].count - 1;

    reference_pop(t, head);

    if contexts[t].count = 0 then
      assert queue_length[t] = 0 "queue released with cells left";
      assert !contexts[t].chasing "queue released with a chase read outstanding";
      s.released := true;
      s.released_tag := t;
      s.released_entry := contexts[t].entry;
      contexts[t].valid := false;
      undefine contexts[t].count;
      undefine contexts[t].known;
      undefine contexts[t].known_count;
      undefine contexts[t].tail;
      undefine contexts[t].last;
      undefine contexts[t].chasing;
      undefine contexts[t].entry;

      live[t] := false;
      for f: flow_t do
        if !isundefined(flow_tag[f]) & flow_tag[f] = t then
          undefine flow_tag[f];
        end;
      end;
    else
      assert queue_length[t] > 0 "queue kept with no cells";
    end;

    give_back(head);
  end;
end;

-- The table delete and the tag free are written at the end of the cycle after the update.
-- An entry or tag that the slot behind has just taken stays taken.
procedure release(var s: slot_t);
begin
  if s.released then
    if !(middle.enqueue & middle.outcome = START & middle.entry = s.released_entry) then
      table[s.released_entry].valid := false;
      undefine table[s.released_entry].flow;
      undefine table[s.released_entry].tag;
    end;
    if !(middle.enqueue & middle.outcome = START & middle.tag = s.released_tag) then
      tag_free[s.released_tag] := true;
    end;
  end;
end;

-- CYCLE

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.enqueue := false;
  s.dequeue := false;
  s.released := false;
end;

procedure keep_release_only(var s: slot_t);
var released: boolean;
  released_tag: tag_t;
  released_entry: entry_t;
begin
  released := s.released;
  if released then
    released_tag := s.released_tag;
    released_entry := s.released_entry;
  end;
  clear_slot(s);
  s.released := released;
  if released then
    s.released_tag := released_tag;
    s.released_entry := released_entry;
  end;
end;

procedure cycle(phase: phase_t; do_return: boolean; do_commit: boolean);
var map_before: array[tag_t] of boolean;
  returning: boolean;
  forced: boolean;
  scan_done: boolean;
begin
  map_before := tag_free;

  -- link returns
  for i: read_id_t do
    if reads[i].busy then
      reads[i].age := reads[i].age + 1;
    end;
  end;
  returning := false;
  forced := exists i: read_id_t do reads[i].busy & reads[i].age = LAST_RETURN_AGE end;
  for i: read_id_t do
    if !returning & do_return & reads[i].busy & reads[i].age >= 2 &
       (!forced | reads[i].age = LAST_RETURN_AGE) then
      returning := true;
      if reads[i].age > 2 & waits_behind < 2 then
        waits_behind := waits_behind + 1;
      end;
      refill(i);
    end;
  end;
  if do_return != returning | (forced & !do_return) then
    discard := true;
    return;
  end;

  -- slot events by age
  switch phase
  case 0:
    if middle.enqueue then
      lookup(middle);
    end;
    update(back);
    keep_release_only(back);
  case 1:
    if middle.enqueue then
      allocate(middle);
      undefine middle.snapshot;
      undefine middle.hit;
    end;
    release(back);
    clear_slot(back);
  case 2:
    if front.enqueue then
      front.snapshot := table;
    end;
  end;

  -- chase reads from the context
  if !read_in_register() & read_id_free() then
    scan_done := false;
    for t: tag_t do
      if !scan_done & needs_read(t) then
        scan_done := true;
        issue_read(t, -1);
      end;
    end;
  end;

  if do_commit then
    if write_count = 0 then
      discard := true;
      return;
    end;
    commit_oldest();
  end;

  if forall t: tag_t do !contexts[t].valid | (!contexts[t].chasing & !needs_read(t)) end then
    waits_behind := 0;
  end;

  tag_free_seen := map_before;
end;

-- replay goes ahead of the lane
procedure start_slot();
begin
  back := middle;
  middle := front;
  clear_slot(front);
  if replay.valid then
    front.dequeue := true;
    front.command_tag := replay.tag;
    front.command_generation := replay.generation;
    undefine replay;
    replay.valid := false;
  end;
end;

procedure take_command(t: tag_t; stale: boolean);
begin
  front.dequeue := true;
  front.command_tag := t;
  if stale then
    front.command_generation := (reported_generation[t] + GENERATIONS - 1) % GENERATIONS;
  else
    front.command_generation := reported_generation[t];
  end;
end;

-- Free buffers carry no state, so the first one stands for all of them.
procedure take_descriptor(f: flow_t);
var found: boolean;
begin
  found := false;
  for b: buffer_t do
    if !found & buffer_use[b] = FREE then
      found := true;
      front.enqueue := true;
      front.flow := f;
      front.buffer := b;
      buffer_use[b] := ACCEPTED;
    end;
  end;
end;

function buffer_free(): boolean;
begin
  return exists b: buffer_t do buffer_use[b] = FREE end;
end;

-- Every descriptor in flight may need a link write, so acceptance keeps a credit for each.
function credit_for_descriptor(): boolean;
var reserved: write_count_t;
begin
  reserved := write_count;
  if front.enqueue then
    reserved := reserved + 1;
  end;
  if middle.enqueue then
    reserved := reserved + 1;
  end;
  return reserved < CREDITS;
end;

-- one cell slot of three cycles
procedure run_slot(returns: returns_t; do_commit: boolean);
begin
  cycle(0, returns = RETURN_FIRST | returns = RETURN_FIRST_AND_THIRD, false);
  if !discard then
    cycle(1, returns = RETURN_SECOND, false);
  end;
  if !discard then
    cycle(2, returns = RETURN_THIRD | returns = RETURN_FIRST_AND_THIRD, do_commit);
  end;
end;

-- A read chained from a return in the first cycle can come back in the third, so that pattern is kept open.
function timing_possible(returns: returns_t; do_commit: boolean): boolean;
var pending: array[read_id_t] of boolean;
  return0: boolean;
  return1: boolean;
  return2: boolean;
  returned0: boolean;
  age: read_age_t;
  eligible: boolean;
  forced: boolean;
begin
  if do_commit & write_count = 0 & !middle.enqueue then
    return false;
  end;
  if !(exists i: read_id_t do reads[i].busy end) then
    return returns = NO_RETURN;
  end;
  return0 := returns = RETURN_FIRST | returns = RETURN_FIRST_AND_THIRD;
  return1 := returns = RETURN_SECOND;
  return2 := returns = RETURN_THIRD | returns = RETURN_FIRST_AND_THIRD;

  for i: read_id_t do
    pending[i] := reads[i].busy;
  end;
  returned0 := false;

  for c: phase_t do
    eligible := false;
    forced := false;
    for i: read_id_t do
      if pending[i] then
        age := reads[i].age + 1 + c;
        if age >= 2 then
          eligible := true;
        end;
        if age = LAST_RETURN_AGE then
          forced := true;
        end;
      end;
    end;
    if c = 2 & returned0 then
      eligible := true;
    end;

    if (c = 0 & return0) | (c = 1 & return1) | (c = 2 & return2) then
      if !eligible then
        return false;
      end;
      for i: read_id_t do
        if pending[i] & reads[i].age + 1 + c >= 2 &
           (!forced | reads[i].age + 1 + c = LAST_RETURN_AGE) then
          pending[i] := false;
        end;
      end;
      if c = 0 then
        returned0 := true;
      end;
    elsif forced then
      return false;
    end;
  end;
  return true;
end;

-- START

startstate
begin
  clear_slot(front);
  clear_slot(middle);
  clear_slot(back);
  undefine replay;
  replay.valid := false;
  undefine table;
  for e: entry_t do
    table[e].valid := false;
  end;
  for t: tag_t do
    tag_free[t] := true;
    tag_free_seen[t] := true;
    undefine contexts[t];
    contexts[t].valid := false;
    contexts[t].generation := 0;
    live[t] := false;
    live_generation[t] := 0;
    queue_length[t] := 0;
  end;
  undefine queue;
  undefine reported_generation;
  undefine reads;
  for i: read_id_t do
    reads[i].busy := false;
  end;
  undefine writes;
  write_count := 0;
  undefine link;
  undefine flow_tag;
  for b: buffer_t do
    buffer_use[b] := FREE;
  end;
  waits_behind := 0;
  discard := false;
end;

-- RULES

ruleset returns: returns_t; do_commit: boolean do

  rule "slot"
    timing_possible(returns, do_commit)
  ==>
  begin
    start_slot();
    run_slot(returns, do_commit);
  end;

  ruleset f: flow_t do

    rule "slot with descriptor"
      buffer_free() & credit_for_descriptor() &
      timing_possible(returns, do_commit)
    ==>
    begin
      start_slot();
      take_descriptor(f);
      run_slot(returns, do_commit);
    end;

    -- Commands with an old generation come only in slots without a descriptor, which halves the run time.
    ruleset t: tag_t do
      rule "slot with descriptor and command"
        !replay.valid & !isundefined(reported_generation[t]) & buffer_free() &
        credit_for_descriptor() & timing_possible(returns, do_commit)
      ==>
      begin
        start_slot();
        take_descriptor(f);
        take_command(t, false);
        run_slot(returns, do_commit);
      end;
    end;

  end;

  ruleset t: tag_t; stale: boolean do
    rule "slot with command"
      !replay.valid & !isundefined(reported_generation[t]) &
      timing_possible(returns, do_commit)
    ==>
    begin
      start_slot();
      take_command(t, stale);
      run_slot(returns, do_commit);
    end;
  end;

end;

-- PROPERTIES

assume "bank timing possible"
  !discard;

invariant "no tag held by two flows"
  forall f: flow_t do
    forall g: flow_t do
      (f != g & !isundefined(flow_tag[f]) & !isundefined(flow_tag[g])) -> flow_tag[f] != flow_tag[g]
    end
  end;

invariant "context holds the head of its queue"
  forall t: tag_t do
    contexts[t].valid = live[t] &
    (contexts[t].valid ->
       (contexts[t].count = queue_length[t] &
        contexts[t].tail = queue[t][queue_length[t] - 1] &
        (forall k: known_index_t do
           k < contexts[t].known_count -> contexts[t].known[k] = queue[t][k]
         end)))
  end;

invariant "chasing means a read is outstanding"
  forall t: tag_t do
    (contexts[t].valid & contexts[t].chasing) =
      (exists i: read_id_t do reads[i].busy & reads[i].tag = t end)
  end;

invariant "a live queue can always reach its head"
  forall t: tag_t do
    (contexts[t].valid & contexts[t].known_count = 0) ->
      (contexts[t].chasing | !read_id_free() | read_in_register())
  end;

cover "a dequeue waits for its head"
  replay.valid;

cover "the chase falls behind a live queue"
  exists t: tag_t do contexts[t].valid & contexts[t].known_count = 0 end;

cover "one bank wait with the chase behind"
  waits_behind = 1 & exists t: tag_t do contexts[t].valid & contexts[t].chasing end;

cover "a buffer held for its ack or its chase read"
  exists b: buffer_t do buffer_use[b] = HELD end;

cover "a descriptor held back for credits"
  buffer_free() & !credit_for_descriptor();

cover "a flow in the stash"
  table[ENTRY_COUNT - 1].valid;
