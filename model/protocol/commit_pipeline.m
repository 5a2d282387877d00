const
  ENTRIES: 2;                  -- pending commits kept by the model (eight in the lane)
  WORDS: 4;                    -- words of each buffer, two rows
  FILL_RUN: 2;                 -- longest run of fill cycles at the pair
  HOLD_RUN: 2;                 -- longest wait of the oldest commit at the other pair
  STALL_MATCH: 2;              -- 0 no stall, 1 same word, 2 same row
  COMMIT_FIRST: true;          -- false serves a waiting read ahead of a commit
  SPACE_FIRST: true;           -- false lets a commit wait in the table for its entry to drain

  HOLD_LIMIT: ENTRIES * (FILL_RUN + HOLD_RUN + 1);

type
  buffer_t: 0..1;              -- buffers 0 and 2 of the pair
  word_t: 0..WORDS-1;
  value_t: 0..3;
  access_t: enum { IDLE, FILL, COMMIT, READ };

  entry_t: record
    here: boolean;             -- false for a commit to the other pair
    ready: boolean;            -- false while its buffer entry waits for a drain
    buffer: buffer_t;
    word: word_t;
    value: value_t;
  end;

  -- 0 is none, 1 the other pair, then buffer and word
  commit_choice_t: 0..2*WORDS+1;
  read_choice_t: 0..2*WORDS;

-- COMMIT UNIT
var count: 0..ENTRIES;
var pending: array [0..ENTRIES-1] of entry_t;

-- SRAM PAIR
var sram: array [buffer_t] of array [word_t] of value_t;
var latest: array [buffer_t] of array [word_t] of value_t;
var fill_run: 0..FILL_RUN;
var hold_run: 0..HOLD_RUN;

-- READ AT THE GRANT POINT
var read_valid: boolean;
var read_buffer: buffer_t;
var read_word: word_t;
var read_held: 0..HOLD_LIMIT;

-- STALL RULE
function same_row(a: word_t; b: word_t): boolean;
begin
  return a / 2 = b / 2;
end;

function stalled(): boolean;
begin
  if STALL_MATCH = 0 then
    return false;
  end;
  for i := 0 to ENTRIES - 1 do
    if i < count & pending[i].here & pending[i].buffer = read_buffer then
      if STALL_MATCH = 1 & pending[i].word = read_word then
        return true;
      end;
      if STALL_MATCH = 2 & same_row(pending[i].word, read_word) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A unit-stride read takes the rest of its row, so an even word brings its odd neighbor along.
function used(w: word_t): boolean;
begin
  return same_row(w, read_word) & w >= read_word;
end;

function held(): boolean;
begin
  for i := 0 to ENTRIES - 1 do
    if i < count & pending[i].here & pending[i].buffer = read_buffer
       & used(pending[i].word) then
      return true;
    end;
  end;
  return false;
end;

function targeted(b: buffer_t; w: word_t): boolean;
begin
  for i := 0 to ENTRIES - 1 do
    if i < count & pending[i].here & pending[i].buffer = b & pending[i].word = w then
      return true;
    end;
  end;
  return false;
end;

-- TABLE
procedure retire();
begin
  count := count - 1;
  for i := 0 to ENTRIES - 2 do
    if i < count then
      pending[i] := pending[i + 1];
    end;
  end;
  undefine pending[count];
end;

-- The buffer's owner never writes a row that it has a read waiting on. A commit that waits for
-- space targets exactly the row that a waiting drain will free.
function commit_allowed(choice: commit_choice_t; early: boolean): boolean;
var aimed: boolean;
begin
  if choice < 2 then
    return !early;
  end;
  aimed := read_valid & (choice - 2) / WORDS = read_buffer
           & same_row((choice - 2) % WORDS, read_word);
  if early then
    return !SPACE_FIRST & aimed;
  end;
  return !aimed;
end;

-- STARTSTATE
startstate "reset"
begin
  count := 0;
  undefine pending;
  for b: buffer_t do
    for w: word_t do
      sram[b][w] := 0;
      latest[b][w] := 0;
    end;
  end;
  fill_run := 0;
  hold_run := 0;
  read_valid := false;
  undefine read_buffer;
  undefine read_word;
  read_held := 0;
end;

-- CYCLE
ruleset fill: boolean; release: boolean; new_commit: commit_choice_t; early: boolean;
        new_read: read_choice_t do
rule "cycle"
  (!fill | fill_run < FILL_RUN)
  & (release -> count > 0 & !pending[0].here)
  & (count > 0 & !pending[0].here -> release | hold_run < HOLD_RUN)
  & commit_allowed(new_commit, early)
==>
var access: access_t;
var commit_wanted: boolean;
var entry: entry_t;
begin
  -- other pair
  if count > 0 & !pending[0].here then
    if release then
      retire();
      hold_run := 0;
    else
      hold_run := hold_run + 1;
    end;
    commit_wanted := false;
  else
    hold_run := 0;
    commit_wanted := count > 0 & pending[0].ready;
  end;

  -- pair arbitration
  if fill then
    access := FILL;
  elsif COMMIT_FIRST & commit_wanted then
    access := COMMIT;
  elsif read_valid then
    access := READ;
  elsif commit_wanted then
    access := COMMIT;
  else
    access := IDLE;
  end;
  if fill then
    fill_run := fill_run + 1;
  else
    fill_run := 0;
  end;

  -- pair access
  if access = COMMIT then
    sram[pending[0].buffer][pending[0].word] := pending[0].value;
    retire();
  end;

  -- The stall is added at the grant point after arbitration, so a stalled read still takes
  -- the pair for that cycle.
  if access = READ & !stalled() then
    for w: word_t do
      if used(w) & sram[read_buffer][w] != latest[read_buffer][w] then
        error "read returned a stale word";
      end;
    end;
    for i := 0 to ENTRIES - 1 do
      if i < count & pending[i].here & !pending[i].ready & pending[i].buffer = read_buffer
         & same_row(pending[i].word, read_word) then
        pending[i].ready := true;
        latest[read_buffer][pending[i].word] := pending[i].value;
      end;
    end;
    read_valid := false;
    undefine read_buffer;
    undefine read_word;
    read_held := 0;
  end;

  -- starvation
  if read_valid then
    if held() then
      if read_held = HOLD_LIMIT then
        error "read held by pending commits too long";
      end;
      read_held := read_held + 1;
    else
      read_held := 0;
    end;
  end;

  -- new commit from the output queue
  if new_commit > 0 & count < ENTRIES then
    if new_commit = 1 then
      entry.here := false;
      entry.ready := true;
      undefine entry.buffer;
      undefine entry.word;
      undefine entry.value;
    else
      entry.here := true;
      entry.ready := !early | !read_valid;
      entry.buffer := (new_commit - 2) / WORDS;
      entry.word := (new_commit - 2) % WORDS;
      entry.value := (latest[entry.buffer][entry.word] + 1) % 4;
      if entry.ready then
        latest[entry.buffer][entry.word] := entry.value;
      end;
    end;

    pending[count] := entry;
    count := count + 1;
  end;

  -- new read
  if new_read > 0 & !read_valid then
    read_valid := true;
    read_buffer := (new_read - 1) / WORDS;
    read_word := (new_read - 1) % WORDS;
  end;

  -- Only equality of the stored and the newest value matters, so a word without a pending commit
  -- is set back to zero to keep the state space small.
  for b: buffer_t do
    for w: word_t do
      if !targeted(b, w) then
        sram[b][w] := 0;
        latest[b][w] := 0;
      end;
    end;
  end;
end;
end;

-- PROPERTIES
liveness "every read is granted"
  !read_valid;

liveness "every commit is written"
  count = 0;
