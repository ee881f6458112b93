const
  FAULT: 0;                       -- 0 none, else the fault number in the Makefile
  NUM_KEYS: 3;                    -- 3, or 5 for two relocations at once
  LOOKUP_KEYS: 3;                 -- keys that lookups and the static add may carry
  REQUESTS: 3;                    -- source lookups of both pipes together
  ADDS: 1;                        -- static adds in a run
  DRAIN_LIMIT: 24;                -- free cycles for the engine to empty
  QUEUE_DEPTH: 2;
  HISTORY_DEPTH: 3;
  SOURCES: 3;                     -- queue slots and the refresh
  DESTINATION: LOOKUP_KEYS + 1;   -- input code of a lookup that never learns

type
  bank_t: 0..1;
  row_t: 0..1;
  key_t: 1..NUM_KEYS;
  pipe_t: 0..1;
  input_t: 0..DESTINATION;
  lookup_key_t: 0..LOOKUP_KEYS;
  stage_t: 2..5;
  read_stage_t: 2..4;             -- engine read from the cycle after its grant to its return
  slot_t: 0..QUEUE_DEPTH - 1;
  history_t: 0..HISTORY_DEPTH - 1;
  source_t: 0..SOURCES - 1;       -- slot 0, slot 1, refresh

  entry_t: record
    valid: boolean;
    key: key_t;
    static: boolean;
    aged: boolean;                -- age not zero
  end;

  lookup_t: record
    busy: boolean;
    key: key_t;
    match: boolean;               -- S1 compare
    hit: boolean;
    hit_bank: bank_t;
    refreshable: boolean;
    free: array [bank_t] of boolean;
  end;

  learn_phase_t: enum {
    LEARN_EMPTY,
    LEARN_WAIT,
    LEARN_READ1_NEED, LEARN_READ1_WAIT,
    LEARN_HASH,
    LEARN_READ2_NEED, LEARN_READ2_WAIT,
    LEARN_MOVE_READY,
    LEARN_HELD                              -- in the write register
  };

  learn_t: record
    phase: learn_phase_t;
    key: key_t;
    free: array [bank_t] of boolean;
    victim_bank: bank_t;
    resident: entry_t;
    dirty: boolean;                         -- a read row written after the read
    cancelled: boolean;                     -- the key written while the read is out
  end;

  slot_flags_t: array [slot_t] of boolean;
  entries_t: array [bank_t] of entry_t;

  add_phase_t: enum {
    ADD_IDLE,
    ADD_READ_NEED, ADD_READ_WAIT,
    ADD_HASH,
    ADD_VICTIM_NEED, ADD_VICTIM_WAIT,
    ADD_READY
  };

  add_t: record
    phase: add_phase_t;
    key: key_t;
    bank: bank_t;                 -- with moves, the victim bank
    moves: boolean;
    resident: entry_t;
  end;

  read_t: record
    valid: boolean;
    add: boolean;                 -- owner is the static add
    slot: slot_t;                 -- else this queue slot
    key: key_t;                   -- rows read are this key's candidates
    data: entries_t;              -- from S2 on
  end;

  refresh_t: record
    valid: boolean;
    held: boolean;
    bank: bank_t;
    key: key_t;
  end;

  write_kind_t: enum { WRITE_NONE, WRITE_LEARN, WRITE_RELOCATE, WRITE_REFRESH, WRITE_ADD, WRITE_ADD_MOVE };

  write_t: record
    kind: write_kind_t;
    source: source_t;
    key: key_t;
    bank: bank_t;                 -- relocation and moving add: the victim bank
    resident: entry_t;            -- relocation and moving add only
  end;

  mark_t: record
    valid: boolean;
    row: row_t;
    key: key_t;
  end;

var
  table: array [bank_t] of array [row_t] of entry_t;
  pipe: array [pipe_t] of array [stage_t] of lookup_t;
  queue: array [slot_t] of learn_t;
  refresh: refresh_t;
  command: add_t;
  chosen: write_t;                -- the write register
  granted: write_t;               -- taken from it in S1, written in this cycle's S2
  history: array [history_t] of array [bank_t] of mark_t;
  reads: array [read_stage_t] of read_t;   -- owner and data of each engine read in flight
  requests: 0..REQUESTS;
  drain: 0..DRAIN_LIMIT;          -- idle cycles with the engine still busy
  commands: 0..ADDS;
  running: boolean;
  expected: array [key_t] of boolean;   -- learn enqueued and not dropped

-- CANDIDATE ROWS
-- Keys 1 and 2 share row 0 of bank 0, keys 2 and 3 share row 1 of bank 1. With five keys,
-- key 4 takes the remaining pair and key 5 repeats the pair of key 1, so that keys 1 and 2
-- can both find their candidates full while row 1 of bank 0 is free.

function candidate(b: bank_t; k: key_t): row_t;
begin
  if k = 2 then
    return b;
  elsif k = 3 then
    return 1;
  elsif k = 4 then
    return 1 - b;
  else
    return 0;
  endif;
end;

function holds(b: bank_t; k: key_t): boolean;
begin
  return table[b][candidate(b, k)].valid & table[b][candidate(b, k)].key = k;
end;

function present(k: key_t): boolean;
begin
  return holds(0, k) | holds(1, k);
end;

function queued(k: key_t): boolean;
begin
  return exists s: slot_t do queue[s].phase != LEARN_EMPTY & queue[s].key = k end;
end;

function leaves_valid(w: write_t; k: key_t): boolean;
begin
  if w.kind = WRITE_NONE then return false; endif;
  if w.key = k then return true; endif;
  return (w.kind = WRITE_RELOCATE | w.kind = WRITE_ADD_MOVE) & w.resident.key = k;
end;

function written_row(b: bank_t; r: row_t): boolean;
begin
  return exists h: history_t do history[h][b].valid & history[h][b].row = r end;
end;

function written_key(k: key_t): boolean;
begin
  return exists h: history_t do exists b: bank_t do
    history[h][b].valid & history[h][b].key = k
  end end;
end;

-- row that a write leaves in bank b, if it writes that bank
function writes_row(w: write_t; b: bank_t; r: row_t): boolean;
begin
  switch w.kind
  case WRITE_NONE:
    return false;
  case WRITE_RELOCATE, WRITE_ADD_MOVE:
    if b = w.bank then
      return candidate(b, w.key) = r;
    else
      return candidate(b, w.resident.key) = r;
    endif;
  else
    return b = w.bank & candidate(b, w.key) = r;
  endswitch;
end;

function engine_idle(): boolean;
begin
  return (forall s: slot_t do queue[s].phase = LEARN_EMPTY end)
       & !refresh.valid
       & command.phase = ADD_IDLE
       & chosen.kind = WRITE_NONE
       & granted.kind = WRITE_NONE
       & (forall t: read_stage_t do !reads[t].valid end);
end;

-- the queue slot's own read is in S2, where it still sees this cycle's write
function own_read_in_s2(s: slot_t): boolean;
begin
  return reads[2].valid & !reads[2].add & reads[2].slot = s;
end;

function pipes_idle(): boolean;
begin
  return forall p: pipe_t do forall s: stage_t do !pipe[p][s].busy end end;
end;

-- QUEUE UPDATES

procedure clear_slot(s: slot_t);
begin
  undefine queue[s];
  queue[s].phase := LEARN_EMPTY;
end;

procedure drop_learn(s: slot_t);
begin
  expected[queue[s].key] := false;
  clear_slot(s);
end;

procedure clear_refresh();
begin
  undefine refresh;
  refresh.valid := false;
  refresh.held := false;
end;

procedure clear_command();
begin
  undefine command;
  command.phase := ADD_IDLE;
end;

-- SNOOP ONE WRITTEN ROW
-- Every write in this model leaves its row valid. A write in the register is the only one
-- until it is taken or withdrawn, so no write reaches a held source. A slot whose read is out
-- only marks the write, and leaves when the read returns.

procedure snoop(b: bank_t; r: row_t; k: key_t);
var
  n: key_t;
  victim_row: row_t;
  target_row: row_t;
begin
  for s: slot_t do
    if queue[s].phase != LEARN_EMPTY then
      n := queue[s].key;
      if queue[s].phase = LEARN_HELD then
        assert n != k & !writes_row(chosen, b, r) "a write reaches a held learn";
      elsif n = k & FAULT != 4 then
        if queue[s].phase = LEARN_READ1_WAIT | queue[s].phase = LEARN_READ2_WAIT then
          queue[s].cancelled := true;
        else
          clear_slot(s);
        endif;
      else
        switch queue[s].phase
        case LEARN_WAIT:
          if candidate(b, n) = r then
            queue[s].free[b] := false;
            if !queue[s].free[0] & !queue[s].free[1] then
              undefine queue[s].free;
              queue[s].phase := LEARN_READ1_NEED;
            endif;
          endif;
        case LEARN_READ1_NEED:
        case LEARN_READ1_WAIT:
          if candidate(b, n) = r & !own_read_in_s2(s) then
            queue[s].dirty := true;
          endif;
        case LEARN_HASH, LEARN_READ2_NEED:
          if b = queue[s].victim_bank & r = candidate(b, n) then
            drop_learn(s);
          endif;
        case LEARN_READ2_WAIT:
          -- The resident was taken from the first read, so its row is watched in S2 too.
          victim_row := candidate(queue[s].victim_bank, n);
          target_row := candidate(1 - queue[s].victim_bank, queue[s].resident.key);
          if (b = queue[s].victim_bank & r = victim_row)
             | (b != queue[s].victim_bank & r = target_row & !own_read_in_s2(s)) then
            queue[s].dirty := true;
          endif;
        case LEARN_MOVE_READY:
          victim_row := candidate(queue[s].victim_bank, n);
          target_row := candidate(1 - queue[s].victim_bank, queue[s].resident.key);
          if (b = queue[s].victim_bank & r = victim_row) | (b != queue[s].victim_bank & r = target_row) then
            drop_learn(s);
          endif;
        else
          error "snoop finds a learn in an unknown phase";
        endswitch;
      endif;
    endif;
  end;

  if refresh.valid & refresh.bank = b & candidate(b, refresh.key) = r then
    assert !refresh.held "a write reaches a held refresh";
    clear_refresh();
  endif;

  assert command.phase = ADD_IDLE | command.phase = ADD_READ_NEED "a write reaches the static add";

  if !(FAULT = 3 & granted.kind = WRITE_RELOCATE) then
    history[0][b].valid := true;
    history[0][b].row := r;
    history[0][b].key := k;
  endif;
end;

procedure store(b: bank_t; r: row_t; k: key_t; static: boolean; aged: boolean);
begin
  table[b][r].valid := true;
  table[b][r].key := k;
  table[b][r].static := static;
  table[b][r].aged := aged;
end;

-- S2 WRITE

procedure apply_write();
var
  b: bank_t;
  r: row_t;
  k: key_t;
  other: bank_t;
  target_row: row_t;
begin
  if granted.kind = WRITE_NONE then return; endif;
  b := granted.bank;
  k := granted.key;
  r := candidate(b, k);

  switch granted.kind
  case WRITE_LEARN:
    assert !table[b][r].valid "learn overwrites a live entry";
    store(b, r, k, false, false);
    snoop(b, r, k);
  case WRITE_RELOCATE:
    other := 1 - b;
    target_row := candidate(other, granted.resident.key);
    assert !table[b][r].valid | table[b][r].key = granted.resident.key "relocation overwrites a live entry";
    assert table[b][r].valid & !table[b][r].static & table[b][r].aged = granted.resident.aged
           "relocation moves a stale copy";
    assert !table[other][target_row].valid "relocation overwrites a live entry";
    store(other, target_row, granted.resident.key, false, granted.resident.aged);
    store(b, r, k, false, false);
    snoop(other, target_row, granted.resident.key);
    snoop(b, r, k);
  case WRITE_REFRESH:
    assert table[b][r].valid & table[b][r].key = k & !table[b][r].static "refresh writes a stale copy";
    store(b, r, k, false, false);
    snoop(b, r, k);
  case WRITE_ADD:
    assert !table[b][r].valid | table[b][r].key = k "static add overwrites a live entry";
    store(b, r, k, true, false);
    snoop(b, r, k);
  case WRITE_ADD_MOVE:
    other := 1 - b;
    target_row := candidate(other, granted.resident.key);
    assert !table[b][r].valid | table[b][r].key = granted.resident.key "static add overwrites a live entry";
    assert table[b][r].valid & !table[b][r].static & table[b][r].aged = granted.resident.aged
           "static add moves a stale copy";
    assert !table[other][target_row].valid "static add overwrites a live entry";
    store(other, target_row, granted.resident.key, false, granted.resident.aged);
    store(b, r, k, true, false);
    snoop(other, target_row, granted.resident.key);
    snoop(b, r, k);
  else
    error "unknown write";
  endswitch;
end;

-- VICTIM HASH
-- The cycle after the candidate return is used, the resident's rows are read after it.

procedure hash_victims();
begin
  for s: slot_t do
    if queue[s].phase = LEARN_HASH then
      queue[s].phase := LEARN_READ2_NEED;
    endif;
  end;
  if command.phase = ADD_HASH then
    command.phase := ADD_VICTIM_NEED;
  endif;
end;

-- ENGINE READ RETURN
-- Data captured in S2 returns in S4, three cycles after the grant, to the owner of S4. A slot
-- takes it in either wait phase, whichever read it was granted, as the engine's contexts do.

procedure candidate_return(s: slot_t; data: entries_t; choice: bank_t);
var
  victim: bank_t;
begin
  if !data[0].valid | !data[1].valid then
    queue[s].phase := LEARN_WAIT;
    queue[s].free[0] := !data[0].valid;
    queue[s].free[1] := data[0].valid;
    undefine queue[s].dirty;
    undefine queue[s].cancelled;
  elsif data[0].static & data[1].static then
    drop_learn(s);
  else
    if data[0].static then
      victim := 1;
    elsif data[1].static then
      victim := 0;
    else
      victim := choice;
    endif;
    queue[s].victim_bank := victim;
    queue[s].resident := data[victim];
    undefine queue[s].dirty;
    undefine queue[s].cancelled;
    queue[s].phase := LEARN_HASH;
  endif;
end;

procedure add_return(data: entries_t; choice: bank_t);
var
  n: key_t;
  victim: bank_t;
begin
  n := command.key;
  command.moves := false;
  if data[0].valid & data[0].key = n then
    command.bank := 0;
    command.phase := ADD_READY;
  elsif data[1].valid & data[1].key = n then
    command.bank := 1;
    command.phase := ADD_READY;
  elsif !data[0].valid then
    command.bank := 0;
    command.phase := ADD_READY;
  elsif !data[1].valid then
    command.bank := 1;
    command.phase := ADD_READY;
  elsif data[0].static & data[1].static then
    clear_command();
  else
    if data[0].static then
      victim := 1;
    elsif data[1].static then
      victim := 0;
    else
      victim := choice;
    endif;
    command.bank := victim;
    command.moves := true;
    command.resident := data[victim];
    command.phase := ADD_HASH;
  endif;
end;

procedure take_return(choice: bank_t);
var
  s: slot_t;
  data: entries_t;
begin
  if !reads[4].valid then return; endif;
  data := reads[4].data;

  if reads[4].add then
    switch command.phase
    case ADD_READ_WAIT:
      add_return(data, choice);
    case ADD_VICTIM_WAIT:
      if !data[1 - command.bank].valid then
        command.phase := ADD_READY;
      else
        clear_command();
      endif;
    else
      error "a read returns to an idle static add";
    endswitch;
    return;
  endif;

  s := reads[4].slot;
  switch queue[s].phase
  case LEARN_READ1_WAIT, LEARN_READ2_WAIT:
    if queue[s].cancelled then
      clear_slot(s);
    elsif queue[s].dirty then
      drop_learn(s);
    elsif queue[s].phase = LEARN_READ1_WAIT then
      candidate_return(s, data, choice);
    elsif !data[1 - queue[s].victim_bank].valid then
      undefine queue[s].dirty;
      undefine queue[s].cancelled;
      queue[s].phase := LEARN_MOVE_READY;
    else
      drop_learn(s);
    endif;
  else
  endswitch;
end;

procedure capture_read();
var
  k: key_t;
begin
  if !reads[2].valid then return; endif;
  k := reads[2].key;
  for b: bank_t do
    reads[2].data[b] := table[b][candidate(b, k)];
  end;
  undefine reads[2].key;
end;

-- Stage 3 takes the stage-2 owner while it is busy in this cycle, the fix of the engine's
-- read owners. FAULT 8 passes it on regardless, as the frozen engine does.
procedure advance_reads(grant: read_t; busy: slot_flags_t);
begin
  reads[4] := reads[3];
  if reads[2].valid & (reads[2].add | FAULT = 8 | busy[reads[2].slot]) then
    reads[3] := reads[2];
  else
    undefine reads[3];
    reads[3].valid := false;
  endif;
  reads[2] := grant;
end;

-- WRITE REGISTER
-- The write taken in this cycle reaches the snoop only in the next one, so a source that
-- shares a row with it is not loaded in this cycle.

function source_write(src: source_t): write_t;
var
  w: write_t;
begin
  undefine w;
  w.kind := WRITE_NONE;
  w.source := src;
  if src <= 1 then
    if queue[src].phase = LEARN_WAIT then
      w.kind := WRITE_LEARN;
      w.key := queue[src].key;
      if queue[src].free[0] then w.bank := 0; else w.bank := 1; endif;
    elsif queue[src].phase = LEARN_MOVE_READY then
      w.kind := WRITE_RELOCATE;
      w.key := queue[src].key;
      w.bank := queue[src].victim_bank;
      w.resident := queue[src].resident;
    endif;
  elsif refresh.valid & !refresh.held then
    w.kind := WRITE_REFRESH;
    w.key := refresh.key;
    w.bank := refresh.bank;
  endif;
  return w;
end;

-- A learn compares all its candidate rows, because its free vector may change with either.
function shares_row(w: write_t; taken: write_t): boolean;
begin
  if taken.kind = WRITE_NONE | FAULT = 7 then return false; endif;
  if w.kind = WRITE_LEARN then
    return exists b: bank_t do writes_row(taken, b, candidate(b, w.key)) end;
  endif;
  return exists b: bank_t do exists r: row_t do writes_row(w, b, r) & writes_row(taken, b, r) end end;
end;

procedure load_write(first: source_t; taken: write_t);
var
  w: write_t;
  src: source_t;
  done: boolean;
begin
  done := false;
  for i: source_t do
    src := (first + i) % SOURCES;
    if !done then
      w := source_write(src);
      if w.kind != WRITE_NONE & !shares_row(w, taken) then
        done := true;
        chosen := w;
        if src <= 1 then
          queue[src].phase := LEARN_HELD;
        else
          refresh.held := true;
        endif;
      endif;
    endif;
  end;
end;

procedure release_source(w: write_t);
begin
  if w.source <= 1 then
    clear_slot(w.source);
  else
    clear_refresh();
  endif;
end;

-- A static add that starts withdraws the waiting write, which is chosen again after the add.
procedure withdraw();
begin
  if chosen.kind = WRITE_NONE then return; endif;
  if chosen.source <= 1 then
    if chosen.kind = WRITE_LEARN then
      queue[chosen.source].phase := LEARN_WAIT;
    else
      queue[chosen.source].phase := LEARN_MOVE_READY;
    endif;
  else
    refresh.held := false;
  endif;
  undefine chosen;
  chosen.kind := WRITE_NONE;
end;

-- S1 ENGINE READ
-- The static add goes first, then the queue slots in order.

-- The choice is made from the phases at the start of the cycle, before the snoop. A slot that
-- the snoop ends in this cycle is still granted, and its read still returns.

function read_ready(op: 0..2): boolean;
begin
  if op = 0 then
    return command.phase = ADD_READ_NEED | command.phase = ADD_VICTIM_NEED;
  else
    return queue[op - 1].phase = LEARN_READ1_NEED | queue[op - 1].phase = LEARN_READ2_NEED;
  endif;
end;

function read_request(): read_t;
var
  op: 0..2;
  r: read_t;
begin
  undefine r;
  r.valid := false;
  if !exists o: 0..2 do read_ready(o) end then return r; endif;
  op := 0;
  while !read_ready(op) do op := op + 1; end;
  r.valid := true;
  r.add := op = 0;
  if op = 0 then
    if command.phase = ADD_READ_NEED then
      r.key := command.key;
    else
      r.key := command.resident.key;
    endif;
  else
    r.slot := op - 1;
    if queue[op - 1].phase = LEARN_READ1_NEED then
      r.key := queue[op - 1].key;
    else
      r.key := queue[op - 1].resident.key;
    endif;
  endif;
  return r;
end;

procedure issue_read(r: read_t);
var
  s: slot_t;
begin
  if r.add then
    if command.phase = ADD_READ_NEED then
      command.phase := ADD_READ_WAIT;
    else
      command.phase := ADD_VICTIM_WAIT;
    endif;
    return;
  endif;
  s := r.slot;
  if queue[s].phase = LEARN_READ1_NEED then
    queue[s].phase := LEARN_READ1_WAIT;
  elsif queue[s].phase = LEARN_READ2_NEED then
    queue[s].phase := LEARN_READ2_WAIT;
  else
    return;
  endif;
  queue[s].dirty := false;
  queue[s].cancelled := false;
end;

-- S2 LOOKUP READ
-- A pipe-0 read of the row that port 0 writes in the same cycle returns the written entry (S4 bypass).

procedure lookup_read(p: pipe_t);
var
  k: key_t;
  r: row_t;
begin
  if !pipe[p][2].busy then return; endif;
  k := pipe[p][2].key;
  pipe[p][2].hit := present(k);
  if pipe[p][2].hit then
    if holds(0, k) then pipe[p][2].hit_bank := 0; else pipe[p][2].hit_bank := 1; endif;
    r := candidate(pipe[p][2].hit_bank, k);
    pipe[p][2].refreshable := !table[pipe[p][2].hit_bank][r].static & table[pipe[p][2].hit_bank][r].aged;
  else
    for b: bank_t do
      pipe[p][2].free[b] := !table[b][candidate(b, k)].valid;
    end;
  endif;
end;

-- S5 LEARN AND REFRESH REQUESTS

procedure enqueue(p: pipe_t; open: slot_flags_t);
var
  k: key_t;
  b: bank_t;
  free: array [bank_t] of boolean;
  found: boolean;
begin
  if !pipe[p][5].busy then return; endif;
  k := pipe[p][5].key;

  if pipe[p][5].hit then
    b := pipe[p][5].hit_bank;
    if pipe[p][5].refreshable & !refresh.valid
       & (FAULT = 2 | !written_row(b, candidate(b, k))) then
      refresh.valid := true;
      refresh.held := false;
      refresh.bank := b;
      refresh.key := k;
    endif;
    return;
  endif;

  if pipe[p][5].match | queued(k) | written_key(k) then return; endif;
  if p = 1 & pipe[0][5].busy & pipe[0][5].key = k & !pipe[0][5].hit then return; endif;

  for c: bank_t do
    free[c] := pipe[p][5].free[c];
    if FAULT != 1 & written_row(c, candidate(c, k)) then
      free[c] := false;
    endif;
  end;

  found := false;
  for s: slot_t do
    if !found & open[s] & queue[s].phase = LEARN_EMPTY then
      found := true;
      queue[s].key := k;
      expected[k] := true;
      if free[0] | free[1] then
        queue[s].phase := LEARN_WAIT;
        queue[s].free := free;
      else
        queue[s].phase := LEARN_READ1_NEED;
      endif;
    endif;
  end;
end;

-- PRELOAD

startstate "empty table"
begin
  for b: bank_t do
    for r: row_t do
      undefine table[b][r];
      table[b][r].valid := false;
    end;
  end;
  for p: pipe_t do
    for s: stage_t do
      undefine pipe[p][s];
      pipe[p][s].busy := false;
    end;
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  clear_refresh();
  clear_command();
  undefine chosen;
  chosen.kind := WRITE_NONE;
  undefine granted;
  granted.kind := WRITE_NONE;
  for t: read_stage_t do
    undefine reads[t];
    reads[t].valid := false;
  end;
  for h: history_t do
    for b: bank_t do
      undefine history[h][b];
      history[h][b].valid := false;
    end;
  end;
  requests := 0;
  drain := 0;
  commands := 0;
  running := false;
  for k: key_t do
    expected[k] := false;
  end;
end;

-- Preloaded entries are dynamic and aged, so that every hit on one queues a refresh.
-- Static entries come only from the static add.

ruleset b: bank_t; k: key_t do
  rule "preload"
    !running & !table[b][candidate(b, k)].valid & !present(k)
  ==>
  begin
    store(b, candidate(b, k), k, false, true);
  end;
end;

rule "start"
  !running
==>
begin
  running := true;
end;

-- ONE CLOCK CYCLE
-- request0 and request1 are the requests in S1, add_key a static add arriving from the decoder.
-- Pipe 0 carries source lookups only, pipe 1 also lookups that never learn but take the write slot.
-- victim_choice covers every rotation order, and first every order of the sources into the write register.

ruleset request0: lookup_key_t; request1: input_t; add_key: lookup_key_t; victim_choice: bank_t; first: source_t do
  rule "cycle"
    running
    & (request0 = 0 | requests < REQUESTS)
    & (request1 = 0 | request1 = DESTINATION | requests < REQUESTS - (request0 = 0 ? 0 : 1))
    & (add_key = 0 | (commands < ADDS & command.phase = ADD_IDLE))
    & (victim_choice = 0 | (reads[4].valid & (reads[4].add | queue[reads[4].slot].phase = LEARN_READ1_WAIT)))
    & (first = 0 | ((chosen.kind = WRITE_NONE | request1 = 0) & command.phase = ADD_IDLE & add_key = 0))
  ==>
  var
    next: write_t;
    request: array [pipe_t] of input_t;
    k: key_t;
    port0_free: boolean;
    read: read_t;
    busy: slot_flags_t;
    open: slot_flags_t;
  begin
    request[0] := request0;
    request[1] := request1;

    -- state at the start of the cycle
    -- A slot that leaves in this cycle takes a new learn from the next one on, as the engine's
    -- contexts do, unless its write was taken.
    read := read_request();
    for s: slot_t do
      busy[s] := queue[s].phase != LEARN_EMPTY;
      open[s] := !busy[s];
    end;

    -- bounded drain
    if request0 = 0 & request1 = 0 & add_key = 0 & pipes_idle() & !engine_idle() then
      assert drain < DRAIN_LIMIT "the engine does not drain";
      drain := drain + 1;
    else
      drain := 0;
    endif;

    -- S2 write, history and snoop
    for h := HISTORY_DEPTH - 1 to 1 by -1 do
      history[h] := history[h - 1];
    end;
    for b: bank_t do
      undefine history[0][b];
      history[0][b].valid := false;
    end;
    if FAULT = 5 then
      for b: bank_t do
        undefine history[HISTORY_DEPTH - 1][b];
        history[HISTORY_DEPTH - 1][b].valid := false;
      end;
    endif;
    apply_write();

    -- engine reads and the victim hash
    hash_victims();
    take_return(victim_choice);
    capture_read();

    -- S1 take from the write register or the static add, and the next load
    -- The add writes alone: no load starts while it runs.
    port0_free := request1 = 0 & chosen.kind = WRITE_NONE & command.phase != ADD_READY;
    undefine next;
    next.kind := WRITE_NONE;
    if request1 = 0 & chosen.kind != WRITE_NONE then
      next := chosen;
      release_source(next);
      if next.source <= 1 then
        open[next.source] := true;
      endif;
      undefine chosen;
      chosen.kind := WRITE_NONE;
    elsif request1 = 0 & command.phase = ADD_READY then
      next.source := 0;
      next.key := command.key;
      next.bank := command.bank;
      if command.moves then
        next.kind := WRITE_ADD_MOVE;
        next.resident := command.resident;
      else
        next.kind := WRITE_ADD;
      endif;
      clear_command();
    endif;
    if add_key != 0 then
      withdraw();
    elsif chosen.kind = WRITE_NONE & command.phase = ADD_IDLE & next.kind != WRITE_ADD & next.kind != WRITE_ADD_MOVE then
      load_write(first, next);
    endif;

    -- S1 engine read, port 0 only while the write register was empty
    if read.valid & (request0 = 0 | port0_free) then
      issue_read(read);
    else
      undefine read;
      read.valid := false;
    endif;

    -- S2 lookup read
    for p: pipe_t do
      lookup_read(p);
    end;

    -- S5 requests, pipe 0 first
    enqueue(0, open);
    enqueue(1, open);

    -- static add command
    if add_key != 0 then
      command.phase := ADD_READ_NEED;
      command.key := add_key;
      commands := commands + 1;
    endif;

    -- advance, with the S1 compare
    for p: pipe_t do
      pipe[p][5] := pipe[p][4];
      pipe[p][4] := pipe[p][3];
      pipe[p][3] := pipe[p][2];
      undefine pipe[p][2];
      pipe[p][2].busy := false;
      if request[p] != 0 & request[p] != DESTINATION then
        k := request[p];
        pipe[p][2].busy := true;
        pipe[p][2].key := k;
        pipe[p][2].match := queued(k) | (FAULT != 6 & leaves_valid(next, k));
        requests := requests + 1;
      endif;
    end;
    granted := next;
    advance_reads(read, busy);
  end;
end;

-- PROPERTIES

invariant "no key is valid in two rows"
  forall k: key_t do !(holds(0, k) & holds(1, k)) end;

invariant "no key is queued twice"
  forall s: slot_t do forall t: slot_t do
    (s != t & queue[s].phase != LEARN_EMPTY & queue[t].phase != LEARN_EMPTY) -> queue[s].key != queue[t].key
  end end;

invariant "a learned key is in the table once its learn has left the engine"
  forall k: key_t do
    (running & expected[k] & !queued(k) & !leaves_valid(granted, k)) -> present(k)
  end;
