const
  LINES: 4;
  LAPS: 8;
  ENTRIES: 4;
  QUEUE: 2;
  PIPE: 2;
  OUTPUT: 2;

type
  channel_t: 0..1;
  half_t: 0..1;
  line_t: 0..LINES-1;
  seq_t: 0..LAPS-1;
  kind_t: enum { lockstep, mirrored };

  -- data is the line that a half-burst belongs to, counted over two laps of
  -- the tags so that a stale line differs from its successor, and the
  -- half-line that it fills (the channel, for a lockstep half-burst)
  datum_t: record
    line: seq_t;
    part: half_t;
  end;

  read_t: record
    kind: kind_t;
    base: seq_t;
  end;

  expect_t: record
    kind: kind_t;
    tag: line_t;
    issued: half_t;
  end;

  slot_t: record
    kind: kind_t;
    tag: line_t;
    part: half_t;
    data: array [half_t] of datum_t;
  end;

  host_line_t: record
    tag: line_t;
    data: array [half_t] of datum_t;
  end;

var
  sequence: seq_t;
  credit: array [channel_t] of 0..ENTRIES;
  credit_back: array [channel_t] of 0..ENTRIES;
  busy: array [line_t] of boolean;

  expected: array [channel_t] of record
    entry: array [0..QUEUE-1] of expect_t;
    count: 0..QUEUE;
  end;

  phy: array [channel_t] of record
    entry: array [0..QUEUE-1] of read_t;
    count: 0..QUEUE;
    sent: half_t;
  end;

  buffer: array [channel_t] of record
    entry: array [0..ENTRIES-1] of datum_t;
    count: 0..ENTRIES;
  end;

  -- slots between the aligner and the reorder write, in issue order
  pipe: record
    entry: array [0..PIPE-1] of slot_t;
    count: 0..PIPE;
  end;

  reorder: array [line_t] of array [half_t] of datum_t;
  head: seq_t;

  output: record
    entry: array [0..OUTPUT-1] of host_line_t;
    count: 0..OUTPUT;
  end;

  host: seq_t;

-- window arithmetic

function span(): 0..LAPS-1;
begin
  return (sequence + LAPS - head) % LAPS;
end;

function reserved(t: line_t): boolean;
begin
  return (t + LINES - head % LINES) % LINES < span();
end;

function owner(t: line_t): seq_t;
begin
  return (head + (t + LINES - head % LINES) % LINES) % LAPS;
end;

-- ready rules

function uses(kind: kind_t; chan: channel_t; c: channel_t): boolean;
begin
  return kind = lockstep | c = chan;
end;

function room(kind: kind_t): boolean;
begin
  return !busy[sequence % LINES] & (kind = mirrored | !busy[(sequence + 1) % LINES]);
end;

function credits_free(kind: kind_t; chan: channel_t): boolean;
begin
  return forall c: channel_t do !uses(kind, chan, c) | credit[c] >= 2 end;
end;

-- half-bursts reserved on a channel that have not arrived yet

function awaited(c: channel_t): 0..ENTRIES;
var
  total: 0..2*QUEUE;
begin
  total := 2 * expected[c].count;
  if expected[c].count > 0 then
    total := total - expected[c].entry[0].issued;
  end;
  return total - buffer[c].count;
end;

-- queue steps

procedure expected_pop(c: channel_t);
begin
  for i := 0 to QUEUE - 2 do
    expected[c].entry[i] := expected[c].entry[i + 1];
  end;
  undefine expected[c].entry[QUEUE - 1];
  expected[c].count := expected[c].count - 1;
end;

procedure phy_pop(c: channel_t);
begin
  for i := 0 to QUEUE - 2 do
    phy[c].entry[i] := phy[c].entry[i + 1];
  end;
  undefine phy[c].entry[QUEUE - 1];
  phy[c].count := phy[c].count - 1;
end;

procedure buffer_pop(c: channel_t);
begin
  for i := 0 to ENTRIES - 2 do
    buffer[c].entry[i] := buffer[c].entry[i + 1];
  end;
  undefine buffer[c].entry[ENTRIES - 1];
  buffer[c].count := buffer[c].count - 1;
end;

procedure pipe_push(s: slot_t);
begin
  assert pipe.count < PIPE "decode pipe overflow";
  pipe.entry[pipe.count] := s;
  pipe.count := pipe.count + 1;
end;

procedure pipe_pop();
begin
  for i := 0 to PIPE - 2 do
    pipe.entry[i] := pipe.entry[i + 1];
  end;
  undefine pipe.entry[PIPE - 1];
  pipe.count := pipe.count - 1;
end;

procedure output_pop();
begin
  for i := 0 to OUTPUT - 2 do
    output.entry[i] := output.entry[i + 1];
  end;
  undefine output.entry[OUTPUT - 1];
  output.count := output.count - 1;
end;

procedure send_credit(c: channel_t);
begin
  assert credit[c] + credit_back[c] < ENTRIES "credit returned twice";
  credit_back[c] := credit_back[c] + 1;
end;

procedure advance(c: channel_t);
begin
  if expected[c].entry[0].issued = 0 then
    expected[c].entry[0].issued := 1;
  else
    expected_pop(c);
  end;
end;

startstate "core reset"
begin
  sequence := 0;
  head := 0;
  host := 0;
  for c: channel_t do
    credit[c] := ENTRIES;
    credit_back[c] := 0;
    expected[c].count := 0;
    undefine expected[c].entry;
    phy[c].count := 0;
    phy[c].sent := 0;
    undefine phy[c].entry;
    buffer[c].count := 0;
    undefine buffer[c].entry;
  end;
  for t: line_t do
    busy[t] := false;
  end;
  undefine reorder;
  pipe.count := 0;
  undefine pipe.entry;
  output.count := 0;
  undefine output.entry;
end;

-- scheduler request

ruleset kind: kind_t; chan: channel_t do
  rule "read accepted"
    (kind = mirrored | chan = 0) & room(kind) & credits_free(kind, chan)
  ==>
  var
    line: line_t;
  begin
    line := sequence % LINES;
    cover "lockstep read wraps at the last line" kind = lockstep & line = LINES - 1;
    cover "line reused while its last data waits at the host" exists i: 0..OUTPUT-1 do i < output.count & output.entry[i].tag = line end;
    for c: channel_t do
      if uses(kind, chan, c) then
        assert expected[c].count < QUEUE "expected-return queue overflow";
        credit[c] := credit[c] - 2;
        expected[c].entry[expected[c].count].kind := kind;
        expected[c].entry[expected[c].count].tag := line;
        expected[c].entry[expected[c].count].issued := 0;
        expected[c].count := expected[c].count + 1;
        phy[c].entry[phy[c].count].kind := kind;
        phy[c].entry[phy[c].count].base := sequence;
        phy[c].count := phy[c].count + 1;
      end;
    end;
    busy[line] := true;
    if kind = lockstep then
      busy[(line + 1) % LINES] := true;
      sequence := (sequence + 2) % LAPS;
    else
      sequence := (sequence + 1) % LAPS;
    end;
  end;
end;

-- DFI return, never held off

ruleset c: channel_t do
  rule "half-burst returned"
    phy[c].count > 0
  ==>
  var
    read: read_t;
    data: datum_t;
  begin
    read := phy[c].entry[0];
    if read.kind = lockstep then
      data.line := (read.base + phy[c].sent) % LAPS;
      data.part := c;
    else
      data.line := read.base;
      data.part := phy[c].sent;
    end;
    if phy[c].sent = 0 then
      phy[c].sent := 1;
    else
      phy[c].sent := 0;
      phy_pop(c);
    end;
    assert buffer[c].count < ENTRIES "return buffer overflow";
    assert awaited(c) > 0 "half-burst with no read outstanding";
    buffer[c].entry[buffer[c].count] := data;
    buffer[c].count := buffer[c].count + 1;
  end;
end;

-- aligner

rule "lockstep slot issued"
  pipe.count < PIPE
  & expected[0].count > 0 & expected[1].count > 0
  & expected[0].entry[0].kind = lockstep & expected[1].entry[0].kind = lockstep
  & buffer[0].count > 0 & buffer[1].count > 0
==>
var
  slot: slot_t;
begin
  assert expected[0].entry[0].tag = expected[1].entry[0].tag & expected[0].entry[0].issued = expected[1].entry[0].issued "lockstep heads of the two queues disagree";
  slot.kind := lockstep;
  slot.part := expected[0].entry[0].issued;
  slot.tag := (expected[0].entry[0].tag + slot.part) % LINES;
  for c: channel_t do
    slot.data[c] := buffer[c].entry[0];
    assert slot.data[c].part = c & slot.data[c].line % LINES = slot.tag "return does not match the expected read";
    buffer_pop(c);
    send_credit(c);
    advance(c);
  end;
  pipe_push(slot);
end;

ruleset c: channel_t do
  rule "mirrored slot issued"
    pipe.count < PIPE
    & expected[c].count > 0 & expected[c].entry[0].kind = mirrored
    & buffer[c].count > 0
  ==>
  var
    slot: slot_t;
  begin
    cover "both channels offer a mirrored slot" expected[1-c].count > 0 & expected[1-c].entry[0].kind = mirrored & buffer[1-c].count > 0;
    cover "lockstep read waits behind a mirrored read" expected[1-c].count > 0 & expected[1-c].entry[0].kind = lockstep & buffer[1-c].count > 0;
    slot.kind := mirrored;
    slot.part := expected[c].entry[0].issued;
    slot.tag := expected[c].entry[0].tag;
    undefine slot.data;
    slot.data[slot.part] := buffer[c].entry[0];
    assert slot.data[slot.part].part = slot.part & slot.data[slot.part].line % LINES = slot.tag "return does not match the expected read";
    buffer_pop(c);
    send_credit(c);
    advance(c);
    pipe_push(slot);
  end;
end;

ruleset c: channel_t do
  rule "credit returned"
    credit_back[c] > 0
  ==>
  begin
    credit[c] := credit[c] + 1;
    credit_back[c] := credit_back[c] - 1;
  end;
end;

-- reorder buffer

rule "line written"
  pipe.count > 0
==>
var
  slot: slot_t;
begin
  slot := pipe.entry[0];
  pipe_pop();
  for j: half_t do
    if slot.kind = lockstep | j = slot.part then
      assert busy[slot.tag] "reorder line written while not reserved";
      assert isundefined(reorder[slot.tag][j].line) "reorder half-line overwritten before release";
      assert slot.data[j].line = owner(slot.tag) & slot.data[j].part = j "reorder half-line written by a read that does not own it";
      reorder[slot.tag][j] := slot.data[j];
    end;
  end;
end;

rule "line released"
  output.count < OUTPUT
  & !isundefined(reorder[head % LINES][0].line)
  & !isundefined(reorder[head % LINES][1].line)
==>
var
  t: line_t;
begin
  t := head % LINES;
  output.entry[output.count].tag := t;
  for j: half_t do
    output.entry[output.count].data[j] := reorder[t][j];
  end;
  output.count := output.count + 1;
  undefine reorder[t];
  busy[t] := false;
  head := (head + 1) % LAPS;
end;

-- host takes a line (a stall is the absence of this rule)

rule "host takes a line"
  output.count > 0
==>
begin
  assert output.entry[0].tag = host % LINES "host line out of tag order";
  for j: half_t do
    assert output.entry[0].data[j].line = host & output.entry[0].data[j].part = j "host line carries data of another read";
  end;
  output_pop();
  host := (host + 1) % LAPS;
end;

-- properties

invariant "busy lines are exactly the reserved window"
  forall t: line_t do busy[t] = reserved(t) end;

invariant "credits are conserved"
  forall c: channel_t do
    credit[c] + credit_back[c] + awaited(c) + buffer[c].count = ENTRIES
  end;

invariant "host never runs ahead of release"
  (head + LAPS - host) % LAPS <= OUTPUT;

cover "reorder room refuses a read that credits allow"
  exists k: kind_t do exists c: channel_t do
    (k = mirrored | c = 0) & !room(k) & credits_free(k, c)
  end end;

cover "credits refuse a read that room allows"
  exists k: kind_t do exists c: channel_t do
    (k = mirrored | c = 0) & room(k) & !credits_free(k, c)
  end end;

liveness "every accepted line reaches the host"
  host = sequence;
