-- Cache bank pipeline, cycle by cycle, with the line-fill queue around it

const
  INPUT_ENTRIES: 2;
  MISS_ENTRIES: 2;
  RETURN_ENTRIES: 2;
  MISS_INPUT_DEPTH: 2;
  COMMAND_ENTRIES: 2;
  REQUEST_BUDGET: 4;
  EXTRA_COMMAND_BUDGET: 1;

  -- Pipeline rules
  -- Each is true in the specified bank. The Makefile turns one off at a
  -- time to show that the checks catch the fault it guards against.
  STRUCTURAL_STALL: true;
  STALE_READ_STALL: true;
  ACCEPT_BEYOND_IN_FLIGHT: true;
  FILL_WAITS_FOR_REPLAY: true;
  REPLAY_NEEDS_RETURN_ENTRY: true;
  KEEP_OWN_LINE: true;

type
  -- Lines A and B share row 0 and line C has row 1, all in one macro.
  -- Line C lies in the read-only region.
  Line: enum { LINE_A, LINE_B, LINE_C };
  RowIndex: 0..1;
  Value: 0..2;

  RowState: enum { INVALID, READ_ONLY, READ_WRITE, DIRTY };
  Row: record
    state: RowState;
    tag: Line;
    word: Value;
  end;

  Access: enum { LOAD, STORE, REMOTE };
  Release: enum { WAITING, INSTALLED, FAILED };
  Request: record
    access: Access;
    line: Line;
  end;
  MissEntry: record
    access: Access;
    line: Line;
    release: Release;
  end;
  InputSlot: 0..INPUT_ENTRIES - 1;
  InputCount: 0..INPUT_ENTRIES;
  MissSlot: 0..MISS_ENTRIES - 1;
  MissCount: 0..MISS_ENTRIES;

  FillOp: enum { FILL_INSTALL, FILL_ERROR, FILL_FLUSH_LINE, FILL_FLUSH_INDEX };
  Command: record
    op: FillOp;
    line: Line;
    index: RowIndex;
    read_only: boolean;
    word: Value;
  end;
  CommandSlot: 0..COMMAND_ENTRIES - 1;
  CommandCount: 0..COMMAND_ENTRIES;

  Source: enum { NEW_REQUEST, REPLAY, FILL_COMMAND };
  Compare: record
    valid: boolean;
    source: Source;
    access: Access;
    release: Release;
    line: Line;
    index: RowIndex;
    command: Command;
    snapshot: Row;
  end;
  Write: record
    valid: boolean;
    index: RowIndex;
    writes: boolean;
    store: boolean;
    row: Row;
    answers: boolean;
    command: Command;
    dirty: boolean;
    old_tag: Line;
    old_word: Value;
  end;

  HeldSlot: 0..1;
  HeldCount: 0..2;

  MissInputSlot: 0..MISS_INPUT_DEPTH - 1;
  MissInputCount: 0..MISS_INPUT_DEPTH;

var
  rows: array [RowIndex] of Row;
  inputs: array [InputSlot] of Request;
  input_count: InputCount;
  misses: array [MissSlot] of MissEntry;
  miss_count: MissCount;
  commands: array [CommandSlot] of Command;
  command_count: CommandCount;
  b1: Compare;
  b2: Write;
  returns: 0..RETURN_ENTRIES;
  credits: 0..MISS_INPUT_DEPTH;

  -- Line-fill queue and memory, as this bank sees them
  miss_inputs: array [MissInputSlot] of Line;
  miss_input_count: MissInputCount;
  owed: array [Line] of boolean;
  sent: array [CommandSlot] of Command;
  sent_count: CommandCount;
  memory: array [Line] of Value;
  latest: array [Line] of Value;
  read_only: array [Line] of boolean;
  requests_left: 0..REQUEST_BUDGET;
  extra_commands_left: 0..EXTRA_COMMAND_BUDGET;

-- Lookups

function index_of(l: Line): RowIndex;
begin
  return (l = LINE_C ? 1 : 0);
end;

function row_holds(row: Row; l: Line): boolean;
begin
  return row.state != INVALID & row.tag = l;
end;

function has_entry(l: Line): boolean;
begin
  return exists i: MissSlot do i < miss_count & misses[i].line = l endexists;
end;

function has_waiting_entry(l: Line): boolean;
begin
  return exists i: MissSlot do
    i < miss_count & misses[i].line = l & misses[i].release = WAITING
  endexists;
end;

function replay_pending(index: RowIndex): boolean;
begin
  return exists i: MissSlot do
    i < miss_count & misses[i].release != WAITING & index_of(misses[i].line) = index
  endexists;
end;

-- The oldest released entry, or MISS_ENTRIES when none
function oldest_released(): MissCount;
var slot: MissCount;
begin
  slot := MISS_ENTRIES;
  for i: MissSlot do
    if slot = MISS_ENTRIES & i < miss_count then
      if misses[i].release != WAITING then
        slot := i;
      endif;
    endif;
  endfor;
  return slot;
end;

function fill_for(l: Line; c: Command): boolean;
begin
  return (c.op = FILL_INSTALL | c.op = FILL_ERROR) & c.line = l;
end;

-- A fill or error for the line is still on its way to B1
function fill_coming(l: Line): boolean;
begin
  return (exists i: CommandSlot do i < command_count & fill_for(l, commands[i]) endexists)
    | (b1.valid & b1.source = FILL_COMMAND & fill_for(l, b1.command));
end;

-- The queue merges a miss into an entry whose command this bank has not answered
function queue_open(l: Line): boolean;
begin
  return owed[l] | exists i: CommandSlot do i < sent_count & fill_for(l, sent[i]) endexists;
end;

function index_busy(index: RowIndex): boolean;
begin
  return exists i: CommandSlot do i < sent_count & sent[i].index = index endexists;
end;

function fresh(l: Line): Value;
begin
  return (latest[l] = 2 ? 0 : latest[l] + 1);
end;

function authoritative(l: Line): Value;
var v: Value;
begin
  v := memory[l];
  if rows[index_of(l)].state = DIRTY & rows[index_of(l)].tag = l then
    v := rows[index_of(l)].word;
  endif;
  if b2.valid & b2.store then
    if b2.row.tag = l then
      v := b2.row.word;
    endif;
  endif;
  return v;
end;

function exhausted(): boolean;
begin
  return requests_left = 0 & extra_commands_left = 0;
end;

function quiescent(): boolean;
begin
  return input_count = 0 & miss_count = 0 & command_count = 0
    & !b1.valid & !b2.valid & returns = 0
    & miss_input_count = 0 & sent_count = 0
    & forall l: Line do !owed[l] endforall;
end;

-- A held op may be passed only by an op for another line. An index flush
-- stands for every line of its index.
function conflicts(count: HeldCount;
                   has_line: array [HeldSlot] of boolean;
                   lines: array [HeldSlot] of Line;
                   indexes: array [HeldSlot] of RowIndex;
                   candidate_line: Line;
                   candidate_index: RowIndex): boolean;
begin
  return exists k: HeldSlot do
    k < count & (has_line[k] ? lines[k] = candidate_line : indexes[k] = candidate_index)
  endexists;
end;

-- Structural: the op in B2 writes the macro. Stale read: the op in B1
-- will write this row in B2.
function held_by_hazard(index: RowIndex; structural: boolean; pending: Write): boolean;
begin
  return structural | (STALE_READ_STALL & pending.valid & pending.writes & pending.index = index);
end;

-- Line-fill queue side

procedure send_command(c: Command);
begin
  assert command_count < COMMAND_ENTRIES "fill command buffer overflow";
  commands[command_count] := c;
  command_count := command_count + 1;
  sent[sent_count] := c;
  sent_count := sent_count + 1;
end;

procedure send_fill(l: Line; fails: boolean);
var c: Command;
begin
  undefine c;
  c.line := l;
  c.index := index_of(l);
  if fails then
    c.op := FILL_ERROR;
  else
    c.op := FILL_INSTALL;
    c.read_only := read_only[l];
    c.word := memory[l];
  endif;
  send_command(c);
end;

procedure take_miss();
var l: Line;
begin
  l := miss_inputs[0];
  for i: MissInputSlot do
    if i + 1 < miss_input_count then
      miss_inputs[i] := miss_inputs[i + 1];
    endif;
  endfor;
  miss_input_count := miss_input_count - 1;
  undefine miss_inputs[miss_input_count];
  credits := credits + 1;
  if !queue_open(l) then
    owed[l] := true;
  endif;
end;

procedure take_done(c: Command; dirty: boolean; old_tag: Line; old_word: Value);
begin
  assert sent_count > 0 "done with no command outstanding";
  assert sent[0].op = c.op & sent[0].index = c.index "done out of command order";
  if c.op != FILL_FLUSH_INDEX then
    assert sent[0].line = c.line "done out of command order";
  endif;
  for i: CommandSlot do
    if i + 1 < sent_count then
      sent[i] := sent[i + 1];
    endif;
  endfor;
  sent_count := sent_count - 1;
  undefine sent[sent_count];

  if dirty then
    if c.op = FILL_INSTALL then
      assert old_tag != c.line "fill evicts its own line";
    endif;
    memory[old_tag] := old_word;
  endif;
end;

ruleset access: Access; l: Line do
  rule "request arrives"
    requests_left > 0 & input_count < INPUT_ENTRIES
    & (access = REMOTE -> l = LINE_A)
  ==>
  begin
    requests_left := requests_left - 1;
    inputs[input_count].access := access;
    if access != REMOTE then
      inputs[input_count].line := l;
    endif;
    input_count := input_count + 1;
  end;
end;

ruleset l: Line; fails: boolean do
  rule "queue sends fill for miss"
    !exhausted() & owed[l] & !index_busy(index_of(l))
  ==>
  begin
    owed[l] := false;
    send_fill(l, fails);
  end;
end;

-- Commands that other banks' misses and flushes bring to this bank
ruleset l: Line; fails: boolean do
  rule "queue sends fill for another bank"
    extra_commands_left > 0 & !owed[l] & !index_busy(index_of(l))
  ==>
  begin
    extra_commands_left := extra_commands_left - 1;
    send_fill(l, fails);
  end;
end;

ruleset l: Line do
  rule "queue sends line flush"
    extra_commands_left > 0 & !index_busy(index_of(l))
  ==>
  var c: Command;
  begin
    extra_commands_left := extra_commands_left - 1;
    undefine c;
    c.op := FILL_FLUSH_LINE;
    c.line := l;
    c.index := index_of(l);
    send_command(c);
  end;
end;

ruleset index: RowIndex do
  rule "queue sends index flush"
    extra_commands_left > 0 & !index_busy(index)
  ==>
  var c: Command;
  begin
    extra_commands_left := extra_commands_left - 1;
    undefine c;
    c.op := FILL_FLUSH_INDEX;
    c.index := index;
    send_command(c);
  end;
end;

-- Bank clock

ruleset substitute: boolean; take: boolean; leave: boolean; fails: boolean do
  rule "clock"
    (take -> miss_input_count > 0)
    & (leave -> returns > 0)
    & (exhausted() -> (take = (miss_input_count > 0) & leave = (returns > 0)))
    & (fails -> exhausted())
  ==>
  var
    next2: Write;
    next1: Compare;
    adds_entry: boolean;
    new_entry: MissEntry;
    releases: boolean;
    released_line: Line;
    release: Release;
    sends_miss: boolean;
    returned: 0..1;
    stored: boolean;
    store_value: Value;

    may_miss: 0..1;
    may_return: 0..1;
    structural: boolean;
    fill_ready: boolean;
    replay_slot: MissCount;
    replay_ready: boolean;
    new_ready: boolean;
    held_count: HeldCount;
    held_has_line: array [HeldSlot] of boolean;
    held_line: array [HeldSlot] of Line;
    held_index: array [HeldSlot] of RowIndex;
    chosen: boolean;
    take_fill: boolean;
    take_replay: boolean;
    take_new: boolean;
    candidate_index: RowIndex;
    sent_one: boolean;
    progress: boolean;
  begin
    undefine next2;
    undefine next1;
    undefine new_entry;
    undefine released_line;
    undefine release;
    undefine store_value;
    undefine held_has_line;
    undefine held_line;
    undefine held_index;
    undefine candidate_index;
    next2.valid := false;
    next1.valid := false;
    adds_entry := false;
    releases := false;
    sends_miss := false;
    returned := 0;
    stored := false;

    -- B1 compare
    if b1.valid then
      switch b1.source
      case NEW_REQUEST, REPLAY:
        if b1.source = NEW_REQUEST & b1.access = REMOTE then
          returned := 1;
        elsif b1.source = NEW_REQUEST & has_entry(b1.line) then
          adds_entry := true;
          new_entry.access := b1.access;
          new_entry.line := b1.line;
          new_entry.release := WAITING;
          sends_miss := !has_waiting_entry(b1.line);
        elsif b1.source = REPLAY & b1.release = FAILED then
          returned := 1;
        elsif row_holds(b1.snapshot, b1.line) then
          returned := 1;
          if b1.access = LOAD then
            assert b1.snapshot.word = latest[b1.line] "load returns a stale word";
          elsif b1.snapshot.state != READ_ONLY then
            stored := true;
            store_value := fresh(b1.line);
            next2.valid := true;
            next2.index := b1.index;
            next2.writes := true;
            next2.store := true;
            next2.row.state := DIRTY;
            next2.row.tag := b1.line;
            next2.row.word := store_value;
            next2.answers := false;
          endif;
        else
          assert b1.source = NEW_REQUEST "replay finds its line gone";
          adds_entry := true;
          new_entry.access := b1.access;
          new_entry.line := b1.line;
          new_entry.release := WAITING;
          sends_miss := true;
        endif;

      case FILL_COMMAND:
        next2.valid := true;
        next2.index := b1.index;
        next2.writes := false;
        next2.store := false;
        next2.answers := true;
        next2.command := b1.command;
        next2.dirty := false;
        switch b1.command.op
        case FILL_INSTALL:
          if !(KEEP_OWN_LINE & row_holds(b1.snapshot, b1.command.line)) then
            if b1.snapshot.state = DIRTY & b1.snapshot.tag != b1.command.line then
              next2.dirty := true;
              next2.old_tag := b1.snapshot.tag;
              next2.old_word := b1.snapshot.word;
            endif;
            next2.writes := true;
            next2.row.state := (b1.command.read_only ? READ_ONLY : READ_WRITE);
            next2.row.tag := b1.command.line;
            next2.row.word := b1.command.word;
          endif;
          releases := true;
          released_line := b1.command.line;
          release := INSTALLED;
        case FILL_ERROR:
          releases := true;
          released_line := b1.command.line;
          release := FAILED;
        case FILL_FLUSH_LINE, FILL_FLUSH_INDEX:
          if b1.snapshot.state != INVALID
             & (b1.command.op = FILL_FLUSH_INDEX | b1.snapshot.tag = b1.command.line) then
            if b1.snapshot.state = DIRTY then
              next2.dirty := true;
              next2.old_tag := b1.snapshot.tag;
              next2.old_word := b1.snapshot.word;
            endif;
            next2.writes := true;
            next2.row.state := INVALID;
          endif;
        endswitch;
      endswitch;
    endif;

    -- B0 issue
    may_miss := 0;
    may_return := 0;
    if ACCEPT_BEYOND_IN_FLIGHT & b1.valid & b1.source != FILL_COMMAND then
      may_return := 1;
      if b1.source = NEW_REQUEST & b1.access != REMOTE then
        may_miss := 1;
      endif;
    endif;
    structural := STRUCTURAL_STALL & b2.valid & b2.writes;

    fill_ready := command_count > 0;
    if fill_ready & FILL_WAITS_FOR_REPLAY then
      fill_ready := !replay_pending(commands[0].index);
    endif;
    replay_slot := oldest_released();
    replay_ready := replay_slot < MISS_ENTRIES;
    if replay_ready & REPLAY_NEEDS_RETURN_ENTRY then
      replay_ready := returns + may_return < RETURN_ENTRIES;
    endif;
    new_ready := input_count > 0
      & miss_count + may_miss < MISS_ENTRIES
      & returns + may_return < RETURN_ENTRIES
      & credits > may_miss;

    held_count := 0;
    chosen := false;
    take_fill := false;
    take_replay := false;
    take_new := false;

    if fill_ready then
      candidate_index := commands[0].index;
      if held_by_hazard(candidate_index, structural, next2) then
        held_has_line[held_count] := commands[0].op != FILL_FLUSH_INDEX;
        if held_has_line[held_count] then
          held_line[held_count] := commands[0].line;
        endif;
        held_index[held_count] := candidate_index;
        held_count := held_count + 1;
      else
        take_fill := true;
        chosen := true;
      endif;
    endif;

    if replay_ready & !chosen & (held_count = 0 | substitute) then
      candidate_index := index_of(misses[replay_slot].line);
      if !conflicts(held_count, held_has_line, held_line, held_index,
                    misses[replay_slot].line, candidate_index) then
        -- A failed entry reads no row, so no hazard holds it
        if misses[replay_slot].release = INSTALLED & held_by_hazard(candidate_index, structural, next2) then
          held_has_line[held_count] := true;
          held_line[held_count] := misses[replay_slot].line;
          held_index[held_count] := candidate_index;
          held_count := held_count + 1;
        else
          take_replay := true;
          chosen := true;
        endif;
      endif;
    endif;

    if new_ready & !chosen & (held_count = 0 | substitute) then
      if inputs[0].access = REMOTE then
        take_new := true;
        chosen := true;
      else
        candidate_index := index_of(inputs[0].line);
        if !conflicts(held_count, held_has_line, held_line, held_index, inputs[0].line, candidate_index)
           & !held_by_hazard(candidate_index, structural, next2) then
          take_new := true;
          chosen := true;
        endif;
      endif;
    endif;

    if take_fill then
      next1.valid := true;
      next1.source := FILL_COMMAND;
      next1.command := commands[0];
      next1.index := commands[0].index;
      if commands[0].op != FILL_FLUSH_INDEX then
        next1.line := commands[0].line;
      endif;
      next1.snapshot := rows[next1.index];
      for i: CommandSlot do
        if i + 1 < command_count then
          commands[i] := commands[i + 1];
        endif;
      endfor;
      command_count := command_count - 1;
      undefine commands[command_count];
    elsif take_replay then
      for i: MissSlot do
        if i < replay_slot then
          assert misses[i].line != misses[replay_slot].line "replay overtakes an older request to its word";
        endif;
      endfor;
      next1.valid := true;
      next1.source := REPLAY;
      next1.access := misses[replay_slot].access;
      next1.release := misses[replay_slot].release;
      next1.line := misses[replay_slot].line;
      next1.index := index_of(next1.line);
      if next1.release = INSTALLED then
        next1.snapshot := rows[next1.index];
      endif;
    elsif take_new then
      next1.valid := true;
      next1.source := NEW_REQUEST;
      next1.access := inputs[0].access;
      if inputs[0].access != REMOTE then
        next1.line := inputs[0].line;
        next1.index := index_of(next1.line);
        next1.snapshot := rows[next1.index];
      endif;
      for i: InputSlot do
        if i + 1 < input_count then
          inputs[i] := inputs[i + 1];
        endif;
      endfor;
      input_count := input_count - 1;
      undefine inputs[input_count];
    endif;

    -- B2 write and done
    if b2.valid then
      if b2.writes then
        rows[b2.index] := b2.row;
        if b2.row.state = INVALID then
          undefine rows[b2.index].tag;
          undefine rows[b2.index].word;
        endif;
      endif;
      if b2.answers then
        take_done(b2.command, b2.dirty, b2.old_tag, b2.old_word);
      endif;
    endif;

    -- B1 results
    if releases then
      for i: MissSlot do
        if i < miss_count then
          if misses[i].line = released_line then
            assert misses[i].release = WAITING "fill for a line already released";
            misses[i].release := release;
          endif;
        endif;
      endfor;
    endif;
    if take_replay then
      for i: MissSlot do
        if i >= replay_slot & i + 1 < miss_count then
          misses[i] := misses[i + 1];
        endif;
      endfor;
      miss_count := miss_count - 1;
      undefine misses[miss_count];
    endif;
    if adds_entry then
      assert miss_count < MISS_ENTRIES "miss buffer overflow";
      misses[miss_count] := new_entry;
      miss_count := miss_count + 1;
    endif;
    if sends_miss then
      assert credits > 0 "miss sent without a credit";
      credits := credits - 1;
      miss_inputs[miss_input_count] := b1.line;
      miss_input_count := miss_input_count + 1;
    endif;
    if returned = 1 then
      assert returns < RETURN_ENTRIES "rt_out overflow";
      returns := returns + 1;
    endif;
    if stored then
      latest[b1.line] := store_value;
    endif;

    progress := chosen | b1.valid | b2.valid;
    b2 := next2;
    b1 := next1;

    -- Queue and return crossbar
    if leave then
      returns := returns - 1;
    endif;
    if take then
      take_miss();
    endif;

    -- Once no new work is offered, the queue sends every fill it owes as
    -- soon as it may, so a cycle in which nothing moves is a deadlock.
    if exhausted() then
      sent_one := false;
      for l: Line do
        if !sent_one & owed[l] & !index_busy(index_of(l)) then
          owed[l] := false;
          send_fill(l, fails);
          sent_one := true;
        endif;
      endfor;
      assert quiescent() | progress | take | leave | sent_one "bank is stuck";
    endif;
  end;
end;

startstate "reset"
begin
  undefine rows;
  undefine inputs;
  undefine misses;
  undefine commands;
  undefine b1;
  undefine b2;
  undefine miss_inputs;
  undefine sent;

  for i: RowIndex do
    rows[i].state := INVALID;
  endfor;
  input_count := 0;
  miss_count := 0;
  command_count := 0;
  b1.valid := false;
  b2.valid := false;
  returns := 0;
  credits := MISS_INPUT_DEPTH;
  miss_input_count := 0;
  sent_count := 0;
  for l: Line do
    owed[l] := false;
    memory[l] := 0;
    latest[l] := 0;
    read_only[l] := l = LINE_C;
  endfor;
  requests_left := REQUEST_BUDGET;
  extra_commands_left := EXTRA_COMMAND_BUDGET;
end;

-- Properties

invariant "cached word is current"
  forall i: RowIndex do
    (rows[i].state != INVALID & !(b2.valid & b2.store & b2.index = i))
      -> rows[i].word = latest[rows[i].tag]
  endforall;

invariant "no dirty data lost"
  forall l: Line do authoritative(l) = latest[l] endforall;

invariant "waiting entry has a fill coming"
  forall i: MissSlot do
    (i < miss_count & misses[i].release = WAITING)
      -> (fill_coming(misses[i].line)
          | owed[misses[i].line]
          | exists j: MissInputSlot do j < miss_input_count & miss_inputs[j] = misses[i].line endexists)
  endforall;

invariant "miss credits balance"
  credits + miss_input_count = MISS_INPUT_DEPTH;
