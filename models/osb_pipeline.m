-- SIZES

const
  ENTRY_COUNT: 4;
  TAG_COUNT: 3;              -- a full table needs one more tag than sources
  SOURCE_COUNT: 2;
  HOLD_LIMIT: 1;             -- leaves a fill per source and a D, as 28 of 32 does
  ROW_COUNT: 2;              -- rows of a fragment or tile, one beat each
  PROGRAM_LENGTH: 3;
  FILL_MAX: 6;               -- a fill per source of every operation
  READER_MAX: 4;
  GEN_MAX: 6;                -- two new copies per tag and operation
  WRITEBACK_WAIT: 1;         -- cycles a writeback beat waits before it takes the read ports

type
  EntryIndex: 0..ENTRY_COUNT-1;
  EntryRef: 0..ENTRY_COUNT;  -- ENTRY_COUNT stands for no entry
  Tag: scalarset(TAG_COUNT);
  SourceIndex: 0..SOURCE_COUNT-1;
  Row: 0..ROW_COUNT-1;
  Gen: 0..GEN_MAX;
  ReaderCount: 0..READER_MAX;
  ProgramIndex: 0..PROGRAM_LENGTH;
  FillIndex: 0..FILL_MAX;

  EntryState: enum {FREE, FILLING, FRESH, RESIDENT, ACC, STALE};
  Use: enum {READ, FILL};
  SourceUse: enum {READ_SOURCE, FILL_SOURCE};
  Kind: enum {STAGE, WRITEBACK, RELEASE, RELEASE_ALL};

  Entry: record
    state: EntryState;
    tag: Tag;
    newest: boolean;
    hold: boolean;
    readers: ReaderCount;
    gen: Gen;                    -- copy the entry was given to
    rows: array [Row] of Gen;    -- copy whose data each row holds
  end;

  Source: record
    tag: Tag;
    use: Use;
    reuse: boolean;
    gen: Gen;
    bound: boolean;              -- hit registered at L
    entry: EntryIndex;
  end;

  Operation: record
    kind: Kind;
    source: array [SourceIndex] of Source;
    tag: Tag;
    reuse: boolean;
    gen: Gen;
    may_miss: boolean;
    dest: EntryIndex;
  end;

  Fill: record
    tag: Tag;
    gen: Gen;
  end;

  Beat: record
    valid: boolean;
    entry: EntryIndex;
    gen: Gen;
    row: Row;
  end;

var
  table: array [EntryIndex] of Entry;

  -- program and sender
  program: array [0..PROGRAM_LENGTH-1] of Operation;
  planned: ProgramIndex;
  draft: Operation;
  drafted: 0..SOURCE_COUNT+1;    -- D chosen, then each source
  latest: array [Tag] of Gen;
  sender_held: array [Tag] of boolean;
  sender_made: array [Tag] of boolean;
  sent: ProgramIndex;

  -- register file
  fill_list: array [0..FILL_MAX-1] of Fill;
  fill_total: FillIndex;
  fill_sent: FillIndex;          -- fills whose beats have all been sent
  fill_row_next: Row;

  -- L stage
  lookup: Operation;
  lookup_valid: boolean;

  -- I stage and writeback sequencer
  issue: Operation;
  issue_valid: boolean;
  issue_source: SourceIndex;
  issue_row: Row;
  writeback: Beat;
  writeback_wait: 0..WRITEBACK_WAIT;

  -- fill head (F0) and accumulator (A0) registers, each written at the next edge
  fill_head: Beat;
  fill_head_tag: Tag;
  fill_head_allocated: boolean;
  fill_entry: EntryRef;          -- entry of the fill being written
  acc_write: Beat;

  -- array
  tile_gen: array [EntryIndex] of Gen;
  tile_row: array [EntryIndex] of Row;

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

-- A fill takes the lowest FREE entry, else the first replaceable one at or
-- after the victim pointer. A D takes the last replaceable one before the
-- pointer, else the highest FREE entry, so that the two never meet while a
-- fill needs two allocatable entries. The pointer stays at entry 0 here.
function fill_victim_entry(): EntryRef;
begin
  for e: EntryIndex do
    if table[e].state = FREE then return e; end;
  end;
  for e: EntryIndex do
    if allocatable(e) then return e; end;
  end;
  return ENTRY_COUNT;
end;

function dest_victim_entry(): EntryRef;
begin
  for e := ENTRY_COUNT - 1 to 0 by -1 do
    if table[e].state = RESIDENT & allocatable(e) then return e; end;
  end;
  for e := ENTRY_COUNT - 1 to 0 by -1 do
    if table[e].state = FREE then return e; end;
  end;
  return ENTRY_COUNT;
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

-- A source reads every row on every beat, as a transposed read does.
procedure check_read(e: EntryIndex; gen: Gen);
begin
  assert table[e].state = RESIDENT | table[e].state = STALE "read of an entry that is not complete";
  assert table[e].readers > 0 "read of an entry without readers";
  for r: Row do
    assert !isundefined(table[e].rows[r]) & table[e].rows[r] = gen "read returned the wrong copy";
  end;
  assert !(fill_head.valid & fill_head_allocated & fill_head.entry = e) "read meets a fill write";
  assert !(acc_write.valid & acc_write.entry = e) "read meets an accumulator write";
end;

-- PROGRAM

-- Each STAGE is drafted in three steps: D, then source A, then source B. A
-- step is offered only when some completion keeps within the contract.

function holds_after(a_tag: Tag; a_reuse: boolean; b_tag: Tag; b_reuse: boolean;
                     dest: Tag): EntryRef;
var count: EntryRef;
begin
  count := 0;
  for t: Tag do
    if t = dest
       | (t = a_tag & a_reuse) | (t = b_tag & b_reuse)
       | (t != a_tag & t != b_tag & sender_held[t]) then
      count := count + 1;
    end;
  end;
  return count;
end;

function readable(t: Tag; use: SourceUse; other_tag: Tag; other_use: SourceUse): boolean;
begin
  return use = FILL_SOURCE | (t = other_tag & other_use = FILL_SOURCE) | sender_held[t];
end;

function b_fits(a_tag: Tag; a_use: SourceUse; a_reuse: boolean;
                b_tag: Tag; b_use: SourceUse; b_reuse: boolean): boolean;
begin
  return readable(a_tag, a_use, b_tag, b_use) & readable(b_tag, b_use, a_tag, a_use)
       & holds_after(a_tag, a_reuse, b_tag, b_reuse, draft.tag) <= HOLD_LIMIT;
end;

function a_fits(a_tag: Tag; a_use: SourceUse; a_reuse: boolean): boolean;
begin
  return exists b_tag: Tag do exists b_use: SourceUse do
    b_fits(a_tag, a_use, a_reuse, b_tag, b_use, false)
  end end;
end;

function use_of(tag: Tag; use: SourceUse; other_tag: Tag; other_use: SourceUse): Use;
begin
  if use = FILL_SOURCE | (tag = other_tag & other_use = FILL_SOURCE) then
    return FILL;
  end;
  return READ;
end;

procedure add_fill(t: Tag);
begin
  latest[t] := latest[t] + 1;
  fill_list[fill_total].tag := t;
  fill_list[fill_total].gen := latest[t];
  fill_total := fill_total + 1;
end;

procedure plan(op: Operation);
begin
  program[planned] := op;
  planned := planned + 1;
  undefine draft;
  drafted := 0;
  if planned = PROGRAM_LENGTH then
    undefine latest;
    undefine sender_held;
    undefine sender_made;
  end;
end;

ruleset dest: Tag do
  rule "plan STAGE"
    planned < PROGRAM_LENGTH & drafted = 0
  ==>
  begin
    draft.kind := STAGE;
    draft.tag := dest;
    drafted := 1;
  end;
end;

ruleset t: Tag; use: SourceUse; reuse: boolean do
  rule "plan source A"
    drafted = 1 & a_fits(t, use, reuse)
  ==>
  begin
    draft.source[0].tag := t;
    draft.source[0].use := use_of(t, use, t, use);
    draft.source[0].reuse := reuse;
    drafted := 2;
  end;
end;

ruleset t: Tag; use: SourceUse; reuse: boolean do
  rule "plan source B"
    drafted = 2
    & b_fits(draft.source[0].tag,
             (draft.source[0].use = FILL ? FILL_SOURCE : READ_SOURCE),
             draft.source[0].reuse, t, use, reuse)
  ==>
  var op: Operation;
      a: Tag;
  begin
    op := draft;
    a := op.source[0].tag;
    op.source[1].tag := t;
    op.source[1].use := use_of(t, use, a, (op.source[0].use = FILL ? FILL_SOURCE : READ_SOURCE));
    op.source[1].reuse := reuse;
    if t = a then
      op.source[0].use := op.source[1].use;
    end;

    if op.source[0].use = FILL then add_fill(a); end;
    if op.source[1].use = FILL & t != a then add_fill(t); end;
    for s: SourceIndex do
      op.source[s].gen := latest[op.source[s].tag];
      op.source[s].bound := false;
    end;
    sender_held[a] := op.source[0].reuse;
    sender_held[t] := reuse | (t = a & op.source[0].reuse);
    sender_made[a] := true;
    sender_made[t] := true;

    latest[op.tag] := latest[op.tag] + 1;
    op.gen := latest[op.tag];
    sender_held[op.tag] := true;
    sender_made[op.tag] := true;
    plan(op);
  end;
end;

ruleset t: Tag; reuse: boolean do
  rule "plan WRITEBACK"
    planned < PROGRAM_LENGTH & drafted = 0 & sender_made[t]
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
    plan(op);
  end;
end;

ruleset t: Tag do
  rule "plan RELEASE"
    planned < PROGRAM_LENGTH & drafted = 0 & sender_held[t]
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := RELEASE;
    op.tag := t;
    sender_held[t] := false;
    plan(op);
  end;
end;

-- CYCLE

function finished(): boolean;
begin
  return planned = PROGRAM_LENGTH & sent = PROGRAM_LENGTH & fill_sent = fill_total
       & !lookup_valid & !issue_valid & !writeback.valid
       & !fill_head.valid & !acc_write.valid
       & forall e: EntryIndex do isundefined(tile_gen[e]) end;
end;

-- Inputs are offered only where they can take effect, so that no two
-- instances of a cycle lead to the same state.
function lookup_may_empty(): boolean;
begin
  return !lookup_valid | lookup.kind != STAGE
       | !issue_valid | (issue_source = SOURCE_COUNT - 1 & issue_row = ROW_COUNT - 1);
end;

ruleset op_in: boolean; fill_in: boolean; acc_from: EntryRef; bank_busy: boolean do
  rule "cycle"
    planned = PROGRAM_LENGTH
    & (bank_busy -> acc_write.valid & fill_head.valid & fill_head_allocated)
    & (op_in -> sent < PROGRAM_LENGTH & lookup_may_empty())
    & (fill_in -> fill_sent < fill_total
                  & (!fill_head.valid | (fill_head_allocated & !bank_busy)))
    & (acc_from != ENTRY_COUNT -> !isundefined(tile_gen[acc_from]))
  ==>
  var
    op_beat, wb_beat, issue_done, wb_done: boolean;
    release_issue, release_wb: EntryRef;
    bind: array [SourceIndex] of EntryRef;
    all_bound, lookup_leaves: boolean;
    dest_entry, wb_entry, fill_victim: EntryRef;
    fill_writes, head_free: boolean;
    claimed: array [EntryIndex] of boolean;
    lose_newest: array [EntryIndex] of boolean;
    e: EntryRef;
    leaving: Operation;
  begin
    -- DECISIONS FROM THE REGISTERED STATE

    -- read port grant
    op_beat := issue_valid & !(writeback.valid & writeback_wait = WRITEBACK_WAIT);
    wb_beat := writeback.valid & !op_beat;

    -- operand beat
    release_issue := ENTRY_COUNT;
    issue_done := false;
    if op_beat then
      e := issue.source[issue_source].entry;
      check_read(e, issue.source[issue_source].gen);
      if issue_row = ROW_COUNT - 1 then
        release_issue := e;
        issue_done := issue_source = SOURCE_COUNT - 1;
      end;
    end;

    -- writeback beat
    release_wb := ENTRY_COUNT;
    wb_done := false;
    if wb_beat then
      check_read(writeback.entry, writeback.gen);
      if writeback.row = ROW_COUNT - 1 then
        release_wb := writeback.entry;
        wb_done := true;
      end;
    end;

    -- fill allocation
    fill_victim := ENTRY_COUNT;
    if fill_head.valid & !fill_head_allocated & !fill_pending(fill_head_tag) then
      if ENTRY_COUNT - held_count() < 2 then
        error "TABLE_FULL reported on a fill";
      end;
      if allocatable_count() >= 2 then
        fill_victim := fill_victim_entry();
      end;
    end;

    -- A hit on the entry that the fill takes at this edge is not registered,
    -- and the lookup is made again in the next cycle.
    for s: SourceIndex do bind[s] := ENTRY_COUNT; end;
    all_bound := false;
    lookup_leaves := false;
    dest_entry := ENTRY_COUNT;
    wb_entry := ENTRY_COUNT;
    if lookup_valid then
      switch lookup.kind
      case STAGE:
        for s: SourceIndex do
          if !lookup.source[s].bound then
            if s > 0 & lookup.source[s].tag = lookup.source[0].tag then
              if lookup.source[0].bound then
                bind[s] := lookup.source[0].entry;
              else
                bind[s] := bind[0];
              end;
            elsif lookup.source[s].use = FILL then
              bind[s] := fresh_entry(lookup.source[s].tag);
            else
              e := newest_entry(lookup.source[s].tag);
              if e = ENTRY_COUNT then
                error "MISSING_SOURCE reported";
              end;
              if table[e].state = RESIDENT & e != fill_victim then
                bind[s] := e;
              end;
            end;
          end;
        end;
        all_bound := forall s: SourceIndex do
          lookup.source[s].bound | bind[s] != ENTRY_COUNT
        end;
        if all_bound & (!issue_valid | issue_done) then
          if held_count() = ENTRY_COUNT then
            error "TABLE_FULL reported on a STAGE";
          end;
          dest_entry := dest_victim_entry();
          lookup_leaves := dest_entry != ENTRY_COUNT;
        end;
      case WRITEBACK:
        e := newest_entry(lookup.tag);
        if e = ENTRY_COUNT then
          if !lookup.may_miss then
            error "WRITEBACK_MISSING reported";
          end;
          lookup_leaves := true;
        elsif table[e].state = RESIDENT & e != fill_victim & (!writeback.valid | wb_done) then
          wb_entry := e;
          lookup_leaves := true;
        end;
      case RELEASE, RELEASE_ALL:
        lookup_leaves := true;
      end;
    end;

    -- An accumulator write takes a bank first, and the fill beat then waits
    -- in F0. Which banks collide depends on the data, so it is a choice here.
    fill_writes := fill_head.valid & fill_head_allocated & !bank_busy;
    head_free := !fill_head.valid | fill_writes;

    -- TABLE UPDATES AT THE EDGE

    for i: EntryIndex do
      claimed[i] := false;
      lose_newest[i] := false;
    end;

    -- reader releases
    if release_issue != ENTRY_COUNT then
      table[release_issue].readers := table[release_issue].readers - 1;
    end;
    if release_wb != ENTRY_COUNT then
      table[release_wb].readers := table[release_wb].readers - 1;
    end;

    -- hits registered at L, fills consumed
    for s: SourceIndex do
      e := bind[s];
      if e != ENTRY_COUNT then
        assert table[e].readers < READER_MAX "reader count overflow";
        table[e].readers := table[e].readers + 1;
        lookup.source[s].bound := true;
        lookup.source[s].entry := e;
        if !(s > 0 & lookup.source[s].tag = lookup.source[0].tag) then
          if lookup.source[s].use = FILL then
            table[e].state := RESIDENT;
            table[e].newest := true;
            for f: EntryIndex do
              if f != e & table[f].newest & table[f].tag = table[e].tag then
                lose_newest[f] := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Holds change only as the operation leaves, so that the held count
    -- follows program order while its sources bind over several cycles.
    if dest_entry != ENTRY_COUNT then
      for s: SourceIndex do
        e := lookup.source[s].entry;
        if s > 0 & lookup.source[s].tag = lookup.source[0].tag then
          table[e].hold := table[e].hold | lookup.source[s].reuse;
        else
          table[e].hold := lookup.source[s].reuse;
        end;
      end;
    end;

    -- D, which takes the newest bit from every copy of its tag, including a
    -- fill consumed at this edge
    if dest_entry != ENTRY_COUNT then
      for f: EntryIndex do
        if table[f].newest & table[f].tag = lookup.tag then
          lose_newest[f] := true;
        end;
      end;
      assert table[dest_entry].readers = 0 & !table[dest_entry].hold "D given an entry in use";
      claimed[dest_entry] := true;
      table[dest_entry].state := ACC;
      table[dest_entry].tag := lookup.tag;
      table[dest_entry].newest := true;
      table[dest_entry].hold := true;
      table[dest_entry].gen := lookup.gen;
      undefine table[dest_entry].rows;
      lookup.dest := dest_entry;
    end;

    -- writeback hit, releases
    if wb_entry != ENTRY_COUNT then
      assert table[wb_entry].readers < READER_MAX "reader count overflow";
      table[wb_entry].readers := table[wb_entry].readers + 1;
      table[wb_entry].hold := table[wb_entry].hold & lookup.reuse;
    end;
    if lookup_valid & lookup_leaves & lookup.kind = RELEASE then
      e := newest_entry(lookup.tag);
      if e != ENTRY_COUNT then
        table[e].hold := false;
      end;
    end;
    if lookup_valid & lookup_leaves & lookup.kind = RELEASE_ALL then
      for f: EntryIndex do
        table[f].hold := false;
      end;
    end;

    -- fill allocation
    if fill_victim != ENTRY_COUNT then
      assert !claimed[fill_victim] "fill and D given one entry";
      assert table[fill_victim].readers = 0 & !table[fill_victim].hold "fill given an entry in use";
      claimed[fill_victim] := true;
      table[fill_victim].state := FILLING;
      table[fill_victim].tag := fill_head_tag;
      table[fill_victim].newest := false;
      table[fill_victim].gen := fill_head.gen;
      undefine table[fill_victim].rows;
    end;

    -- fill write
    if fill_writes then
      e := fill_head.entry;
      assert table[e].state = FILLING & table[e].gen = fill_head.gen "fill write to an entry that is not filling";
      table[e].rows[fill_head.row] := fill_head.gen;
      if fill_head.row = ROW_COUNT - 1 then
        table[e].state := FRESH;
      end;
    end;

    -- accumulator write
    if acc_write.valid then
      e := acc_write.entry;
      if table[e].state != ACC then
        error "ACC_DROPPED reported";
      end;
      assert table[e].gen = acc_write.gen "accumulator beat for another copy";
      assert isundefined(table[e].rows[acc_write.row])
           & (acc_write.row = 0 | !isundefined(table[e].rows[acc_write.row - 1]))
           "accumulator beats out of order";
      table[e].rows[acc_write.row] := acc_write.gen;
      if acc_write.row = ROW_COUNT - 1 then
        table[e].state := RESIDENT;
      end;
    end;

    -- Newest bits lost at this edge. An allocation at the same edge wins,
    -- because the loss belongs to the entry's previous copy. A superseded
    -- tile whose last beat is written now goes to STALE.
    for f: EntryIndex do
      if lose_newest[f] & !claimed[f] then
        table[f].newest := false;
        table[f].hold := false;
      end;
      if table[f].state = RESIDENT & !table[f].newest then
        table[f].state := STALE;
      end;
      if table[f].state = STALE & table[f].readers = 0 then
        table[f].state := FREE;
        undefine table[f].tag;
        undefine table[f].gen;
        undefine table[f].rows;
      end;
    end;

    -- PIPELINE REGISTERS AT THE EDGE

    -- I stage
    if op_beat then
      if issue_row = ROW_COUNT - 1 then
        issue_row := 0;
        if issue_done then
          tile_gen[issue.dest] := issue.gen;
          tile_row[issue.dest] := 0;
          undefine issue;
          issue_valid := false;
          issue_source := 0;
        else
          issue_source := issue_source + 1;
        end;
      else
        issue_row := issue_row + 1;
      end;
    end;

    -- writeback sequencer
    if wb_beat then
      writeback_wait := 0;
      if wb_done then
        undefine writeback;
        writeback.valid := false;
      else
        writeback.row := writeback.row + 1;
      end;
    elsif writeback.valid & writeback_wait < WRITEBACK_WAIT then
      writeback_wait := writeback_wait + 1;
    end;

    -- L stage
    if lookup_valid & lookup_leaves then
      leaving := lookup;
      undefine lookup;
      lookup_valid := false;
      if leaving.kind = STAGE then
        undefine issue;
        for s: SourceIndex do
          issue.source[s].entry := leaving.source[s].entry;
          issue.source[s].gen := leaving.source[s].gen;
        end;
        issue.dest := leaving.dest;
        issue.gen := leaving.gen;
        issue_valid := true;
        issue_source := 0;
        issue_row := 0;
      elsif wb_entry != ENTRY_COUNT then
        writeback.valid := true;
        writeback.entry := wb_entry;
        writeback.gen := leaving.gen;
        writeback.row := 0;
        writeback_wait := 0;
      end;
    end;
    if op_in & !lookup_valid then
      lookup := program[sent];
      lookup_valid := true;
      undefine program[sent];
      sent := sent + 1;
    end;

    -- fill registers
    if fill_victim != ENTRY_COUNT then
      fill_head_allocated := true;
      fill_head.entry := fill_victim;
      fill_entry := fill_victim;
    end;
    if fill_writes then
      if fill_head.row = ROW_COUNT - 1 then
        fill_entry := ENTRY_COUNT;
      end;
      undefine fill_head;
      fill_head.valid := false;
      undefine fill_head_tag;
      fill_head_allocated := false;
    end;
    if fill_in & head_free then
      fill_head.valid := true;
      fill_head.gen := fill_list[fill_sent].gen;
      fill_head.row := fill_row_next;
      fill_head_tag := fill_list[fill_sent].tag;
      fill_head_allocated := fill_row_next != 0;
      if fill_row_next != 0 then
        fill_head.entry := fill_entry;
      end;
      if fill_row_next = ROW_COUNT - 1 then
        fill_row_next := 0;
        undefine fill_list[fill_sent];
        fill_sent := fill_sent + 1;
      else
        fill_row_next := fill_row_next + 1;
      end;
    end;

    -- accumulator registers and array
    undefine acc_write;
    acc_write.valid := false;
    if acc_from != ENTRY_COUNT then
      acc_write.valid := true;
      acc_write.entry := acc_from;
      acc_write.gen := tile_gen[acc_from];
      acc_write.row := tile_row[acc_from];
      if tile_row[acc_from] = ROW_COUNT - 1 then
        undefine tile_gen[acc_from];
        undefine tile_row[acc_from];
      else
        tile_row[acc_from] := tile_row[acc_from] + 1;
      end;
    end;
  end;
end;

-- END OF PROGRAM

-- A finished run starts over, so that a state whose only successor is itself
-- is one the checker reports as a deadlock.
procedure reset();
begin
  for e: EntryIndex do
    table[e].state := FREE;
    table[e].newest := false;
    table[e].hold := false;
    table[e].readers := 0;
    undefine table[e].tag;
    undefine table[e].gen;
    undefine table[e].rows;
    undefine tile_gen[e];
    undefine tile_row[e];
  end;
  undefine program;
  planned := 0;
  undefine draft;
  drafted := 0;
  for t: Tag do
    latest[t] := 0;
    sender_held[t] := false;
    sender_made[t] := false;
  end;
  sent := 0;
  undefine fill_list;
  fill_total := 0;
  fill_sent := 0;
  fill_row_next := 0;
  undefine lookup;
  lookup_valid := false;
  undefine issue;
  issue_valid := false;
  issue_source := 0;
  issue_row := 0;
  undefine writeback;
  writeback.valid := false;
  writeback_wait := 0;
  undefine fill_head;
  fill_head.valid := false;
  undefine fill_head_tag;
  fill_head_allocated := false;
  fill_entry := ENTRY_COUNT;
  undefine acc_write;
  acc_write.valid := false;
end;

rule "run ends"
  finished()
==>
begin
  reset();
end;

startstate "reset"
begin
  reset();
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

invariant "one newest copy per tag"
  forall t: Tag do newest_count(t) <= 1 end;

invariant "entry bits agree with the state"
  forall e: EntryIndex do
    (table[e].newest -> (table[e].state = RESIDENT | table[e].state = ACC))
    & (table[e].state = RESIDENT -> table[e].newest)
    & (table[e].hold -> table[e].newest)
    & (table[e].state = FREE -> table[e].readers = 0)
  end;

invariant "held copies within the limit"
  held_count() <= HOLD_LIMIT;
