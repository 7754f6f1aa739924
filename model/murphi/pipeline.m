const
  LINES: 4;
  LAPS: 8;
  ENTRIES: 4;
  QUEUE: 2;

type
  channel_t: 0..1;
  half_t: 0..1;
  line_t: 0..LINES-1;
  seq_t: 0..LAPS-1;
  pointer_t: 0..ENTRIES-1;
  kind_t: enum { lockstep, mirrored };
  request_t: enum { none, normal, failed, mirror };
  place_t: enum { vacant, in_macros, in_bypass };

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
    failed: boolean;
    issued: half_t;
  end;

  slot_t: record
    valid: boolean;
    kind: kind_t;
    tag: line_t;
    part: half_t;
    failed: boolean;
    again: boolean;
    data: array [half_t] of datum_t;
  end;

  host_line_t: record
    valid: boolean;
    tag: line_t;
    data: array [half_t] of datum_t;
  end;

var
  -- request side
  sequence: seq_t;
  credit: array [channel_t] of 0..ENTRIES;
  busy: array [line_t] of boolean;
  expected: array [channel_t] of record
    entry: array [0..QUEUE-1] of expect_t;
    count: 0..QUEUE;
  end;

  -- PHY, which returns the two half-bursts of a read in consecutive cycles
  phy: array [channel_t] of record
    entry: array [0..QUEUE-1] of read_t;
    count: 0..QUEUE;
    second: boolean;
  end;

  -- return buffers
  buffer: array [channel_t] of record
    entry: array [pointer_t] of datum_t;
    write: pointer_t;
    read: pointer_t;
    count: 0..ENTRIES;
  end;

  -- aligner and decode
  last_mirrored: channel_t;
  slot: slot_t;
  decode: slot_t;

  -- reorder buffer
  head: seq_t;
  place: array [line_t] of array [half_t] of place_t;
  macros: array [line_t] of array [half_t] of datum_t;
  bypass: array [half_t] of datum_t;
  readout: array [half_t] of datum_t;

  -- host output
  out: host_line_t;
  skid: host_line_t;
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

-- request ready

function uses(request: request_t; chan: channel_t; c: channel_t): boolean;
begin
  return request != none & (request != mirror | c = chan);
end;

function accepts(request: request_t; chan: channel_t): boolean;
begin
  return !busy[sequence % LINES]
    & (request = mirror | !busy[(sequence + 1) % LINES])
    & forall c: channel_t do !uses(request, chan, c) | credit[c] >= 2 end;
end;

function issued_head(c: channel_t): 0..1;
begin
  if expected[c].count = 0 then
    return 0;
  end;
  return expected[c].entry[0].issued;
end;

-- aligner readiness, on registered state

function lockstep_ready(): boolean;
begin
  return forall c: channel_t do
    expected[c].count > 0 & expected[c].entry[0].kind = lockstep & buffer[c].count > 0
  end;
end;

function mirrored_ready(c: channel_t): boolean;
begin
  return expected[c].count > 0 & expected[c].entry[0].kind = mirrored & buffer[c].count > 0;
end;

function can_start(c: channel_t): boolean;
begin
  return phy[c].count > 0 & !phy[c].second;
end;

-- a normal lockstep slot may find more codewords in error than units
function heavy_possible(): boolean;
begin
  return !(decode.valid & decode.again) & slot.valid & slot.kind = lockstep & !slot.failed;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_line(var l: host_line_t);
begin
  undefine l;
  l.valid := false;
end;

procedure advance(c: channel_t);
begin
  if expected[c].entry[0].issued = 0 then
    expected[c].entry[0].issued := 1;
  else
    expected[c].entry[0] := expected[c].entry[1];
    undefine expected[c].entry[1];
    expected[c].count := expected[c].count - 1;
  end;
end;

function take(c: channel_t): datum_t;
var
  data: datum_t;
begin
  data := buffer[c].entry[buffer[c].read];
  undefine buffer[c].entry[buffer[c].read];
  buffer[c].read := (buffer[c].read + 1) % ENTRIES;
  buffer[c].count := buffer[c].count - 1;
  return data;
end;

startstate "core reset"
begin
  sequence := 0;
  head := 0;
  host := 0;
  last_mirrored := 1;
  for c: channel_t do
    credit[c] := ENTRIES;
    expected[c].count := 0;
    undefine expected[c].entry;
    phy[c].count := 0;
    phy[c].second := false;
    undefine phy[c].entry;
    undefine buffer[c].entry;
    buffer[c].write := 0;
    buffer[c].read := 0;
    buffer[c].count := 0;
  end;
  for t: line_t do
    busy[t] := false;
    for j: half_t do
      place[t][j] := vacant;
    end;
  end;
  undefine macros;
  undefine bypass;
  undefine readout;
  clear_slot(slot);
  clear_slot(decode);
  clear_line(out);
  clear_line(skid);
end;

-- one firing is one core_clk cycle; the parameters are that cycle's inputs

ruleset request: request_t; chan: channel_t; ready: boolean; start0: boolean; start1: boolean; heavy: boolean do
  rule "cycle"
    (request = mirror | chan = 0)
    & (request = none | accepts(request, chan))
    & (!start0 | can_start(0))
    & (!start1 | can_start(1))
    & (!heavy | heavy_possible())
  ==>
  var
    hold: boolean;
    issue: boolean;
    issue_kind: kind_t;
    issue_chan: channel_t;
    release: boolean;
    next_head: seq_t;
    released: host_line_t;
    h: line_t;
    t: line_t;
    start: array [channel_t] of boolean;
    arrived: array [channel_t] of boolean;
    returned: array [channel_t] of 0..1;
    fresh: slot_t;
    read: read_t;
    data: datum_t;
    line: line_t;
  begin
    start[0] := start0;
    start[1] := start1;

    -- a slot with more codewords to correct than units stays a second cycle in decode
    hold := decode.valid & decode.again;

    -- aligner choice
    issue := false;
    if !hold then
      if lockstep_ready() then
        issue := true;
        issue_kind := lockstep;
        issue_chan := 0;
      elsif mirrored_ready(0) & mirrored_ready(1) then
        cover "mirrored slots ready on both channels" true;
        issue := true;
        issue_kind := mirrored;
        issue_chan := 1 - last_mirrored;
      elsif mirrored_ready(0) | mirrored_ready(1) then
        issue := true;
        issue_kind := mirrored;
        if mirrored_ready(0) then
          issue_chan := 0;
        else
          issue_chan := 1;
        end;
      end;
    end;

    -- release of the head line, on registered state and the registered ready
    h := head % LINES;
    release := !skid.valid & place[h][0] != vacant & place[h][1] != vacant;
    if release then
      next_head := (head + 1) % LAPS;
    else
      next_head := head;
    end;

    -- host transfer
    if out.valid & ready then
      assert out.tag = host % LINES "host line out of tag order";
      for j: half_t do
        assert out.data[j].line = host & out.data[j].part = j "host line carries data of another read";
      end;
      host := (host + 1) % LAPS;
    end;

    -- line leaves the reorder buffer for the host output stage
    clear_line(released);
    if release then
      cover "line released from the macros and the bypass register" place[h][0] != place[h][1];
      cover "line released from the bypass register" place[h][0] = in_bypass & place[h][1] = in_bypass;
      released.valid := true;
      released.tag := h;
      for j: half_t do
        if place[h][j] = in_macros then
          assert !isundefined(readout[j].line) "macro read data missing at release";
          released.data[j] := readout[j];
        else
          assert !isundefined(bypass[j].line) "bypass data missing at release";
          released.data[j] := bypass[j];
        end;
        assert released.data[j].line = head & released.data[j].part = j "released line carries data of another read";
      end;
    end;

    -- host output stage
    -- the output register also loads while empty, or a line could wait in the
    -- skid register with host_rd_valid low
    if ready | !out.valid then
      if skid.valid then
        out := skid;
        skid := released;
      else
        out := released;
      end;
    elsif release then
      assert !skid.valid "host output overflow";
      skid := released;
    end;

    -- a half of the macros is read only at the edge that makes a line held there the
    -- head, and its output holds that word until the next such read; the read returns
    -- the word from before this edge's write, and an output that holds no line's word
    -- is left undefined, so a release that would take it fails
    if release then
      for j: half_t do
        if place[next_head % LINES][j] = in_macros then
          readout[j] := macros[next_head % LINES][j];
        else
          undefine readout[j];
        end;
      end;
    end;

    if release then
      for j: half_t do
        place[h][j] := vacant;
      end;
      undefine macros[h];
      undefine bypass;
      busy[h] := false;
      head := next_head;
    end;

    -- line into the macros, or into the bypass register when it is head after
    -- this edge, because the macro read above would miss it
    if decode.valid & !decode.again then
      t := decode.tag;
      for j: half_t do
        if decode.kind = lockstep | j = decode.part then
          assert busy[t] "reorder line written while not reserved";
          assert place[t][j] = vacant "reorder half-line overwritten before release";
          assert decode.data[j].line = owner(t) & decode.data[j].part = j "reorder half-line written by a read that does not own it";
          if t = next_head % LINES then
            assert isundefined(bypass[j].line) "bypass register overwritten";
            bypass[j] := decode.data[j];
            place[t][j] := in_bypass;
          else
            macros[t][j] := decode.data[j];
            place[t][j] := in_macros;
          end;
        end;
      end;
    end;

    -- return buffer read and slot register
    for c: channel_t do
      returned[c] := 0;
      arrived[c] := false;
    end;
    clear_slot(fresh);
    if issue then
      fresh.valid := true;
      fresh.kind := issue_kind;
      fresh.part := expected[issue_chan].entry[0].issued;
      fresh.failed := expected[issue_chan].entry[0].failed;
      if issue_kind = lockstep then
        assert expected[0].entry[0].tag = expected[1].entry[0].tag & expected[0].entry[0].issued = expected[1].entry[0].issued "lockstep heads of the two queues disagree";
        fresh.tag := (expected[0].entry[0].tag + fresh.part) % LINES;
        for c: channel_t do
          fresh.data[c] := take(c);
          assert fresh.data[c].part = c & fresh.data[c].line % LINES = fresh.tag "return does not match the expected read";
          returned[c] := 1;
          advance(c);
        end;
      else
        fresh.tag := expected[issue_chan].entry[0].tag;
        fresh.data[fresh.part] := take(issue_chan);
        assert fresh.data[fresh.part].part = fresh.part & fresh.data[fresh.part].line % LINES = fresh.tag "return does not match the expected read";
        returned[issue_chan] := 1;
        advance(issue_chan);
        last_mirrored := issue_chan;
      end;
    end;

    -- decode and slot registers
    if hold then
      decode.again := false;
    else
      if slot.valid then
        decode := slot;
        decode.again := slot.kind = lockstep & (slot.failed | heavy);
      else
        clear_slot(decode);
      end;
      slot := fresh;
    end;

    -- DFI returns, never held off
    for c: channel_t do
      if phy[c].second | start[c] then
        read := phy[c].entry[0];
        if phy[c].second then
          if read.kind = lockstep then
            data.line := (read.base + 1) % LAPS;
            data.part := c;
          else
            data.line := read.base;
            data.part := 1;
          end;
          phy[c].entry[0] := phy[c].entry[1];
          undefine phy[c].entry[1];
          phy[c].count := phy[c].count - 1;
          phy[c].second := false;
        else
          data.line := read.base;
          if read.kind = lockstep then
            data.part := c;
          else
            data.part := 0;
          end;
          phy[c].second := true;
        end;
        assert buffer[c].count + returned[c] < ENTRIES "return buffer overflow";
        assert isundefined(buffer[c].entry[buffer[c].write].line) "return buffer entry overwritten";
        buffer[c].entry[buffer[c].write] := data;
        buffer[c].write := (buffer[c].write + 1) % ENTRIES;
        buffer[c].count := buffer[c].count + 1;
        arrived[c] := true;
      end;
    end;
    cover "hold while a half-burst arrives" hold & (arrived[0] | arrived[1]);

    -- credits and acceptance
    for c: channel_t do
      credit[c] := credit[c] + returned[c];
    end;
    if request != none then
      line := sequence % LINES;
      cover "lockstep read at the last tag behind a mirrored line" request != mirror & line = LINES - 1 & expected[0].count + expected[1].count > 0 & exists c: channel_t do exists i: 0..QUEUE-1 do i < expected[c].count & expected[c].entry[i].kind = mirrored & expected[c].entry[i].tag = line - 1 end end;
      cover "line reused while its last data waits at the host" (out.valid & out.tag = line) | (skid.valid & skid.tag = line);
      for c: channel_t do
        if uses(request, chan, c) then
          assert expected[c].count < QUEUE "expected-return queue overflow";
          credit[c] := credit[c] - 2;
          expected[c].entry[expected[c].count].kind := (request = mirror ? mirrored : lockstep);
          expected[c].entry[expected[c].count].tag := line;
          expected[c].entry[expected[c].count].failed := request = failed;
          expected[c].entry[expected[c].count].issued := 0;
          expected[c].count := expected[c].count + 1;
          phy[c].entry[phy[c].count].kind := (request = mirror ? mirrored : lockstep);
          phy[c].entry[phy[c].count].base := sequence;
          phy[c].count := phy[c].count + 1;
        end;
      end;
      busy[line] := true;
      if request = mirror then
        sequence := (sequence + 1) % LAPS;
      else
        busy[(line + 1) % LINES] := true;
        sequence := (sequence + 2) % LAPS;
      end;
    end;
  end;
end;

-- properties

invariant "busy lines are exactly the reserved window"
  forall t: line_t do busy[t] = reserved(t) end;

invariant "credits are conserved"
  forall c: channel_t do
    credit[c] + 2 * expected[c].count - issued_head(c) = ENTRIES
  end;

invariant "bypass register holds only the head line"
  forall t: line_t do forall j: half_t do
    (place[t][j] = in_bypass) = (t = head % LINES & !isundefined(bypass[j].line))
  end end;

invariant "a line in the output stage is offered to the host"
  skid.valid -> out.valid;

cover "return buffer full"
  exists c: channel_t do buffer[c].count = ENTRIES end;

liveness "every accepted line reaches the host"
  host = sequence;
