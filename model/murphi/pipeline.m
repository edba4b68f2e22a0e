-- Slice pipeline S1 to S5

const
  THREADS : 2;
  LINES : 3;
  LINE_BYTES : 2;
  WINDOW_BYTES : 6;
  BANKS : 3;
  REQUESTS : 3;
  TAIL_COUNT : 1;
  FILL_HEAD_END : 3;
  WAIT_LIMIT : 6;
  UNKNOWN : 0;

  -- rule switches; the checked design has the first three true and the last false
  FORWARD_AT_S3 : true;
  POSTED_WRITES : true;
  WALK_HOLDS_SLOT : true;
  DELETE_ASCENDING : false;

type
  ThreadId : 0..THREADS - 1;
  LineId : 0..LINES - 1;
  ByteId : 0..WINDOW_BYTES - 1;
  BankId : 0..BANKS - 1;
  Tag : 0..REQUESTS - 1;
  Half : 0..1;
  Symbol : 0..18;
  Line : array [Half] of Symbol;
  Window : array [LineId] of Line;
  Op : enum { READ, WRITE, INSERT, DELETE, COMMIT };
  CommitState : enum { IDLE, WAITING, RUNNING, DONE };
  Source : enum { BANK, MERGE, FORWARD_MERGE, FORWARD_BUFFER };

  Request : record
    valid : boolean;
    op : Op;
    thread : ThreadId;
    offset : ByteId;
    arg : 1..3;
    tag : Tag;
    line : LineId;
    count : 0..LINES;
    first : boolean;
    expect : Line;
  end;

  EditSlot : record
    valid : boolean;
    op : Op;
    thread : ThreadId;
    offset : ByteId;
    arg : 1..3;
    tag : Tag;
    line : LineId;
    writes : boolean;
    target : LineId;
    raw : Line;
    source : Source;
    forward : Line;
  end;

  ReadSlot : record
    valid : boolean;
    thread : ThreadId;
    offset : ByteId;
    expect : Line;
    raw : array [Half] of Line;
    source : array [Half] of Source;
    forward : array [Half] of Line;
  end;

  Entry : record
    valid : boolean;
    thread : ThreadId;
    line : LineId;
    data : Line;
  end;

var
  mem : array [ThreadId] of Window;
  spec : array [ThreadId] of Window;
  head_end : array [ThreadId] of 0..WINDOW_BYTES;
  closed : array [ThreadId] of boolean;
  issued : 0..REQUESTS;
  slot : Request;
  walk : Request;
  edit2 : EditSlot;
  edit3 : EditSlot;
  read2 : ReadSlot;
  read3 : ReadSlot;
  merged : Entry;
  buffer : array [BankId] of Entry;
  residue : Line;
  commit : CommitState;
  commit_line : LineId;
  commit_last : LineId;
  history : array [BankId] of array [1..4] of boolean;
  waited : 0..WAIT_LIMIT;
  commit_waited : 0..WAIT_LIMIT;

-- Helpers

function bank(l : LineId) : BankId;
begin
  return l % BANKS;
end;

function data_symbol(tag : Tag; k : Half) : Symbol;
begin
  return 13 + 2 * tag + k;
end;

function fill_symbol(t : ThreadId; x : ByteId) : Symbol;
begin
  return 1 + 6 * t + x;
end;

function mask_bit(mask : 1..3; k : Half) : boolean;
begin
  if k = 0 then
    return mask % 2 = 1;
  else
    return mask >= 2;
  endif;
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_request(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_edit(var s : EditSlot);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_read(var s : ReadSlot);
begin
  undefine s;
  s.valid := false;
end;

-- Merge one line as the edit merge does it
function merge(s : EditSlot; old : Line; res : Line) : Line;
var
  result : Line;
  x : 0..WINDOW_BYTES;
  k : 0..WINDOW_BYTES;
  n : 1..3;
begin
  n := s.arg;
  for b : Half do
    x := s.target * LINE_BYTES + b;
    switch s.op
    case WRITE:
      k := (x + WINDOW_BYTES - s.offset) % WINDOW_BYTES;
      if k < LINE_BYTES then
        if mask_bit(s.arg, k) then
          result[b] := data_symbol(s.tag, k);
        else
          result[b] := old[b];
        endif;
      else
        result[b] := old[b];
      endif;
    case INSERT:
      if x < s.offset then
        result[b] := old[b];
      elsif x < s.offset + n then
        result[b] := data_symbol(s.tag, x - s.offset);
      elsif b >= n then
        result[b] := old[b - n];
      else
        result[b] := res[b + LINE_BYTES - n];
      endif;
    case DELETE:
      if DELETE_ASCENDING then
        -- old is line target + 1, the residue is line target
        if x < s.offset then
          result[b] := res[b];
        elsif b + n < LINE_BYTES then
          result[b] := res[b + n];
        else
          result[b] := old[b + n - LINE_BYTES];
        endif;
      else
        if x < s.offset then
          result[b] := old[b];
        elsif b + n < LINE_BYTES then
          result[b] := old[b + n];
        else
          result[b] := res[b + n - LINE_BYTES];
        endif;
      endif;
    else
      error "merge of a non-edit";
    endswitch;
  endfor;
  return result;
end;

-- Look a line up in the in-flight table, youngest entry first
function lookup(t : ThreadId; l : LineId) : Source;
begin
  if edit2.valid & edit2.writes & edit2.thread = t & edit2.target = l then
    return MERGE;
  endif;
  if edit3.valid & edit3.writes & edit3.thread = t & edit3.target = l then
    return FORWARD_MERGE;
  endif;
  if merged.valid & merged.thread = t & merged.line = l then
    return FORWARD_BUFFER;
  endif;
  if buffer[bank(l)].valid & buffer[bank(l)].thread = t & buffer[bank(l)].line = l then
    return FORWARD_BUFFER;
  endif;
  return BANK;
end;

-- Load the forward register at the edge into S3
procedure load_forward(t : ThreadId; l : LineId; source : Source; var forward : Line);
begin
  switch source
  case FORWARD_MERGE:
    assert merged.valid & merged.thread = t & merged.line = l "merge register lost the line to forward";
    forward := merged.data;
  case FORWARD_BUFFER:
    assert buffer[bank(l)].valid & buffer[bank(l)].thread = t & buffer[bank(l)].line = l
      "write buffer lost the line to forward";
    forward := buffer[bank(l)].data;
  else
    undefine forward;
  endswitch;
end;

-- Old line as S4 uses it
function effective(t : ThreadId; l : LineId; raw : Line; source : Source; forward : Line) : Line;
begin
  if FORWARD_AT_S3 then
    switch source
    case BANK:
      return raw;
    case MERGE:
      assert merged.valid & merged.thread = t & merged.line = l "merge register does not hold the line";
      return merged.data;
    else
      return forward;
    endswitch;
  else
    -- first reading of the plan: look at the merge register and the buffer in the S4 cycle
    if merged.valid & merged.thread = t & merged.line = l then
      return merged.data;
    endif;
    if buffer[bank(l)].valid & buffer[bank(l)].thread = t & buffer[bank(l)].line = l then
      return buffer[bank(l)].data;
    endif;
    return raw;
  endif;
end;

-- Sequential model: apply a request at acceptance
procedure accept(t : ThreadId; o : Op; off : ByteId; a : 1..3);
var
  old : Window;
  x : ByteId;
  y : 0..2 * WINDOW_BYTES;
  last : 0..WINDOW_BYTES;
begin
  old := spec[t];
  clear_request(slot);
  slot.valid := true;
  slot.op := o;
  slot.thread := t;
  slot.offset := off;
  slot.arg := a;
  slot.tag := issued;
  slot.first := true;
  switch o
  case READ:
    for k : Half do
      x := (off + k) % WINDOW_BYTES;
      slot.expect[k] := old[x / LINE_BYTES][x % LINE_BYTES];
    endfor;
    slot.line := off / LINE_BYTES;
    slot.count := 1;
  case WRITE:
    for k : Half do
      if mask_bit(a, k) then
        x := (off + k) % WINDOW_BYTES;
        spec[t][x / LINE_BYTES][x % LINE_BYTES] := data_symbol(issued, k);
      endif;
    endfor;
    slot.line := off / LINE_BYTES;
    if off % LINE_BYTES = 1 & a >= 2 then
      slot.count := 2;
    else
      slot.count := 1;
    endif;
  case INSERT:
    last := head_end[t] + TAIL_COUNT + a - 1;
    for z : ByteId do
      if z < off then
        spec[t][z / LINE_BYTES][z % LINE_BYTES] := old[z / LINE_BYTES][z % LINE_BYTES];
      elsif z < off + a then
        spec[t][z / LINE_BYTES][z % LINE_BYTES] := data_symbol(issued, z - off);
      elsif z <= last then
        y := z - a;
        spec[t][z / LINE_BYTES][z % LINE_BYTES] := old[y / LINE_BYTES][y % LINE_BYTES];
      else
        spec[t][z / LINE_BYTES][z % LINE_BYTES] := UNKNOWN;
      endif;
    endfor;
    slot.line := off / LINE_BYTES;
    slot.count := last / LINE_BYTES - off / LINE_BYTES + 1;
    head_end[t] := head_end[t] + a;
  case DELETE:
    last := head_end[t] + TAIL_COUNT - 1;
    for z : ByteId do
      if z < off then
        spec[t][z / LINE_BYTES][z % LINE_BYTES] := old[z / LINE_BYTES][z % LINE_BYTES];
      elsif z + a <= last then
        y := z + a;
        spec[t][z / LINE_BYTES][z % LINE_BYTES] := old[y / LINE_BYTES][y % LINE_BYTES];
      else
        spec[t][z / LINE_BYTES][z % LINE_BYTES] := UNKNOWN;
      endif;
    endfor;
    if DELETE_ASCENDING then
      slot.line := off / LINE_BYTES;
    else
      slot.line := last / LINE_BYTES;
    endif;
    slot.count := last / LINE_BYTES - off / LINE_BYTES + 1;
    head_end[t] := head_end[t] - a;
  case COMMIT:
    closed[t] := true;
    slot.line := 0;
    slot.count := 1;
  endswitch;
  issued := issued + 1;
end;

-- Issue the next line of a request if its banks are free
procedure try_issue(var r : Request; var busy : array [BankId] of boolean;
                    blocked : array [BankId] of boolean; var lane_used : boolean;
                    var new_edit : EditSlot; var new_read : ReadSlot; var went : boolean;
                    var stopped_by_buffer : boolean; var stopped_bank : BankId);
var
  low : LineId;
  high : LineId;
begin
  went := false;
  stopped_by_buffer := false;
  switch r.op
  case COMMIT:
    commit := WAITING;
    commit_line := 0;
    commit_last := (head_end[r.thread] + TAIL_COUNT - 1) / LINE_BYTES;
    commit_waited := 0;
    went := true;
  case READ:
    low := r.offset / LINE_BYTES;
    high := (low + 1) % LINES;
    if busy[bank(low)] | (r.offset % LINE_BYTES = 1 & busy[bank(high)]) then
      went := false;
    elsif blocked[bank(low)] then
      stopped_by_buffer := true;
      stopped_bank := bank(low);
    elsif r.offset % LINE_BYTES = 1 & blocked[bank(high)] then
      stopped_by_buffer := true;
      stopped_bank := bank(high);
    else
      went := true;
      busy[bank(low)] := true;
      new_read.valid := true;
      new_read.thread := r.thread;
      new_read.offset := r.offset;
      new_read.expect := r.expect;
      new_read.raw[0] := mem[r.thread][low];
      new_read.source[0] := lookup(r.thread, low);
      if r.offset % LINE_BYTES = 1 then
        busy[bank(high)] := true;
        new_read.raw[1] := mem[r.thread][high];
        new_read.source[1] := lookup(r.thread, high);
      else
        new_read.raw[1] := mem[r.thread][low];
        new_read.source[1] := new_read.source[0];
      endif;
    endif;
  else
    if lane_used | busy[bank(r.line)] then
      went := false;
    elsif blocked[bank(r.line)] then
      stopped_by_buffer := true;
      stopped_bank := bank(r.line);
    else
      went := true;
      lane_used := true;
      busy[bank(r.line)] := true;
      new_edit.valid := true;
      new_edit.op := r.op;
      new_edit.thread := r.thread;
      new_edit.offset := r.offset;
      new_edit.arg := r.arg;
      new_edit.tag := r.tag;
      new_edit.line := r.line;
      new_edit.raw := mem[r.thread][r.line];
      new_edit.source := lookup(r.thread, r.line);
      if r.op = DELETE & DELETE_ASCENDING then
        -- a line is written when the line above it is read
        new_edit.writes := !r.first;
        new_edit.target := (r.line + LINES - 1) % LINES;
      else
        new_edit.writes := true;
        new_edit.target := r.line;
      endif;
    endif;
  endswitch;

  if went then
    r.first := false;
    r.count := r.count - 1;
    if r.count = 0 then
      clear_request(r);
    elsif r.op = DELETE & !DELETE_ASCENDING then
      r.line := (r.line + LINES - 1) % LINES;
    else
      r.line := (r.line + 1) % LINES;
    endif;
  endif;
end;

-- One clock edge
procedure clock(present : boolean; t : ThreadId; o : Op; off : ByteId; a : 1..3);
var
  busy : array [BankId] of boolean;
  blocked : array [BankId] of boolean;
  lane_used : boolean;
  went : boolean;
  stopped_by_buffer : boolean;
  stopped_bank : BankId;
  new_edit : EditSlot;
  new_read : ReadSlot;
  new_edit3 : EditSlot;
  new_read3 : ReadSlot;
  new_merged : Entry;
  new_buffer : array [BankId] of Entry;
  new_residue : Line;
  old_line : Line;
  lines : array [Half] of Line;
  low : LineId;
  l : LineId;
  x : ByteId;
  drained : boolean;
  start_commit : boolean;
begin
  for k : BankId do
    busy[k] := false;
    if POSTED_WRITES then
      -- a full buffer must write this edge when the S4 line goes into it
      blocked[k] := buffer[k].valid & merged.valid & bank(merged.line) = k;
    else
      blocked[k] := merged.valid & bank(merged.line) = k;
    endif;
  endfor;
  lane_used := false;
  clear_edit(new_edit);
  clear_read(new_read);

  -- Start a commit once its thread has nothing in flight
  start_commit := false;
  if commit = WAITING then
    drained := !(walk.valid & walk.thread = 1)
             & !(edit2.valid & edit2.thread = 1)
             & !(edit3.valid & edit3.thread = 1)
             & !(merged.valid & merged.thread = 1);
    for k : BankId do
      if buffer[k].valid & buffer[k].thread = 1 then
        drained := false;
      endif;
    endfor;
    start_commit := drained;
  endif;

  -- Issue the commit line, the older source
  if commit = RUNNING then
    if blocked[bank(commit_line)] then
      assert commit_waited < WAIT_LIMIT - 1 "commit stream waits too long";
      commit_waited := commit_waited + 1;
    else
      busy[bank(commit_line)] := true;
      for b : Half do
        assert spec[1][commit_line][b] = UNKNOWN | mem[1][commit_line][b] = spec[1][commit_line][b]
          "commit reads a stale line";
      endfor;
      commit_waited := 0;
      if commit_line = commit_last then
        commit := DONE;
      else
        commit_line := commit_line + 1;
      endif;
    endif;
  elsif commit = WAITING then
    assert commit_waited < WAIT_LIMIT - 1 "commit never starts";
    commit_waited := commit_waited + 1;
  endif;
  if start_commit then
    commit := RUNNING;
  endif;

  -- Issue the background walk, then the request slot
  if walk.valid then
    try_issue(walk, busy, blocked, lane_used, new_edit, new_read, went, stopped_by_buffer, stopped_bank);
  endif;
  if slot.valid & !(walk.valid & slot.op != READ) then
    try_issue(slot, busy, blocked, lane_used, new_edit, new_read, went, stopped_by_buffer, stopped_bank);
    if went then
      waited := 0;
    else
      assert waited < WAIT_LIMIT - 1 "request waits too long";
      waited := waited + 1;
      if stopped_by_buffer then
        -- A read may wait for a write only after two reads of that bank on consecutive edges
        assert (history[stopped_bank][1] & history[stopped_bank][2])
             | (history[stopped_bank][2] & history[stopped_bank][3])
             | (history[stopped_bank][3] & history[stopped_bank][4])
          "a read waits for a write while consecutive reads hit different banks";
      endif;
    endif;
    if !WALK_HOLDS_SLOT & slot.valid & !slot.first & slot.op != READ then
      walk := slot;
      clear_request(slot);
    endif;
  endif;

  -- S4: merge the edit line
  clear_entry(new_merged);
  new_residue := residue;
  if edit3.valid then
    old_line := effective(edit3.thread, edit3.line, edit3.raw, edit3.source, edit3.forward);
    new_residue := old_line;
    if edit3.writes then
      new_merged.valid := true;
      new_merged.thread := edit3.thread;
      new_merged.line := edit3.target;
      new_merged.data := merge(edit3, old_line, residue);
    endif;
  endif;

  -- S4: align the read and check it against the sequential model
  if read3.valid then
    low := read3.offset / LINE_BYTES;
    lines[0] := effective(read3.thread, low, read3.raw[0], read3.source[0], read3.forward[0]);
    if read3.offset % LINE_BYTES = 1 then
      l := (low + 1) % LINES;
      lines[1] := effective(read3.thread, l, read3.raw[1], read3.source[1], read3.forward[1]);
    else
      lines[1] := lines[0];
    endif;
    for k : Half do
      x := (read3.offset + k) % WINDOW_BYTES;
      if x / LINE_BYTES = low then
        assert read3.expect[k] = UNKNOWN | lines[0][x % LINE_BYTES] = read3.expect[k] "read returns wrong data";
      else
        assert read3.expect[k] = UNKNOWN | lines[1][x % LINE_BYTES] = read3.expect[k] "read returns wrong data";
      endif;
    endfor;
  endif;

  -- S3: take the bank lines and load the forward registers
  new_edit3 := edit2;
  if edit2.valid then
    load_forward(edit2.thread, edit2.line, edit2.source, new_edit3.forward);
  endif;
  new_read3 := read2;
  if read2.valid then
    low := read2.offset / LINE_BYTES;
    load_forward(read2.thread, low, read2.source[0], new_read3.forward[0]);
    if read2.offset % LINE_BYTES = 1 then
      load_forward(read2.thread, (low + 1) % LINES, read2.source[1], new_read3.forward[1]);
    else
      new_read3.forward[1] := new_read3.forward[0];
    endif;
  endif;

  -- Write buffers: write a bank that is not read, then take the S4 line
  for k : BankId do
    new_buffer[k] := buffer[k];
    if POSTED_WRITES then
      if buffer[k].valid & !busy[k] then
        mem[buffer[k].thread][buffer[k].line] := buffer[k].data;
        clear_entry(new_buffer[k]);
      endif;
      if merged.valid & bank(merged.line) = k then
        assert !new_buffer[k].valid "write buffer overrun";
        new_buffer[k] := merged;
      endif;
    else
      if merged.valid & bank(merged.line) = k then
        assert !busy[k] "bank read and written on one edge";
        mem[merged.thread][merged.line] := merged.data;
      endif;
    endif;
  endfor;

  -- Bank read history
  for k : BankId do
    history[k][4] := history[k][3];
    history[k][3] := history[k][2];
    history[k][2] := history[k][1];
    history[k][1] := busy[k];
  endfor;

  edit3 := new_edit3;
  read3 := new_read3;
  edit2 := new_edit;
  read2 := new_read;
  merged := new_merged;
  buffer := new_buffer;
  residue := new_residue;

  -- Take a new request into S1
  if present & !slot.valid then
    accept(t, o, off, a);
  endif;
end;

startstate
begin
  for t : ThreadId do
    for z : ByteId do
      if z < FILL_HEAD_END + TAIL_COUNT then
        mem[t][z / LINE_BYTES][z % LINE_BYTES] := fill_symbol(t, z);
      else
        mem[t][z / LINE_BYTES][z % LINE_BYTES] := UNKNOWN;
      endif;
    endfor;
    head_end[t] := FILL_HEAD_END;
    closed[t] := false;
  endfor;
  spec := mem;
  issued := 0;
  clear_request(slot);
  clear_request(walk);
  clear_edit(edit2);
  clear_edit(edit3);
  clear_read(read2);
  clear_read(read3);
  clear_entry(merged);
  for k : BankId do
    clear_entry(buffer[k]);
    for d : 1..4 do
      history[k][d] := false;
    endfor;
  endfor;
  for b : Half do
    residue[b] := UNKNOWN;
  endfor;
  commit := IDLE;
  undefine commit_line;
  undefine commit_last;
  waited := 0;
  commit_waited := 0;
end;

-- Environment: one request, or none, at every edge

rule "idle edge"
  true
==>
begin
  clock(false, 0, READ, 0, 1);
end;

ruleset t : ThreadId; o : Op; off : ByteId; a : 1..3 do
  rule "request edge"
    issued < REQUESTS
    & !closed[t]
    & (o = READ -> a = 1)
    & (o = INSERT -> (a <= 2 & off <= head_end[t] & head_end[t] + TAIL_COUNT + a <= WINDOW_BYTES))
    & (o = DELETE -> (a <= 2 & off + a <= head_end[t]))
    & (o = COMMIT -> (t = 1 & off = 0 & a = 1))
  ==>
  begin
    clock(true, t, o, off, a);
  end;
endruleset;

-- Properties

invariant "banks hold the sequential result when the pipeline is empty"
  (!slot.valid & !walk.valid & !edit2.valid & !edit3.valid & !read2.valid & !read3.valid & !merged.valid
   & forall k : BankId do !buffer[k].valid endforall
   & commit != WAITING & commit != RUNNING)
  -> forall t : ThreadId do forall l : LineId do forall b : Half do
       spec[t][l][b] = UNKNOWN | mem[t][l][b] = spec[t][l][b]
     endforall endforall endforall;
