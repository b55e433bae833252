-- Line-fill protocol between two cache banks and the line-fill queue

const
  MISS_ENTRIES: 2;
  QUEUE_ENTRIES: 2;
  MISS_INPUT_DEPTH: 2;
  OUTBOX_DEPTH: MISS_INPUT_DEPTH + QUEUE_ENTRIES;
  REQUEST_BUDGET: 4;
  FLUSH_BUDGET: 1;

  -- Protocol rules
  -- Each is true in the specified protocol. The Makefile turns one off at a
  -- time to show that the checks catch the fault it guards against.
  MERGE_ONLY_UNANSWERED: true;
  KEEP_OWN_LINE: true;
  MISS_AFTER_EARLIER_DONE: true;
  JOIN_BEHIND_RELEASED: true;
  MISS_UNLESS_ENTRY_WAITING: true;
  SERIALIZE_AFTER_WRITEBACK: true;
  READ_WAITS_FOR_WRITEBACK: true;

type
  Bank: scalarset(2);
  Line: scalarset(2);
  Value: 0..2;

  RowState: enum { INVALID, READ_WRITE, DIRTY };
  Row: record
    state: RowState;
    tag: Line;
    word: Value;
  end;

  Access: enum { LOAD, STORE };
  Release: enum { WAITING, INSTALLED, FAILED };
  MissEntry: record
    access: Access;
    line: Line;
    release: Release;
  end;
  MissSlot: 0..MISS_ENTRIES - 1;
  MissCount: 0..MISS_ENTRIES;

  EntryId: 0..QUEUE_ENTRIES - 1;
  FillOp: enum { FILL_INSTALL, FILL_ERROR, FILL_FLUSH_LINE, FILL_FLUSH_INDEX };
  Command: record
    op: FillOp;
    id: EntryId;
    line: Line;
    word: Value;
  end;
  CommandSlot: 0..QUEUE_ENTRIES - 1;
  CommandCount: 0..QUEUE_ENTRIES;

  -- Misses and dones that a bank has sent and the queue has not taken yet,
  -- oldest first
  MessageKind: enum { MISS, DONE };
  Message: record
    kind: MessageKind;
    line: Line;
    id: EntryId;
    dirty: boolean;
    tag: Line;
    word: Value;
  end;
  MessageSlot: 0..OUTBOX_DEPTH - 1;
  MessageCount: 0..OUTBOX_DEPTH;

  BankState: record
    row: Row;
    misses: array [MissSlot] of MissEntry;
    miss_count: MissCount;
    commands: array [CommandSlot] of Command;
    command_count: CommandCount;
    credits: 0..MISS_INPUT_DEPTH;
    outbox: array [MessageSlot] of Message;
    outbox_count: MessageCount;
  end;

  EntryKind: enum { FILL, FLUSH_LINE, FLUSH_INDEX };
  Phase: enum { QUEUED, READING, ANSWERING, WRITING };
  QueueEntry: record
    kind: EntryKind;
    id: EntryId;
    line: Line;
    phase: Phase;
    answered: array [Bank] of boolean;
    dirty: array [Bank] of boolean;
    words: array [Bank] of Value;
    old_tag: Line;
    overtaken: boolean;
  end;
  EntrySlot: 0..QUEUE_ENTRIES - 1;
  EntryCount: 0..QUEUE_ENTRIES;

  ReadData: record
    line: Line;
    failed: boolean;
    words: array [Bank] of Value;
  end;
  WriteBurst: record
    line: Line;
    strobe: array [Bank] of boolean;
    words: array [Bank] of Value;
  end;
  WriteResponse: record
    line: Line;
    failed: boolean;
  end;
  AxiSlot: 0..QUEUE_ENTRIES - 1;
  AxiCount: 0..QUEUE_ENTRIES;

var
  banks: array [Bank] of BankState;
  entries: array [EntrySlot] of QueueEntry;
  entry_count: EntryCount;

  reads: array [AxiSlot] of Line;
  read_count: AxiCount;
  read_data: array [AxiSlot] of ReadData;
  read_data_count: AxiCount;
  writes: array [AxiSlot] of WriteBurst;
  write_count: AxiCount;
  write_responses: array [AxiSlot] of WriteResponse;
  write_response_count: AxiCount;

  memory: array [Line] of array [Bank] of Value;
  latest: array [Line] of array [Bank] of Value;
  requests_left: 0..REQUEST_BUDGET;
  flushes_left: 0..FLUSH_BUDGET;

-- Row lookups

function holds(b: Bank; l: Line): boolean;
begin
  return banks[b].row.state != INVALID & banks[b].row.tag = l;
end;

function has_entry(b: Bank; l: Line): boolean;
begin
  return exists i: MissSlot do
    i < banks[b].miss_count & banks[b].misses[i].line = l
  endexists;
end;

function has_waiting_entry(b: Bank; l: Line): boolean;
begin
  return exists i: MissSlot do
    i < banks[b].miss_count & banks[b].misses[i].line = l
    & banks[b].misses[i].release = WAITING
  endexists;
end;

function any_released(b: Bank): boolean;
begin
  return exists i: MissSlot do
    i < banks[b].miss_count & banks[b].misses[i].release != WAITING
  endexists;
end;

-- Value that a load of word b of line l must see next. Copies are searched
-- from the oldest place to the newest: memory, write bursts, answers held
-- by the queue, answers on their way, and a dirty row.
function authoritative(l: Line; b: Bank): Value;
var v: Value;
begin
  v := memory[l][b];
  for i: AxiSlot do
    if i < write_count then
      if writes[i].line = l & writes[i].strobe[b] then
        v := writes[i].words[b];
      endif;
    endif;
  endfor;
  for s: EntrySlot do
    if s < entry_count then
      if entries[s].phase = ANSWERING & entries[s].dirty[b] then
        if entries[s].old_tag = l then
          v := entries[s].words[b];
        endif;
      endif;
    endif;
  endfor;
  for i: MessageSlot do
    if i < banks[b].outbox_count then
      if banks[b].outbox[i].kind = DONE & banks[b].outbox[i].dirty then
        if banks[b].outbox[i].tag = l then
          v := banks[b].outbox[i].word;
        endif;
      endif;
    endif;
  endfor;
  if banks[b].row.state = DIRTY & banks[b].row.tag = l then
    v := banks[b].row.word;
  endif;
  return v;
end;

-- Bank side

-- A store always writes a value that differs from the word's newest one,
-- so a stale copy can never pass for a current one.
function fresh(l: Line; b: Bank): Value;
begin
  return (latest[l][b] = 2 ? 0 : latest[l][b] + 1);
end;

procedure perform(b: Bank; access: Access; l: Line);
begin
  alias row: banks[b].row do
    assert holds(b, l) "access performed on a row without its line";
    if access = LOAD then
      assert row.word = latest[l][b] "load returns a stale word";
    else
      row.word := fresh(l, b);
      row.state := DIRTY;
      latest[l][b] := row.word;
    endif;
  end;
end;

procedure add_miss_entry(b: Bank; access: Access; l: Line; release: Release);
begin
  alias bank: banks[b] do
    assert bank.miss_count < MISS_ENTRIES "miss buffer overflow";
    bank.misses[bank.miss_count].access := access;
    bank.misses[bank.miss_count].line := l;
    bank.misses[bank.miss_count].release := release;
    bank.miss_count := bank.miss_count + 1;
  end;
end;

procedure remove_miss_entry(b: Bank; slot: MissSlot);
begin
  alias bank: banks[b] do
    for i: MissSlot do
      if i >= slot & i + 1 < bank.miss_count then
        bank.misses[i] := bank.misses[i + 1];
      endif;
    endfor;
    bank.miss_count := bank.miss_count - 1;
    undefine bank.misses[bank.miss_count];
  end;
end;

procedure post(b: Bank; message: Message);
begin
  alias bank: banks[b] do
    assert bank.outbox_count < OUTBOX_DEPTH "bank outbox overflow";
    bank.outbox[bank.outbox_count] := message;
    bank.outbox_count := bank.outbox_count + 1;
  end;
end;

procedure remove_message(b: Bank; slot: MessageSlot);
begin
  alias bank: banks[b] do
    for i: MessageSlot do
      if i >= slot & i + 1 < bank.outbox_count then
        bank.outbox[i] := bank.outbox[i + 1];
      endif;
    endfor;
    bank.outbox_count := bank.outbox_count - 1;
    undefine bank.outbox[bank.outbox_count];
  end;
end;

procedure send_miss(b: Bank; l: Line);
var message: Message;
begin
  undefine message;
  message.kind := MISS;
  message.line := l;
  assert banks[b].credits > 0 "miss sent without a credit";
  banks[b].credits := banks[b].credits - 1;
  post(b, message);
end;

procedure release_entries(b: Bank; l: Line; release: Release);
begin
  alias bank: banks[b] do
    for i: MissSlot do
      if i < bank.miss_count then
        if bank.misses[i].line = l then
          assert bank.misses[i].release = WAITING "fill for a line already released";
          bank.misses[i].release := release;
        endif;
      endif;
    endfor;
  end;
end;

ruleset b: Bank; l: Line; access: Access do
  rule "bank takes request"
    requests_left > 0
    & banks[b].miss_count < MISS_ENTRIES
    & banks[b].credits > 0
  ==>
  begin
    requests_left := requests_left - 1;

    -- A request behind entries that a fill has already released waits for
    -- a fill of its own, so it sends a miss unless an entry still waits.
    if (JOIN_BEHIND_RELEASED & has_entry(b, l)) | has_waiting_entry(b, l) then
      if MISS_UNLESS_ENTRY_WAITING & !has_waiting_entry(b, l) then
        send_miss(b, l);
      endif;
      add_miss_entry(b, access, l, WAITING);
    elsif holds(b, l) then
      assert !has_entry(b, l) "request overtakes an older request to its word";
      perform(b, access, l);
    else
      add_miss_entry(b, access, l, WAITING);
      send_miss(b, l);
    endif;
  end;
end;

ruleset b: Bank do
  rule "bank replays oldest released entry"
    any_released(b)
  ==>
  var slot: MissSlot;
      entry: MissEntry;
      found: boolean;
  begin
    found := false;
    for i: MissSlot do
      if !found & i < banks[b].miss_count then
        if banks[b].misses[i].release != WAITING then
          slot := i;
          found := true;
        endif;
      endif;
    endfor;
    entry := banks[b].misses[slot];

    for i: MissSlot do
      if i < slot then
        assert banks[b].misses[i].line != entry.line "replay overtakes an older request to its word";
      endif;
    endfor;

    if entry.release = INSTALLED then
      perform(b, entry.access, entry.line);
    endif;
    remove_miss_entry(b, slot);
  end;
end;

ruleset b: Bank do
  rule "bank takes fill command"
    banks[b].command_count > 0 & !any_released(b)
  ==>
  var command: Command;
      done: Message;
  begin
    alias bank: banks[b] do
    alias row: banks[b].row do
      command := bank.commands[0];
      for i: CommandSlot do
        if i + 1 < bank.command_count then
          bank.commands[i] := bank.commands[i + 1];
        endif;
      endfor;
      bank.command_count := bank.command_count - 1;
      undefine bank.commands[bank.command_count];

      undefine done;
      done.kind := DONE;
      done.id := command.id;
      done.dirty := false;

      switch command.op
      case FILL_INSTALL:
        if !(KEEP_OWN_LINE & holds(b, command.line)) then
          if row.state = DIRTY & row.tag != command.line then
            done.dirty := true;
            done.tag := row.tag;
            done.word := row.word;
          endif;
          row.state := READ_WRITE;
          row.tag := command.line;
          row.word := command.word;
        endif;
        release_entries(b, command.line, INSTALLED);

      case FILL_ERROR:
        release_entries(b, command.line, FAILED);

      case FILL_FLUSH_LINE, FILL_FLUSH_INDEX:
        if row.state != INVALID
           & (command.op = FILL_FLUSH_INDEX | row.tag = command.line) then
          if row.state = DIRTY then
            done.dirty := true;
            done.tag := row.tag;
            done.word := row.word;
          endif;
          row.state := INVALID;
          undefine row.tag;
          undefine row.word;
        endif;
      endswitch;

      post(b, done);
    end;
    end;
  end;
end;

-- Line-fill queue

function entry_id_free(id: EntryId): boolean;
begin
  return forall s: EntrySlot do s >= entry_count | entries[s].id != id endforall;
end;

procedure open_entry(kind: EntryKind);
var id: EntryId;
    found: boolean;
begin
  assert entry_count < QUEUE_ENTRIES "queue overflow";
  found := false;
  for i: EntryId do
    if !found & entry_id_free(i) then
      id := i;
      found := true;
    endif;
  endfor;

  alias entry: entries[entry_count] do
    undefine entry;
    entry.kind := kind;
    entry.id := id;
    entry.phase := QUEUED;
    entry.overtaken := false;
    for b: Bank do
      entry.answered[b] := false;
      entry.dirty[b] := false;
    endfor;
  end;
  entry_count := entry_count + 1;
end;

procedure broadcast(s: EntrySlot; op: FillOp; words: array [Bank] of Value);
var command: Command;
begin
  undefine command;
  command.op := op;
  command.id := entries[s].id;
  if op != FILL_FLUSH_INDEX then
    command.line := entries[s].line;
  endif;
  for b: Bank do
    alias bank: banks[b] do
      assert bank.command_count < QUEUE_ENTRIES "fill command buffer overflow";
      if op = FILL_INSTALL then
        command.word := words[b];
      endif;
      bank.commands[bank.command_count] := command;
      bank.command_count := bank.command_count + 1;
    end;
  endfor;
  entries[s].phase := ANSWERING;
end;

procedure retire(s: EntrySlot);
begin
  -- Write-back-and-invalidate ends here, so the line must be gone from
  -- every bank and its newest data must be in memory, unless a younger
  -- entry of the index has started meanwhile.
  if !entries[s].overtaken then
    if entries[s].kind = FLUSH_LINE then
      for b: Bank do
        assert !holds(b, entries[s].line) "line flush ends with the line still cached";
        assert memory[entries[s].line][b] = latest[entries[s].line][b] "line flush ends before memory is current";
      endfor;
    elsif entries[s].kind = FLUSH_INDEX then
      for b: Bank do
        assert banks[b].row.state = INVALID "cache flush ends with a valid row";
        for l: Line do
          assert memory[l][b] = latest[l][b] "cache flush ends before memory is current";
        endfor;
      endfor;
    endif;
  endif;

  for t: EntrySlot do
    if t >= s & t + 1 < entry_count then
      entries[t] := entries[t + 1];
    endif;
  endfor;
  entry_count := entry_count - 1;
  undefine entries[entry_count];
end;

function write_outstanding(l: Line): boolean;
begin
  return exists s: EntrySlot do
    s < entry_count & entries[s].phase = WRITING & entries[s].old_tag = l
  endexists;
end;

function may_start(s: EntrySlot): boolean;
begin
  if SERIALIZE_AFTER_WRITEBACK then
    return s = 0;
  else
    return forall t: EntrySlot do t >= s | entries[t].phase = WRITING endforall;
  endif;
end;

ruleset s: EntrySlot do
  rule "queue starts entry"
    s < entry_count
    & entries[s].phase = QUEUED
    & may_start(s)
    & (entries[s].kind = FILL & READ_WAITS_FOR_WRITEBACK -> !write_outstanding(entries[s].line))
  ==>
  var no_words: array [Bank] of Value;
  begin
    undefine no_words;
    for t: EntrySlot do
      if t < s then
        entries[t].overtaken := true;
      endif;
    endfor;
    switch entries[s].kind
    case FILL:
      assert read_count < QUEUE_ENTRIES "read channel overflow";
      reads[read_count] := entries[s].line;
      read_count := read_count + 1;
      entries[s].phase := READING;
    case FLUSH_LINE:
      broadcast(s, FILL_FLUSH_LINE, no_words);
    case FLUSH_INDEX:
      broadcast(s, FILL_FLUSH_INDEX, no_words);
    endswitch;
  end;
end;

-- The first miss in a bank's outbox, or OUTBOX_DEPTH when none may be
-- taken yet.
function next_miss(b: Bank): MessageCount;
var slot: MessageCount;
    blocked: boolean;
begin
  slot := OUTBOX_DEPTH;
  blocked := false;
  for i: MessageSlot do
    if slot = OUTBOX_DEPTH & !blocked & i < banks[b].outbox_count then
      if banks[b].outbox[i].kind = MISS then
        slot := i;
      elsif MISS_AFTER_EARLIER_DONE then
        blocked := true;
      endif;
    endif;
  endfor;
  return slot;
end;

function merges(b: Bank; l: Line): boolean;
begin
  return exists s: EntrySlot do
    s < entry_count & entries[s].kind = FILL & entries[s].line = l
    & (!MERGE_ONLY_UNANSWERED | !entries[s].answered[b])
  endexists;
end;

ruleset b: Bank do
  rule "queue takes miss"
    next_miss(b) < OUTBOX_DEPTH
    & (merges(b, banks[b].outbox[next_miss(b)].line) | entry_count < QUEUE_ENTRIES)
  ==>
  var slot: MessageSlot;
      l: Line;
  begin
    slot := next_miss(b);
    l := banks[b].outbox[slot].line;
    remove_message(b, slot);
    banks[b].credits := banks[b].credits + 1;
    if !merges(b, l) then
      open_entry(FILL);
      entries[entry_count - 1].line := l;
    endif;
  end;
end;

ruleset b: Bank do
  rule "queue takes done"
    exists i: MessageSlot do
      i < banks[b].outbox_count & banks[b].outbox[i].kind = DONE
    endexists
  ==>
  var slot: MessageSlot;
      found: boolean;
      message: Message;
      s: EntrySlot;
      all_answered: boolean;
      any_dirty: boolean;
  begin
    found := false;
    for i: MessageSlot do
      if !found & i < banks[b].outbox_count then
        if banks[b].outbox[i].kind = DONE then
          slot := i;
          found := true;
        endif;
      endif;
    endfor;
    message := banks[b].outbox[slot];
    remove_message(b, slot);

    found := false;
    for t: EntrySlot do
      if t < entry_count then
        if entries[t].id = message.id then
          s := t;
          found := true;
        endif;
      endif;
    endfor;
    assert found "done for no open entry";

    alias entry: entries[s] do
      assert entry.phase = ANSWERING "done before its command was sent";
      assert !entry.answered[b] "second done from one bank";
      entry.answered[b] := true;

      if message.dirty then
        if entry.kind = FILL then
          assert message.tag != entry.line "fill evicts its own line";
        elsif entry.kind = FLUSH_LINE then
          assert message.tag = entry.line "line flush returns another line";
        endif;
        if exists c: Bank do entry.dirty[c] endexists then
          assert entry.old_tag = message.tag "dirty words of two lines in one entry";
        endif;
        entry.dirty[b] := true;
        entry.words[b] := message.word;
        entry.old_tag := message.tag;
      endif;

      all_answered := forall c: Bank do entry.answered[c] endforall;
      any_dirty := exists c: Bank do entry.dirty[c] endexists;
      if all_answered then
        if any_dirty then
          assert write_count + write_response_count < QUEUE_ENTRIES "write channel overflow";
          writes[write_count].line := entry.old_tag;
          for c: Bank do
            writes[write_count].strobe[c] := entry.dirty[c];
            if entry.dirty[c] then
              writes[write_count].words[c] := entry.words[c];
            else
              undefine writes[write_count].words[c];
            endif;
          endfor;
          write_count := write_count + 1;
          entry.phase := WRITING;
        endif;
      endif;
    end;

    if all_answered & !any_dirty then
      retire(s);
    endif;
  end;
end;

ruleset l: Line do
  rule "router asks for line flush"
    flushes_left > 0 & entry_count < QUEUE_ENTRIES
  ==>
  begin
    flushes_left := flushes_left - 1;
    open_entry(FLUSH_LINE);
    entries[entry_count - 1].line := l;
  end;
end;

rule "router asks for cache flush"
  flushes_left > 0 & entry_count < QUEUE_ENTRIES
==>
begin
  flushes_left := flushes_left - 1;
  open_entry(FLUSH_INDEX);
end;

-- AXI4 read channel

ruleset failed: boolean do
  rule "memory answers read"
    read_count > 0
  ==>
  var l: Line;
  begin
    l := reads[0];
    for i: AxiSlot do
      if i + 1 < read_count then
        reads[i] := reads[i + 1];
      endif;
    endfor;
    read_count := read_count - 1;
    undefine reads[read_count];

    alias response: read_data[read_data_count] do
      response.line := l;
      response.failed := failed;
      for b: Bank do
        if failed then
          undefine response.words[b];
        else
          response.words[b] := memory[l][b];
        endif;
      endfor;
    end;
    read_data_count := read_data_count + 1;
  end;
end;

rule "queue takes read data"
  read_data_count > 0
==>
var response: ReadData;
    s: EntrySlot;
    found: boolean;
begin
  response := read_data[0];
  for i: AxiSlot do
    if i + 1 < read_data_count then
      read_data[i] := read_data[i + 1];
    endif;
  endfor;
  read_data_count := read_data_count - 1;
  undefine read_data[read_data_count];

  -- without IDs the oldest outstanding read is the one answered
  found := false;
  for t: EntrySlot do
    if !found & t < entry_count then
      if entries[t].phase = READING then
        s := t;
        found := true;
      endif;
    endif;
  endfor;
  assert found "read data with no read outstanding";
  assert entries[s].line = response.line "read data for another line";

  if response.failed then
    broadcast(s, FILL_ERROR, response.words);
  else
    broadcast(s, FILL_INSTALL, response.words);
  endif;
end;

-- AXI4 write channel

ruleset failed: boolean do
  rule "memory takes write burst"
    write_count > 0
  ==>
  var burst: WriteBurst;
  begin
    burst := writes[0];
    for i: AxiSlot do
      if i + 1 < write_count then
        writes[i] := writes[i + 1];
      endif;
    endfor;
    write_count := write_count - 1;
    undefine writes[write_count];

    -- A failed burst is taken as lost, so the newest value of each strobed
    -- word falls back to whatever copy is left.
    for b: Bank do
      if burst.strobe[b] then
        if failed then
          latest[burst.line][b] := authoritative(burst.line, b);
        else
          memory[burst.line][b] := burst.words[b];
        endif;
      endif;
    endfor;

    write_responses[write_response_count].line := burst.line;
    write_responses[write_response_count].failed := failed;
    write_response_count := write_response_count + 1;
  end;
end;

rule "queue takes write response"
  write_response_count > 0
==>
var response: WriteResponse;
    s: EntrySlot;
    found: boolean;
begin
  response := write_responses[0];
  for i: AxiSlot do
    if i + 1 < write_response_count then
      write_responses[i] := write_responses[i + 1];
    endif;
  endfor;
  write_response_count := write_response_count - 1;
  undefine write_responses[write_response_count];

  found := false;
  for t: EntrySlot do
    if !found & t < entry_count then
      if entries[t].phase = WRITING then
        s := t;
        found := true;
      endif;
    endif;
  endfor;
  assert found "write response with no write outstanding";
  assert entries[s].old_tag = response.line "write response for another line";
  retire(s);
end;

-- End of run

function misses_posted(b: Bank): MessageCount;
var count: MessageCount;
begin
  count := 0;
  for i: MessageSlot do
    if i < banks[b].outbox_count then
      if banks[b].outbox[i].kind = MISS then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function done_posted(b: Bank; id: EntryId): boolean;
begin
  return exists i: MessageSlot do
    i < banks[b].outbox_count & banks[b].outbox[i].kind = DONE & banks[b].outbox[i].id = id
  endexists;
end;

-- The bank's miss is on its way, or an open fill entry still has to be
-- answered by this bank
function fill_coming(b: Bank; l: Line): boolean;
begin
  return (exists i: MessageSlot do
            i < banks[b].outbox_count & banks[b].outbox[i].kind = MISS & banks[b].outbox[i].line = l
          endexists)
    | (exists s: EntrySlot do
         s < entry_count & entries[s].kind = FILL & entries[s].line = l
         & !entries[s].answered[b] & !done_posted(b, entries[s].id)
       endexists);
end;

function quiescent(): boolean;
begin
  return entry_count = 0
    & read_count = 0 & read_data_count = 0
    & write_count = 0 & write_response_count = 0
    & forall b: Bank do
        banks[b].miss_count = 0 & banks[b].command_count = 0 & banks[b].outbox_count = 0
      endforall;
end;

-- Every other rule uses up work, so the state graph has no cycles and a
-- state with no rule enabled is a request or entry that never completes.
rule "idle"
  quiescent() & requests_left = 0 & flushes_left = 0
==>
begin
end;

startstate "reset"
begin
  undefine banks;
  undefine entries;
  undefine reads;
  undefine read_data;
  undefine writes;
  undefine write_responses;

  for b: Bank do
    banks[b].row.state := INVALID;
    banks[b].miss_count := 0;
    banks[b].command_count := 0;
    banks[b].credits := MISS_INPUT_DEPTH;
    banks[b].outbox_count := 0;
  endfor;
  entry_count := 0;
  read_count := 0;
  read_data_count := 0;
  write_count := 0;
  write_response_count := 0;

  for l: Line do
    for b: Bank do
      memory[l][b] := 0;
      latest[l][b] := 0;
    endfor;
  endfor;
  requests_left := REQUEST_BUDGET;
  flushes_left := FLUSH_BUDGET;
end;

-- Properties

invariant "cached word is current"
  forall b: Bank do forall l: Line do
    holds(b, l) -> banks[b].row.word = latest[l][b]
  endforall endforall;

invariant "no dirty data lost"
  forall b: Bank do forall l: Line do
    authoritative(l, b) = latest[l][b]
  endforall endforall;

invariant "waiting entry has a fill coming"
  forall b: Bank do forall i: MissSlot do
    (i < banks[b].miss_count & banks[b].misses[i].release = WAITING)
      -> fill_coming(b, banks[b].misses[i].line)
  endforall endforall;

invariant "miss credits balance"
  forall b: Bank do
    banks[b].credits + misses_posted(b) = MISS_INPUT_DEPTH
  endforall;
