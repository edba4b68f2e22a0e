-- Header window protocol

const
  THREADS : 2;
  LINES : 3;
  LINE_BYTES : 2;
  WINDOW_BYTES : 6;
  FILLS : 2;
  REQUESTS : 3;
  PORTS : 2;
  QUEUE : 2;
  BASE_LINE : 3;
  PB_BYTES : 10;
  UNKNOWN : 0;
  EDITING_THREAD : 0;

  -- rule switches; the checked protocol has both false
  LITERAL_MOVE : false;
  FILLS_OVERLAP : false;

type
  ThreadId : 0..THREADS - 1;
  LineId : 0..LINES - 1;
  ByteId : 0..WINDOW_BYTES - 1;
  Half : 0..1;
  PortId : 0..PORTS - 1;
  Serial : 0..FILLS;
  PbByte : 0..PB_BYTES - 1;
  PbLine : 0..PB_BYTES / LINE_BYTES - 1;
  -- 0 unknown, 1..8 fill bytes of two fills, 9..10 write data, 11..12 insert data
  Symbol : 0..12;
  Bytes : array [ByteId] of Symbol;
  Line : array [Half] of Symbol;
  State : enum { EMPTY, FILLING, READY, COMMITTING };

  Window : record
    state : State;
    head_start : 0..1;
    head_end : 0..WINDOW_BYTES;
    tail_count : 1..2;
    tail_line : PbLine;
    boundary : 0..1;
    data : Bytes;
    owner : Serial;
    received : array [0..1] of boolean;
  end;

  Fill : record
    valid : boolean;
    thread : ThreadId;
    serial : Serial;
    head_start : 0..1;
    tail_start : 0..3;
    descriptor_sent : boolean;
    line_sent : array [0..1] of boolean;
  end;

  CommitLine : record
    valid : boolean;
    thread : ThreadId;
    addr : PbLine;
    mask : array [Half] of boolean;
    data : Line;
  end;

var
  window : array [ThreadId] of Window;
  fill : array [0..1] of Fill;
  fills_started : 0..FILLS;
  requests : 0..REQUESTS;
  waiting : array [0..QUEUE - 1] of ThreadId;
  waiting_count : 0..QUEUE;
  active : boolean;
  active_thread : ThreadId;
  active_line : LineId;
  active_last : LineId;
  shift : Half;
  emit_first : boolean;
  previous : Line;
  outgoing : array [0..QUEUE - 1] of CommitLine;
  outgoing_count : 0..QUEUE;
  port : array [PortId] of CommitLine;
  acks : array [ThreadId] of 0..LINES;
  outstanding : array [ThreadId] of 0..LINES;
  written : array [ThreadId] of array [PbByte] of boolean;

-- Helpers

function fill_symbol(serial : Serial; x : ByteId) : Symbol;
begin
  return 1 + 4 * (serial % 2) + x;
end;

function write_symbol(k : Half) : Symbol;
begin
  return 9 + k;
end;

function insert_symbol(k : Half) : Symbol;
begin
  return 11 + k;
end;

function last_byte(t : ThreadId) : 0..WINDOW_BYTES;
begin
  return window[t].head_end + window[t].tail_count - 1;
end;

procedure empty_window(t : ThreadId);
begin
  undefine window[t];
  window[t].state := EMPTY;
end;

procedure clear_line(var c : CommitLine);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_fill(i : 0..1);
begin
  undefine fill[i];
  fill[i].valid := false;
end;

-- Compare a walk result with the interface's definition
procedure check_edit(t : ThreadId; got : Bytes; want : Bytes);
begin
  for x : ByteId do
    assert want[x] = UNKNOWN | got[x] = want[x] "line walk differs from the defined edit";
  endfor;
end;

-- Fill beats, checked against the drop rules

procedure descriptor_beat(i : 0..1);
var
  t : ThreadId;
begin
  t := fill[i].thread;
  fill[i].descriptor_sent := true;
  if window[t].state = EMPTY then
    window[t].state := FILLING;
    window[t].head_start := fill[i].head_start;
    window[t].head_end := fill[i].tail_start;
    window[t].tail_count := LINE_BYTES - fill[i].tail_start % LINE_BYTES;
    window[t].boundary := fill[i].tail_start / LINE_BYTES;
    window[t].tail_line := BASE_LINE + window[t].boundary;
    window[t].owner := fill[i].serial;
    for x : ByteId do
      window[t].data[x] := UNKNOWN;
    endfor;
    for l : 0..1 do
      window[t].received[l] := false;
    endfor;
  endif;
end;

procedure line_beat(i : 0..1; l : 0..1; tail : boolean);
var
  t : ThreadId;
begin
  t := fill[i].thread;
  if window[t].state = FILLING & l <= window[t].boundary & (tail = (l = window[t].boundary)) then
    assert window[t].owner = fill[i].serial "a line of another fill is written into the window";
    for b : Half do
      window[t].data[l * LINE_BYTES + b] := fill_symbol(fill[i].serial, l * LINE_BYTES + b);
    endfor;
    window[t].received[l] := true;
    if tail then
      for h : 0..1 do
        assert h >= l | window[t].received[h] "window READY with a header line missing";
      endfor;
      window[t].state := READY;
      undefine window[t].owner;
      undefine window[t].received;
      undefine window[t].boundary;
    endif;
  endif;
end;

startstate
begin
  for t : ThreadId do
    empty_window(t);
    acks[t] := 0;
    outstanding[t] := 0;
    undefine written[t];
  endfor;

  -- the other thread holds a filled window and only commits it
  window[1].state := READY;
  window[1].head_start := 0;
  window[1].head_end := 3;
  window[1].tail_count := 1;
  window[1].tail_line := BASE_LINE + 1;
  for x : ByteId do
    if x <= 3 then
      window[1].data[x] := fill_symbol(1, x);
    else
      window[1].data[x] := UNKNOWN;
    endif;
  endfor;
  clear_fill(0);
  clear_fill(1);
  fills_started := 0;
  requests := 0;
  undefine waiting;
  waiting_count := 0;
  active := false;
  undefine active_thread;
  undefine active_line;
  undefine active_last;
  undefine shift;
  undefine emit_first;
  undefine previous;
  for q : 0..QUEUE - 1 do
    clear_line(outgoing[q]);
  endfor;
  outgoing_count := 0;
  for j : PortId do
    clear_line(port[j]);
  endfor;
end;

-- Packet buffer: start a fill and send its beats in order

ruleset t : EDITING_THREAD..EDITING_THREAD; i : 0..1; head : 0..1; tail : 0..3 do
  rule "start fill"
    fills_started < FILLS & !fill[i].valid & head <= tail
    & (!FILLS_OVERLAP -> !exists k : 0..1 do fill[k].valid & fill[k].thread = t endexists)
  ==>
  begin
    fill[i].valid := true;
    fill[i].thread := t;
    fill[i].serial := fills_started;
    fill[i].head_start := head;
    fill[i].tail_start := tail;
    fill[i].descriptor_sent := false;
    fill[i].line_sent[0] := false;
    fill[i].line_sent[1] := false;
    fills_started := fills_started + 1;
  endrule;
endruleset;

ruleset i : 0..1 do
  rule "descriptor beat"
    fill[i].valid & !fill[i].descriptor_sent
  ==>
  begin
    descriptor_beat(i);
  endrule;

  rule "tail line beat"
    fill[i].valid & fill[i].descriptor_sent
    & forall l : 0..1 do l >= fill[i].tail_start / LINE_BYTES | fill[i].line_sent[l] endforall
  ==>
  begin
    line_beat(i, fill[i].tail_start / LINE_BYTES, true);
    clear_fill(i);
  endrule;
endruleset;

ruleset i : 0..1; l : 0..1 do
  rule "header line beat"
    fill[i].valid & fill[i].descriptor_sent & l < fill[i].tail_start / LINE_BYTES & !fill[i].line_sent[l]
  ==>
  begin
    fill[i].line_sent[l] := true;
    line_beat(i, l, false);
  endrule;
endruleset;

-- Thread requests

-- A one-byte WRITE is enough to place data past the tail
ruleset t : EDITING_THREAD..EDITING_THREAD; off : ByteId do
  rule "WRITE"
    requests < REQUESTS & window[t].state = READY
  ==>
  begin
    requests := requests + 1;
    window[t].data[off] := write_symbol(0);
  endrule;
endruleset;

ruleset t : EDITING_THREAD..EDITING_THREAD; off : ByteId; n : 1..2 do
  rule "INSERT"
    requests < REQUESTS & window[t].state = READY
    & off >= window[t].head_start & off <= window[t].head_end
    & window[t].head_end + window[t].tail_count + n <= WINDOW_BYTES
  ==>
  var
    old : Bytes;
    want : Bytes;
    residue : Line;
    line : Line;
    last : 0..WINDOW_BYTES;
    x : 0..WINDOW_BYTES;
  begin
    requests := requests + 1;
    old := window[t].data;
    last := last_byte(t) + n;

    -- define the result
    for z : ByteId do
      if z < off then
        want[z] := old[z];
      elsif z < off + n then
        want[z] := insert_symbol(z - off);
      elsif z <= last | LITERAL_MOVE then
        want[z] := old[z - n];
      else
        want[z] := UNKNOWN;
      endif;
    endfor;

    -- walk up with the residue holding old line L - 1
    for b : Half do
      residue[b] := UNKNOWN;
    endfor;
    for l : LineId do
      if l >= off / LINE_BYTES & l <= last / LINE_BYTES then
        line[0] := old[l * LINE_BYTES];
        line[1] := old[l * LINE_BYTES + 1];
        for b : Half do
          x := l * LINE_BYTES + b;
          if x < off then
            window[t].data[x] := line[b];
          elsif x < off + n then
            window[t].data[x] := insert_symbol(x - off);
          elsif b >= n then
            window[t].data[x] := line[b - n];
          else
            window[t].data[x] := residue[b + LINE_BYTES - n];
          endif;
        endfor;
        residue := line;
      endif;
    endfor;
    check_edit(t, window[t].data, want);
    window[t].head_end := window[t].head_end + n;
  endrule;
endruleset;

ruleset t : EDITING_THREAD..EDITING_THREAD; off : ByteId; n : 1..2 do
  rule "DELETE"
    requests < REQUESTS & window[t].state = READY
    & off >= window[t].head_start & off + n <= window[t].head_end
  ==>
  var
    old : Bytes;
    want : Bytes;
    residue : Line;
    line : Line;
    last : 0..WINDOW_BYTES;
    x : 0..WINDOW_BYTES;
    l : LineId;
  begin
    requests := requests + 1;
    old := window[t].data;
    last := last_byte(t);

    -- define the result
    for z : ByteId do
      if z < off then
        want[z] := old[z];
      elsif z + n <= last | (LITERAL_MOVE & z + n < WINDOW_BYTES) then
        want[z] := old[z + n];
      else
        want[z] := UNKNOWN;
      endif;
    endfor;

    -- walk down with the residue holding old line L + 1
    for b : Half do
      residue[b] := UNKNOWN;
    endfor;
    for k : LineId do
      if k + off / LINE_BYTES <= last / LINE_BYTES then
        l := last / LINE_BYTES - k;
        line[0] := old[l * LINE_BYTES];
        line[1] := old[l * LINE_BYTES + 1];
        for b : Half do
          x := l * LINE_BYTES + b;
          if x < off then
            window[t].data[x] := line[b];
          elsif b + n < LINE_BYTES then
            window[t].data[x] := line[b + n];
          else
            window[t].data[x] := residue[b + n - LINE_BYTES];
          endif;
        endfor;
        residue := line;
      endif;
    endfor;
    check_edit(t, window[t].data, want);
    window[t].head_end := window[t].head_end - n;
  endrule;
endruleset;

ruleset t : ThreadId do
  rule "COMMIT"
    (requests < REQUESTS | t != EDITING_THREAD) & window[t].state = READY & waiting_count < QUEUE
  ==>
  begin
    if t = EDITING_THREAD then
      requests := requests + 1;
    endif;
    window[t].state := COMMITTING;
    waiting[waiting_count] := t;
    waiting_count := waiting_count + 1;
  endrule;

  rule "RELEASE"
    t = EDITING_THREAD & requests < REQUESTS & (window[t].state = READY | window[t].state = FILLING)
  ==>
  begin
    requests := requests + 1;
    empty_window(t);
  endrule;
endruleset;

-- Commit stream

rule "commit start"
  !active & waiting_count > 0
==>
var
  t : ThreadId;
begin
  t := waiting[0];
  if waiting_count > 1 then
    waiting[0] := waiting[1];
  endif;
  undefine waiting[1];
  waiting_count := waiting_count - 1;
  assert window[t].state = COMMITTING "commit of a window that is not committing";
  assert outstanding[t] = 0 & acks[t] = 0 "commit starts with lines of an earlier commit outstanding";
  active := true;
  active_thread := t;
  active_line := 0;
  active_last := last_byte(t) / LINE_BYTES;
  shift := (2 * LINE_BYTES - (window[t].head_end + window[t].tail_count) % LINE_BYTES) % LINE_BYTES;
  emit_first := window[t].head_start % LINE_BYTES + shift < LINE_BYTES;
  if emit_first then
    outstanding[t] := active_last + 1;
  else
    outstanding[t] := active_last;
  endif;
  for p : PbByte do
    written[t][p] := false;
  endfor;
  for b : Half do
    previous[b] := UNKNOWN;
  endfor;
endrule;

rule "commit line read"
  active & outgoing_count < QUEUE
==>
var
  t : ThreadId;
  line : Line;
  out : CommitLine;
  start : 0..2 * LINE_BYTES;
begin
  t := active_thread;
  line[0] := window[t].data[active_line * LINE_BYTES];
  line[1] := window[t].data[active_line * LINE_BYTES + 1];
  clear_line(out);

  -- splice with the previous line
  if active_line > 0 | emit_first then
    out.valid := true;
    out.thread := t;
    out.addr := window[t].tail_line - active_last + active_line;
    for b : Half do
      if b >= shift then
        out.data[b] := line[b - shift];
      else
        out.data[b] := previous[b + LINE_BYTES - shift];
      endif;
    endfor;
    start := window[t].head_start + shift;
    for b : Half do
      if active_line = 0 then
        out.mask[b] := b >= start;
      elsif active_line = 1 & !emit_first then
        out.mask[b] := b + LINE_BYTES >= start;
      else
        out.mask[b] := true;
      endif;
    endfor;
    outgoing[outgoing_count] := out;
    outgoing_count := outgoing_count + 1;
  endif;
  previous := line;

  if active_line = active_last then
    active := false;
    undefine active_thread;
    undefine active_line;
    undefine active_last;
    undefine shift;
    undefine emit_first;
    undefine previous;
  else
    active_line := active_line + 1;
  endif;
endrule;

-- Commit crossbar and write-back ports

ruleset j : PortId do
  rule "line to write-back port"
    outgoing_count > 0 & !port[j].valid
  ==>
  begin
    port[j] := outgoing[0];
    outgoing[0] := outgoing[1];
    clear_line(outgoing[1]);
    outgoing_count := outgoing_count - 1;
  endrule;

  rule "packet buffer accepts line"
    port[j].valid
  ==>
  var
    t : ThreadId;
    p : 0..PB_BYTES + WINDOW_BYTES;
    distance : 0..PB_BYTES;
    x : 0..PB_BYTES;
  begin
    t := port[j].thread;
    assert window[t].state = COMMITTING "a line is written back for a window that is not committing";
    distance := 2 * window[t].tail_line + LINE_BYTES - window[t].tail_count - window[t].head_end;
    for b : Half do
      if port[j].mask[b] then
        p := port[j].addr * LINE_BYTES + b;
        assert p >= distance "a byte is written in front of the header";
        x := p - distance;
        assert x >= window[t].head_start & x <= last_byte(t) "a byte outside the header and tail is written";
        assert port[j].data[b] = window[t].data[x] "a committed byte differs from the window";
        assert !written[t][p] "a packet-buffer byte is written twice";
        written[t][p] := true;
      endif;
    endfor;
    clear_line(port[j]);
    acks[t] := acks[t] + 1;
  endrule;
endruleset;

-- Acknowledgements back to the slice

ruleset t : ThreadId do
  rule "ack"
    acks[t] > 0
  ==>
  var
    distance : 0..PB_BYTES;
  begin
    acks[t] := acks[t] - 1;
    if outstanding[t] = 0 then
      error "acknowledgement for a thread with no line outstanding";
    endif;
    outstanding[t] := outstanding[t] - 1;
    if outstanding[t] = 0 then
      distance := 2 * window[t].tail_line + LINE_BYTES - window[t].tail_count - window[t].head_end;
      for x : ByteId do
        if x >= window[t].head_start & x <= last_byte(t) then
          assert written[t][x + distance] "COMMIT answered before every byte was written back";
        endif;
      endfor;
      assert !(active & active_thread = t) "COMMIT answered while its lines are still being read";
      empty_window(t);
      undefine written[t];
    endif;
  endrule;
endruleset;

rule "quiescent"
  !fill[0].valid & !fill[1].valid & !active & waiting_count = 0 & outgoing_count = 0
  & forall j : PortId do !port[j].valid endforall
  & forall t : ThreadId do acks[t] = 0 endforall
==>
begin
end;

-- Ownership

invariant "a window is never filled and committed at once"
  forall t : ThreadId do
    (window[t].state = FILLING | window[t].state = EMPTY)
      -> (outstanding[t] = 0 & acks[t] = 0 & !(active & active_thread = t)
          & forall j : PortId do !(port[j].valid & port[j].thread = t) endforall
          & forall q : 0..QUEUE - 1 do !(outgoing[q].valid & outgoing[q].thread = t) endforall)
  endforall;
