-- SIZES

const
  ENTRY_COUNT: 4;
  TAG_COUNT: 3;              -- one more than the sources, so fills can run ahead
  SOURCE_COUNT: 2;
  HOLD_LIMIT: 1;             -- leaves a fill per source and a D, as 28 of 32 does
  HOLD_EXCESS: 0;            -- holds the sender may take beyond the limit
  ACC_BEATS: 2;
  OPERATION_BUDGET: 3;
  QUEUE_DEPTH: 3;            -- two in the skid, one at L
  FILL_DEPTH: 6;
  WRITEBACK_DEPTH: 2;
  READER_MAX: 4;
  GEN_MAX: 6;                -- two new copies per tag and operation

type
  EntryIndex: 0..ENTRY_COUNT-1;
  EntryRef: 0..ENTRY_COUNT;  -- ENTRY_COUNT stands for no entry
  Tag: scalarset(TAG_COUNT);
  SourceIndex: 0..SOURCE_COUNT-1;
  Gen: 0..GEN_MAX;
  BeatCount: 0..ACC_BEATS;
  ReaderCount: 0..READER_MAX;
  Budget: 0..OPERATION_BUDGET;

  EntryState: enum {FREE, FILLING, FRESH, RESIDENT, ACC, STALE};
  Use: enum {UNUSED, READ, FILL};
  SourceUse: enum {READ_SOURCE, FILL_SOURCE};
  Kind: enum {STAGE, WRITEBACK, RELEASE, RELEASE_ALL};

  Entry: record
    state: EntryState;
    tag: Tag;
    newest: boolean;
    hold: boolean;
    readers: ReaderCount;
    gen: Gen;                -- copy whose data the entry holds or receives
    beats: BeatCount;        -- accumulator beats written
  end;

  Source: record
    tag: Tag;
    use: Use;
    reuse: boolean;
    gen: Gen;                -- copy the source must read
    entry: EntryIndex;       -- bound at L
  end;

  Operation: record
    kind: Kind;
    source: array [SourceIndex] of Source;
    tag: Tag;                -- D of a STAGE, or the tag named
    reuse: boolean;
    gen: Gen;                -- copy made by D, or copy a WRITEBACK must send
    may_miss: boolean;       -- WRITEBACK of a copy that is not held
    dest: EntryIndex;        -- entry given to D
  end;

  Fill: record
    tag: Tag;
    gen: Gen;
  end;

  Writeback: record
    entry: EntryIndex;
    gen: Gen;
  end;

var
  table: array [EntryIndex] of Entry;

  -- sender and register file
  budget: Budget;
  latest: array [Tag] of Gen;
  sender_held: array [Tag] of boolean;
  sender_made: array [Tag] of boolean;
  queue: array [0..QUEUE_DEPTH-1] of Operation;
  queue_count: 0..QUEUE_DEPTH;
  fills: array [0..FILL_DEPTH-1] of Fill;
  fill_count: 0..FILL_DEPTH;
  fill_entry: EntryRef;

  -- I stage, writeback queue and array
  issue: Operation;
  issue_valid: boolean;
  writebacks: array [0..WRITEBACK_DEPTH-1] of Writeback;
  writeback_count: 0..WRITEBACK_DEPTH;
  tile_gen: array [EntryIndex] of Gen;
  tile_beat: array [EntryIndex] of BeatCount;

-- TABLE QUERIES

function newest_entry(t: Tag): EntryRef;
begin
  for e: EntryIndex do
    if table[e].newest & table[e].tag = t then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function fresh_entry(t: Tag): EntryRef;
begin
  for e: EntryIndex do
    if table[e].state = FRESH & table[e].tag = t then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function fill_pending(t: Tag): boolean;
begin
  return exists e: EntryIndex do
    (table[e].state = FILLING | table[e].state = FRESH) & table[e].tag = t
  end;
end;

function allocatable(e: EntryIndex): boolean;
begin
  return table[e].state = FREE
       | (table[e].state = RESIDENT & !table[e].hold & table[e].readers = 0);
end;

-- A fill takes the lowest FREE entry, else a replaceable one. A D takes a
-- replaceable entry, else the highest FREE one. Any replaceable entry stands
-- for every position of the victim pointer.
function fill_victim_allowed(e: EntryIndex): boolean;
begin
  for f: EntryIndex do
    if table[f].state = FREE then
      return f = e;
    end;
  end;
  return allocatable(e);
end;

function dest_victim_allowed(e: EntryIndex): boolean;
begin
  if exists f: EntryIndex do table[f].state = RESIDENT & allocatable(f) end then
    return table[e].state = RESIDENT & allocatable(e);
  end;
  return table[e].state = FREE
       & forall f: EntryIndex do f > e -> table[f].state != FREE end;
end;

function allocatable_count(): EntryRef;
var count: EntryRef;
begin
  count := 0;
  for e: EntryIndex do
    if allocatable(e) then count := count + 1; end;
  end;
  return count;
end;

function held_count(): EntryRef;
var count: EntryRef;
begin
  count := 0;
  for e: EntryIndex do
    if table[e].hold then count := count + 1; end;
  end;
  return count;
end;

-- TABLE UPDATES

procedure make_free(e: EntryIndex);
begin
  table[e].state := FREE;
  table[e].newest := false;
  table[e].hold := false;
  table[e].readers := 0;
  undefine table[e].tag;
  undefine table[e].gen;
  undefine table[e].beats;
end;

procedure free_if_drained(e: EntryIndex);
begin
  if table[e].state = STALE & table[e].readers = 0 then
    make_free(e);
  end;
end;

procedure overwrite(e: EntryIndex);
begin
  assert table[e].readers = 0 "entry overwritten with readers";
  assert !table[e].hold "held entry overwritten";
  make_free(e);
end;

-- A copy that stops being the newest can never be named again, so its hold
-- goes with the newest bit. An ACC copy keeps taking its beats by index.
procedure supersede_tag(t: Tag; keep: EntryRef);
begin
  for e: EntryIndex do
    if e != keep & table[e].newest & table[e].tag = t then
      table[e].newest := false;
      table[e].hold := false;
      if table[e].state = RESIDENT then
        table[e].state := STALE;
        free_if_drained(e);
      end;
    end;
  end;
end;

procedure add_reader(e: EntryIndex);
begin
  assert table[e].readers < READER_MAX "reader count overflow";
  table[e].readers := table[e].readers + 1;
end;

procedure end_read(e: EntryIndex; gen: Gen);
begin
  assert table[e].state = RESIDENT | table[e].state = STALE "read of an entry that is not complete";
  assert table[e].gen = gen "read returned the wrong copy";
  assert table[e].readers > 0 "read ended on an entry without readers";
  table[e].readers := table[e].readers - 1;
  free_if_drained(e);
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure push_queue(op: Operation);
begin
  queue[queue_count] := op;
  queue_count := queue_count + 1;
  budget := budget - 1;
end;

-- SENDER

-- The block sees a sent operation only when it reaches L, and fills already
-- run at any time after their send, so sending as soon as the skid has room
-- loses no behaviour and saves the interleavings of late sends.
function sending(): boolean;
begin
  return budget > 0 & queue_count < QUEUE_DEPTH;
end;

-- Sources that name one tag share one match, and one fill when either has
-- fill set. The hold after a shared match is the OR of their reuse hints.
function shared_use(tag: Tag; use: SourceUse; other_tag: Tag; other_use: SourceUse): Use;
begin
  if use = FILL_SOURCE | (tag = other_tag & other_use = FILL_SOURCE) then
    return FILL;
  end;
  return READ;
end;

function sender_holds_after(tag_a: Tag; reuse_a: boolean;
                            tag_b: Tag; reuse_b: boolean; dest: Tag): EntryRef;
var count: EntryRef;
begin
  count := 0;
  for t: Tag do
    if t = dest
       | (t = tag_a & reuse_a) | (t = tag_b & reuse_b)
       | (t != tag_a & t != tag_b & sender_held[t]) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure push_fill(t: Tag);
begin
  latest[t] := latest[t] + 1;
  fills[fill_count].tag := t;
  fills[fill_count].gen := latest[t];
  fill_count := fill_count + 1;
end;

ruleset tag_a: Tag; source_a: SourceUse; reuse_a: boolean;
        tag_b: Tag; source_b: SourceUse; reuse_b: boolean; dest: Tag do
  rule "send STAGE"
    sending()
    & (shared_use(tag_a, source_a, tag_b, source_b) = READ -> sender_held[tag_a])
    & (shared_use(tag_b, source_b, tag_a, source_a) = READ -> sender_held[tag_b])
    & sender_holds_after(tag_a, reuse_a, tag_b, reuse_b, dest) <= HOLD_LIMIT + HOLD_EXCESS
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := STAGE;
    op.source[0].tag := tag_a;
    op.source[0].use := shared_use(tag_a, source_a, tag_b, source_b);
    op.source[0].reuse := reuse_a;
    op.source[1].tag := tag_b;
    op.source[1].use := shared_use(tag_b, source_b, tag_a, source_a);
    op.source[1].reuse := reuse_b;

    if op.source[0].use = FILL then push_fill(tag_a); end;
    if op.source[1].use = FILL & tag_b != tag_a then push_fill(tag_b); end;
    op.source[0].gen := latest[tag_a];
    op.source[1].gen := latest[tag_b];
    sender_held[tag_a] := reuse_a;
    sender_held[tag_b] := reuse_b | (tag_a = tag_b & reuse_a);
    sender_made[tag_a] := true;
    sender_made[tag_b] := true;

    latest[dest] := latest[dest] + 1;
    op.tag := dest;
    op.gen := latest[dest];
    sender_held[dest] := true;
    sender_made[dest] := true;
    push_queue(op);
  end;
end;

ruleset t: Tag; reuse: boolean do
  rule "send WRITEBACK"
    sending() & sender_made[t]
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := WRITEBACK;
    op.tag := t;
    op.reuse := reuse;
    op.gen := latest[t];
    op.may_miss := !sender_held[t];
    sender_held[t] := sender_held[t] & reuse;
    push_queue(op);
  end;
end;

ruleset t: Tag do
  rule "send RELEASE"
    sending() & sender_held[t]
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := RELEASE;
    op.tag := t;
    sender_held[t] := false;
    push_queue(op);
  end;
end;

rule "send RELEASE_ALL"
  sending()
  & exists t: Tag do sender_held[t] end
==>
var op: Operation;
begin
  undefine op;
  op.kind := RELEASE_ALL;
  for t: Tag do sender_held[t] := false; end;
  push_queue(op);
end;

-- FILL PORT

ruleset victim: EntryIndex do
  rule "fill first beat"
    !sending() & fill_count > 0 & fill_entry = ENTRY_COUNT
    & !fill_pending(fills[0].tag)
    & (ENTRY_COUNT - held_count() < 2 | (allocatable_count() >= 2 & fill_victim_allowed(victim)))
  ==>
  begin
    if ENTRY_COUNT - held_count() < 2 then
      error "TABLE_FULL reported on a fill";
    end;
    overwrite(victim);
    table[victim].state := FILLING;
    table[victim].tag := fills[0].tag;
    table[victim].gen := fills[0].gen;
    fill_entry := victim;
    for i: 0..FILL_DEPTH-2 do
      fills[i] := fills[i+1];
    end;
    undefine fills[FILL_DEPTH-1];
    fill_count := fill_count - 1;
  end;
end;

rule "fill last beat"
  !sending() & fill_entry != ENTRY_COUNT
==>
begin
  assert table[fill_entry].state = FILLING "last fill beat for an entry that is not filling";
  table[fill_entry].state := FRESH;
  fill_entry := ENTRY_COUNT;
end;

-- L STAGE

function source_ready(s: Source): boolean;
var e: EntryRef;
begin
  if s.use = FILL then
    return fresh_entry(s.tag) != ENTRY_COUNT;
  end;
  e := newest_entry(s.tag);
  return e = ENTRY_COUNT | table[e].state = RESIDENT;
end;

ruleset victim: EntryIndex do
  rule "perform STAGE"
    !sending() & queue_count > 0 & queue[0].kind = STAGE & !issue_valid
    & forall s: SourceIndex do source_ready(queue[0].source[s]) end
    & (held_count() = ENTRY_COUNT | dest_victim_allowed(victim))
  ==>
  var op: Operation;
      e: EntryRef;
  begin
    op := queue[0];
    if held_count() = ENTRY_COUNT then
      error "TABLE_FULL reported on a STAGE";
    end;

    -- bind sources, consume fills
    for s: SourceIndex do
      if s > 0 & op.source[s].tag = op.source[0].tag then
        e := op.source[0].entry;
        table[e].hold := table[e].hold | op.source[s].reuse;
      else
        if op.source[s].use = FILL then
          e := fresh_entry(op.source[s].tag);
          table[e].state := RESIDENT;
          table[e].newest := true;
          supersede_tag(op.source[s].tag, e);
        else
          e := newest_entry(op.source[s].tag);
          if e = ENTRY_COUNT then
            error "MISSING_SOURCE reported";
          end;
        end;
        table[e].hold := op.source[s].reuse;
      end;
      add_reader(e);
      op.source[s].entry := e;
    end;

    -- allocate D
    supersede_tag(op.tag, ENTRY_COUNT);
    overwrite(victim);
    table[victim].state := ACC;
    table[victim].tag := op.tag;
    table[victim].newest := true;
    table[victim].hold := true;
    table[victim].gen := op.gen;
    table[victim].beats := 0;
    op.dest := victim;

    if held_count() > HOLD_LIMIT then
      error "HOLD_LIMIT reported";
    end;
    issue := op;
    issue_valid := true;
    pop_queue();
  end;
end;

rule "perform WRITEBACK"
  !sending() & queue_count > 0 & queue[0].kind = WRITEBACK & writeback_count < WRITEBACK_DEPTH
  & (newest_entry(queue[0].tag) = ENTRY_COUNT
     | table[newest_entry(queue[0].tag)].state = RESIDENT)
==>
var e: EntryRef;
begin
  e := newest_entry(queue[0].tag);
  if e = ENTRY_COUNT then
    if !queue[0].may_miss then
      error "WRITEBACK_MISSING reported";
    end;
  else
    add_reader(e);
    table[e].hold := table[e].hold & queue[0].reuse;
    writebacks[writeback_count].entry := e;
    writebacks[writeback_count].gen := queue[0].gen;
    writeback_count := writeback_count + 1;
  end;
  pop_queue();
end;

rule "perform RELEASE"
  !sending() & queue_count > 0 & queue[0].kind = RELEASE
==>
var e: EntryRef;
begin
  e := newest_entry(queue[0].tag);
  if e != ENTRY_COUNT then
    table[e].hold := false;
  end;
  pop_queue();
end;

rule "perform RELEASE_ALL"
  !sending() & queue_count > 0 & queue[0].kind = RELEASE_ALL
==>
begin
  for e: EntryIndex do
    table[e].hold := false;
  end;
  pop_queue();
end;

-- I STAGE AND WRITEBACK PORT

ruleset s: SourceIndex do
  rule "read source"
    !sending() & issue_valid & issue.source[s].use != UNUSED
    & forall r: SourceIndex do r < s -> issue.source[r].use = UNUSED end
  ==>
  var dest: EntryIndex;
  begin
    end_read(issue.source[s].entry, issue.source[s].gen);
    undefine issue.source[s];
    issue.source[s].use := UNUSED;
    if s = SOURCE_COUNT - 1 then
      dest := issue.dest;
      assert isundefined(tile_gen[dest]) "array already owes beats to this entry";
      tile_gen[dest] := issue.gen;
      tile_beat[dest] := 0;
      undefine issue;
      issue_valid := false;
    end;
  end;
end;

rule "send writeback beats"
  !sending() & writeback_count > 0
==>
begin
  end_read(writebacks[0].entry, writebacks[0].gen);
  for i: 0..WRITEBACK_DEPTH-2 do
    writebacks[i] := writebacks[i+1];
  end;
  undefine writebacks[WRITEBACK_DEPTH-1];
  writeback_count := writeback_count - 1;
end;

-- ARRAY

ruleset e: EntryIndex do
  rule "accumulator beat"
    !sending() & !isundefined(tile_gen[e])
  ==>
  begin
    if table[e].state != ACC then
      error "ACC_DROPPED reported";
    end;
    assert table[e].gen = tile_gen[e] "accumulator beat for another copy";
    assert table[e].beats = tile_beat[e] "accumulator beats out of order";
    table[e].beats := table[e].beats + 1;
    tile_beat[e] := tile_beat[e] + 1;
    if tile_beat[e] = ACC_BEATS then
      undefine tile_gen[e];
      undefine tile_beat[e];
      undefine table[e].beats;
      if table[e].newest then
        table[e].state := RESIDENT;
      else
        table[e].state := STALE;
        free_if_drained(e);
      end;
    end;
  end;
end;

-- END OF PROGRAM

function finished(): boolean;
begin
  return budget = 0 & queue_count = 0 & fill_count = 0 & fill_entry = ENTRY_COUNT
       & !issue_valid & writeback_count = 0
       & forall e: EntryIndex do isundefined(tile_gen[e]) end;
end;

-- The only transition of a finished run, so that the checker reports every
-- other state without a successor as a deadlock.
rule "idle"
  finished()
==>
begin
end;

startstate "reset"
begin
  for e: EntryIndex do
    make_free(e);
    undefine tile_gen[e];
    undefine tile_beat[e];
  end;
  budget := OPERATION_BUDGET;
  for t: Tag do
    latest[t] := 0;
    sender_held[t] := false;
    sender_made[t] := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine fills;
  fill_count := 0;
  fill_entry := ENTRY_COUNT;
  undefine issue;
  issue_valid := false;
  undefine writebacks;
  writeback_count := 0;
end;

-- INVARIANTS

function newest_count(t: Tag): EntryRef;
var count: EntryRef;
begin
  count := 0;
  for e: EntryIndex do
    if table[e].newest & table[e].tag = t then count := count + 1; end;
  end;
  return count;
end;

function fills_in_table(t: Tag): EntryRef;
var count: EntryRef;
begin
  count := 0;
  for e: EntryIndex do
    if (table[e].state = FILLING | table[e].state = FRESH) & table[e].tag = t then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "one newest copy and one fill per tag"
  forall t: Tag do newest_count(t) <= 1 & fills_in_table(t) <= 1 end;

invariant "entry bits agree with the state"
  forall e: EntryIndex do
    (table[e].newest -> (table[e].state = RESIDENT | table[e].state = ACC))
    & (table[e].hold -> table[e].newest)
    & (table[e].state = STALE -> table[e].readers > 0)
    & (table[e].state = FREE -> table[e].readers = 0)
  end;

invariant "sender's held copies are in the table"
  queue_count = 0 ->
  forall t: Tag do
    sender_held[t]
    -> (newest_entry(t) != ENTRY_COUNT & table[newest_entry(t)].hold
        & table[newest_entry(t)].gen = latest[t])
  end;
