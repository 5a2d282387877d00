const
  SLOTS: 4;                    -- 128-bit entries in each stream buffer
  BEATS: 2;                    -- beats per line
  QUEUE_DEPTH: 2;
  REQUEST_CREDITS: 2;
  BEAT_CREDITS: 2;
  READ_LINES: 4;
  WRITE_LINES: 3;
  ITERATIONS: 6;               -- body micro-ops before END
  SECOND_READ: false;          -- S2 reads memory instead of writing it
  WHOLE_LINE_RESERVED: true;   -- false sends a read request with one free slot
  FILL_FIRST: true;            -- false serves a fill after every other request

type
  stream_t: 0..1;              -- S0 and S2, which share one SRAM pair
  slot_t: 0..SLOTS-1;
  word_t: 0..2*READ_LINES*BEATS-1;
  line_t: 0..READ_LINES;
  space_t: 0..SLOTS+BEATS;
  total_t: 0..READ_LINES*BEATS;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of word_t;
  end;

  read_stream_t: record
    requested: line_t;
    reserved: space_t;         -- slots reserved and not yet filled
    filled: space_t;           -- slots filled and not yet read
    head: slot_t;
    slot: array [slot_t] of word_t;
  end;

  write_stream_t: record
    committed: total_t;
    drained: total_t;
    requested: line_t;
    responded: line_t;
    slot: array [slot_t] of word_t;
  end;

  request_t: record
    write: boolean;
    stream: stream_t;
    line: line_t;
  end;

  line_list_t: record
    count: 0..READ_LINES;
    line: array [0..READ_LINES-1] of line_t;
  end;

  phase_t: enum { RUNNING, DONE };

-- LANE
var phase: phase_t;
var iteration: 0..ITERATIONS;
var input: array [stream_t] of queue_t;
var output: queue_t;
var reader: array [stream_t] of read_stream_t;
var writer: write_stream_t;
var request_credit: 0..REQUEST_CREDITS;
var beat_credit: 0..BEAT_CREDITS;
var fill_valid: boolean;
var fill_stream: stream_t;
var fill_data: word_t;
var beat_this_cycle: boolean;

-- SPINE AND MEMORY
var request_slots: record
  count: 0..REQUEST_CREDITS;
  entry: array [0..REQUEST_CREDITS-1] of request_t;
end;
var beat_slots: record
  count: 0..BEAT_CREDITS;
  entry: array [0..BEAT_CREDITS-1] of word_t;
end;
var read_lines: array [stream_t] of line_list_t;
var read_beat: array [stream_t] of 0..BEATS-1;
var write_lines: line_list_t;
var write_beat: 0..BEATS-1;
var responses_due: 0..WRITE_LINES;

-- STREAM ROLES
function is_reader(s: stream_t): boolean;
begin
  return s = 0 | SECOND_READ;
end;

function is_writer(s: stream_t): boolean;
begin
  return s = 1 & !SECOND_READ;
end;

function memory_word(s: stream_t; line: line_t; beat: 0..BEATS-1): word_t;
begin
  return READ_LINES * BEATS * s + line * BEATS + beat;
end;

-- QUEUES
procedure push(var q: queue_t; value: word_t);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.entry[q.count] := value;
  q.count := q.count + 1;
end;

function pop(var q: queue_t): word_t;
var value: word_t;
begin
  assert q.count > 0 "queue underflow";
  value := q.entry[0];
  q.count := q.count - 1;
  for i := 0 to QUEUE_DEPTH - 2 do
    if i < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[q.count];
  return value;
end;

procedure empty(var q: queue_t);
begin
  undefine q.entry;
  q.count := 0;
end;

-- PAIR REQUESTS
function commit_wanted(): boolean;
begin
  return !SECOND_READ & output.count > 0 & writer.committed < WRITE_LINES * BEATS
         & writer.committed - writer.drained < SLOTS;
end;

function refill_wanted(s: stream_t): boolean;
begin
  return is_reader(s) & reader[s].filled > 0 & input[s].count < QUEUE_DEPTH;
end;

function drain_wanted(): boolean;
begin
  return !SECOND_READ & writer.drained < writer.requested * BEATS & beat_credit > 0;
end;

-- PAIR ACCESSES
procedure fill();
var slot: slot_t;
begin
  alias r: reader[fill_stream] do
    assert r.reserved > 0 "fill without reservation";
    slot := (r.head + r.filled) % SLOTS;
    if !isundefined(r.slot[slot]) then
      error "fill overwrites unread data";
    end;
    r.slot[slot] := fill_data;
    r.filled := r.filled + 1;
    r.reserved := r.reserved - 1;
  end;
  fill_valid := false;
  undefine fill_stream;
  undefine fill_data;
end;

procedure commit();
var slot: slot_t;
begin
  slot := writer.committed % SLOTS;
  if !isundefined(writer.slot[slot]) then
    error "commit overwrites undrained data";
  end;
  writer.slot[slot] := pop(output);
  writer.committed := writer.committed + 1;
end;

procedure refill(s: stream_t);
begin
  alias r: reader[s] do
    if isundefined(r.slot[r.head]) then
      error "refill of an empty slot";
    end;
    push(input[s], r.slot[r.head]);
    undefine r.slot[r.head];
    r.head := (r.head + 1) % SLOTS;
    r.filled := r.filled - 1;
  end;
end;

procedure drain();
var slot: slot_t;
begin
  slot := writer.drained % SLOTS;
  if isundefined(writer.slot[slot]) then
    error "drain of an uncommitted slot";
  end;
  assert beat_slots.count < BEAT_CREDITS "write beat without credit";
  beat_slots.entry[beat_slots.count] := writer.slot[slot];
  beat_slots.count := beat_slots.count + 1;
  beat_credit := beat_credit - 1;
  undefine writer.slot[slot];
  writer.drained := writer.drained + 1;
end;

-- LINE REQUESTS
function read_request_ready(s: stream_t): boolean;
begin
  if !is_reader(s) | iteration = ITERATIONS | reader[s].requested = READ_LINES then
    return false;
  end;
  if WHOLE_LINE_RESERVED then
    return reader[s].filled + reader[s].reserved + BEATS <= SLOTS;
  else
    return reader[s].filled + reader[s].reserved < SLOTS;
  end;
end;

function write_request_ready(s: stream_t): boolean;
begin
  return is_writer(s) & writer.requested < WRITE_LINES
         & writer.committed >= (writer.requested + 1) * BEATS;
end;

function request_ready(s: stream_t): boolean;
begin
  return request_credit > 0 & (read_request_ready(s) | write_request_ready(s));
end;

procedure send_request(s: stream_t);
var request: request_t;
begin
  request.stream := s;
  if is_reader(s) then
    request.write := false;
    request.line := reader[s].requested;
    reader[s].requested := reader[s].requested + 1;
    reader[s].reserved := reader[s].reserved + BEATS;
  else
    request.write := true;
    request.line := writer.requested;
    writer.requested := writer.requested + 1;
  end;
  assert request_slots.count < REQUEST_CREDITS "request without credit";
  request_slots.entry[request_slots.count] := request;
  request_slots.count := request_slots.count + 1;
  request_credit := request_credit - 1;
end;

-- END RETIREMENT
function end_ready(): boolean;
begin
  if iteration < ITERATIONS then
    return false;
  end;
  if !SECOND_READ & writer.responded < WRITE_LINES then
    return false;
  end;
  for s: stream_t do
    if is_reader(s) & reader[s].reserved > 0 then
      return false;
    end;
  end;
  return true;
end;

-- STARTSTATE
startstate "BEGIN"
begin
  phase := RUNNING;
  iteration := 0;
  for s: stream_t do
    empty(input[s]);
    reader[s].requested := 0;
    reader[s].reserved := 0;
    reader[s].filled := 0;
    reader[s].head := 0;
    undefine reader[s].slot;
    read_lines[s].count := 0;
    undefine read_lines[s].line;
    read_beat[s] := 0;
  end;
  empty(output);
  writer.committed := 0;
  writer.drained := 0;
  writer.requested := 0;
  writer.responded := 0;
  undefine writer.slot;
  request_credit := REQUEST_CREDITS;
  beat_credit := BEAT_CREDITS;
  fill_valid := false;
  undefine fill_stream;
  undefine fill_data;
  beat_this_cycle := false;
  request_slots.count := 0;
  undefine request_slots.entry;
  beat_slots.count := 0;
  undefine beat_slots.entry;
  write_lines.count := 0;
  undefine write_lines.line;
  write_beat := 0;
  responses_due := 0;
end;

-- LANE CYCLE
-- The ruleset picks which stream goes first where two compete for the pair or the request port,
-- so every arbiter between them is covered.
ruleset first: stream_t do
rule "lane cycle"
  phase = RUNNING
==>
var served: boolean;
var value: word_t;
begin
  -- micro-op
  if iteration < ITERATIONS then
    if SECOND_READ then
      if input[0].count > 0 & input[1].count > 0 then
        value := pop(input[0]);
        assert value = memory_word(0, 0, 0) + iteration "S0 word out of order";
        value := pop(input[1]);
        assert value = memory_word(1, 0, 0) + iteration "S2 word out of order";
        iteration := iteration + 1;
      end;
    elsif input[0].count > 0 & output.count < QUEUE_DEPTH then
      value := pop(input[0]);
      assert value = memory_word(0, 0, 0) + iteration "S0 word out of order";
      push(output, value);
      iteration := iteration + 1;
    end;
  end;

  -- pair access
  served := false;
  if FILL_FIRST & fill_valid then
    fill();
    served := true;
  end;
  if !served & commit_wanted() then
    commit();
    served := true;
  end;
  if !served & refill_wanted(first) then
    refill(first);
    served := true;
  end;
  if !served & refill_wanted(1 - first) then
    refill(1 - first);
    served := true;
  end;
  if !served & drain_wanted() then
    drain();
    served := true;
  end;
  if !served & !FILL_FIRST & fill_valid then
    fill();
  end;

  -- request port
  if request_ready(first) then
    send_request(first);
  elsif request_ready(1 - first) then
    send_request(1 - first);
  end;

  -- END retires
  if end_ready() then
    assert request_credit = REQUEST_CREDITS & beat_credit = BEAT_CREDITS "credits missing at END";
    assert !fill_valid "fill pending at END";
    for s: stream_t do
      empty(input[s]);
    end;
    empty(output);
    phase := DONE;
  end;

  beat_this_cycle := false;
end;
end;

-- SPINE REQUEST SLOT
rule "request leaves its slot"
  request_slots.count > 0
==>
var request: request_t;
begin
  request := request_slots.entry[0];
  request_slots.count := request_slots.count - 1;
  for i := 0 to REQUEST_CREDITS - 2 do
    if i < request_slots.count then
      request_slots.entry[i] := request_slots.entry[i + 1];
    end;
  end;
  undefine request_slots.entry[request_slots.count];

  if request.write then
    write_lines.line[write_lines.count] := request.line;
    write_lines.count := write_lines.count + 1;
  else
    alias lines: read_lines[request.stream] do
      lines.line[lines.count] := request.line;
      lines.count := lines.count + 1;
    end;
  end;

  if request_credit = REQUEST_CREDITS then
    error "request credit not expected";
  end;
  request_credit := request_credit + 1;
end;

-- READ DATA
-- fab_rd has no ready, so a beat that finds the fill register still full is lost.
ruleset s: stream_t do
rule "read beat"
  read_lines[s].count > 0 & !beat_this_cycle
==>
var line: line_t;
begin
  line := read_lines[s].line[0];
  if !is_reader(s) | reader[s].reserved = 0 then
    error "read beat not expected";
  end;
  if fill_valid then
    error "fill register overrun";
  end;
  fill_valid := true;
  fill_stream := s;
  fill_data := memory_word(s, line, read_beat[s]);
  beat_this_cycle := true;

  if read_beat[s] = BEATS - 1 then
    read_beat[s] := 0;
    read_lines[s].count := read_lines[s].count - 1;
    for i := 0 to READ_LINES - 2 do
      if i < read_lines[s].count then
        read_lines[s].line[i] := read_lines[s].line[i + 1];
      end;
    end;
    undefine read_lines[s].line[read_lines[s].count];
  else
    read_beat[s] := read_beat[s] + 1;
  end;
end;
end;

-- WRITE DATA
rule "write beat leaves its slot"
  beat_slots.count > 0 & write_lines.count > 0
==>
var value: word_t;
begin
  value := beat_slots.entry[0];
  beat_slots.count := beat_slots.count - 1;
  for i := 0 to BEAT_CREDITS - 2 do
    if i < beat_slots.count then
      beat_slots.entry[i] := beat_slots.entry[i + 1];
    end;
  end;
  undefine beat_slots.entry[beat_slots.count];
  assert value = write_lines.line[0] * BEATS + write_beat "memory write differs from committed word";
  if beat_credit = BEAT_CREDITS then
    error "write beat credit not expected";
  end;
  beat_credit := beat_credit + 1;

  if write_beat = BEATS - 1 then
    write_beat := 0;
    write_lines.count := write_lines.count - 1;
    for i := 0 to READ_LINES - 2 do
      if i < write_lines.count then
        write_lines.line[i] := write_lines.line[i + 1];
      end;
    end;
    undefine write_lines.line[write_lines.count];
    responses_due := responses_due + 1;
  else
    write_beat := write_beat + 1;
  end;
end;

rule "write response"
  responses_due > 0
==>
begin
  responses_due := responses_due - 1;
  if SECOND_READ | writer.responded = writer.requested then
    error "write response not expected";
  end;
  writer.responded := writer.responded + 1;
end;

-- PROPERTIES
liveness "END retires"
  phase = DONE;
