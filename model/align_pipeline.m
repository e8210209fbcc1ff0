-- ===========================================================================
-- align_pipeline.m
-- Deskew slot tables and single-port schedule by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes, in cycles
-- ---------------------------------------------------------------------------

-- Word i of a frame is written 4i+6 cycles after its start beat at the
-- pins, and read 4i+7 cycles after its release.
const
  FRAME      : 255;
  WORDS      : 64;
  SLOTS      : 4;
  WRITE_AT   : 6;
  READ_AT    : 7;
  WINDOW     : 1000;
  TOLERANCE  : 2;
  SLOT_LIMIT : 1002;
  WAIT_MAX   : 2600;
  ID_MIN     : -12;
  ID_MAX     : 12;
  CHOICES    : 14;
  SILENT     : 3;
  AHEAD      : 8;
  LATE_MAX   : 3 * (WINDOW / FRAME + 1);

type
  side_t  : 0..1;
  slot_t  : 0..SLOTS-1;
  word_t  : 0..WORDS;
  id_t    : ID_MIN..ID_MAX;
  pos_t   : 0..FRAME-1;
  wage_t  : 0..WRITE_AT + 4*(WORDS-1);
  rage_t  : 0..READ_AT + 4*(WORDS-1);
  age_t   : 0..SLOT_LIMIT+1;
  wait_t  : 0..WAIT_MAX;
  skew_t  : -WINDOW..WINDOW;
  seen_t  : 0..WINDOW+1;

  engine_t : record
    slot : slot_t;
    id   : id_t;
    age  : wage_t;
  end;

  reader_t : record
    slot : slot_t;
    id   : id_t;
    age  : rage_t;
  end;

  -- current and previous occupant of a slot, by words written
  content_t : record
    id        : id_t;
    fill      : word_t;
    prev_id   : id_t;
    prev_fill : word_t;
  end;

  copy_t : record
    id   : id_t;
    age  : age_t;
    slot : slot_t;
  end;

  hold_t : record
    slot : slot_t;
    id   : id_t;
    word : 0..WORDS-1;
  end;

  start_t : record
    id  : id_t;
    age : seen_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- branches: A runs without gaps, B may slip or fade once
  a_pos     : pos_t;
  b_pos     : pos_t;
  b_wait    : wait_t;
  b_id      : id_t;
  b_last    : id_t;
  event     : boolean;

  -- memories
  writer    : array [side_t] of array [0..1] of engine_t;
  hold      : array [side_t] of hold_t;
  reader    : array [side_t] of array [0..1] of reader_t;
  content   : array [side_t] of array [slot_t] of content_t;
  next_slot : array [side_t] of slot_t;

  -- slot tables and release timeline
  waiting   : array [side_t] of array [slot_t] of copy_t;
  started   : array [side_t] of array [0..4] of start_t;
  running   : boolean;
  last_id   : id_t;
  skew      : skew_t;
  measured  : boolean;
  since     : 0..FRAME;
  late_run  : array [side_t] of 0..2;
  seen      : array [side_t] of boolean;
  measuring : boolean;
  b_offset  : -WAIT_MAX..WAIT_MAX;
  late_seq  : array [side_t] of 0..LATE_MAX;

-- ---------------------------------------------------------------------------
-- Scenario values
-- ---------------------------------------------------------------------------

-- Skews of B against A worth trying, in cycles: within the tolerance, one
-- packing period, about one frame, the [F2] pair, the window and beyond,
-- and the point where a slot is rewritten four frames later.
function choice(i : 0..CHOICES-1) : -WAIT_MAX..WAIT_MAX;
begin
  switch i
  case 0:  return 0;
  case 1:  return 2;
  case 2:  return 3;
  case 3:  return 5;
  case 4:  return 256;
  case 5:  return 700;
  case 6:  return -500;
  case 7:  return 998;
  case 8:  return 1000;
  case 9:  return 1001;
  case 10: return 1002;
  case 11: return 1003;
  case 12: return -1000;
  else     return -1001;
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- Ids and lookups
-- ---------------------------------------------------------------------------

function older(i : id_t) : id_t;
begin
  if i = ID_MIN then
    return ID_MIN;
  endif;
  return i - 1;
end;

-- A new frame on A: every id moves down by one.
procedure renumber();
begin
  if !isundefined(b_id) then b_id := older(b_id); endif;
  if !isundefined(b_last) then b_last := older(b_last); endif;
  if running then last_id := older(last_id); endif;
  for x : side_t do
    for e : 0..1 do
      if !isundefined(writer[x][e].id) then
        writer[x][e].id := older(writer[x][e].id);
      endif;
    endfor;
    if !isundefined(hold[x].id) then
      hold[x].id := older(hold[x].id);
    endif;
    for e : 0..1 do
      if !isundefined(reader[x][e].id) then
        reader[x][e].id := older(reader[x][e].id);
      endif;
    endfor;
    for s : slot_t do
      if !isundefined(content[x][s].id) then
        content[x][s].id := older(content[x][s].id);
      endif;
      if !isundefined(content[x][s].prev_id) then
        content[x][s].prev_id := older(content[x][s].prev_id);
      endif;
      if !isundefined(waiting[x][s].id) then
        waiting[x][s].id := older(waiting[x][s].id);
      endif;
    endfor;
    for k : 0..4 do
      if !isundefined(started[x][k].id) then
        started[x][k].id := older(started[x][k].id);
      endif;
    endfor;
  endfor;
end;

function start_age(x : side_t; n : id_t) : -1..WINDOW+1;
begin
  for k : 0..4 do
    if !isundefined(started[x][k].id) then
      if started[x][k].id = n then
        return started[x][k].age;
      endif;
    endif;
  endfor;
  return -1;
end;

function copy_of(x : side_t; n : id_t) : -1..SLOTS-1;
begin
  for s : slot_t do
    if !isundefined(waiting[x][s].id) then
      if waiting[x][s].id = n then
        return s;
      endif;
    endif;
  endfor;
  return -1;
end;

function later_side(x : side_t) : boolean;
begin
  return measured & ((x = 1 & skew > 0) | (x = 0 & skew < 0));
end;

function magnitude(s : skew_t) : 0..WINDOW;
begin
  if s < 0 then
    return -s;
  endif;
  return s;
end;

-- ---------------------------------------------------------------------------
-- Memory port
-- ---------------------------------------------------------------------------

procedure write_word(x : side_t; s : slot_t; n : id_t; i : 0..WORDS-1);
begin
  if i = 0 then
    if isundefined(content[x][s].id) then
      undefine content[x][s].prev_id;
      undefine content[x][s].prev_fill;
    else
      content[x][s].prev_id := content[x][s].id;
      content[x][s].prev_fill := content[x][s].fill;
    endif;
    content[x][s].id := n;
    content[x][s].fill := 0;
  endif;
  assert content[x][s].id = n & content[x][s].fill = i "words written out of order";
  content[x][s].fill := i + 1;
end;

procedure read_word(x : side_t; s : slot_t; n : id_t; i : 0..WORDS-1);
var intact : boolean;
begin
  intact := false;
  if !isundefined(content[x][s].id) then
    if content[x][s].id = n & i < content[x][s].fill then
      intact := true;
    endif;
  endif;
  if !intact & !isundefined(content[x][s].prev_id) then
    if content[x][s].prev_id = n & i >= content[x][s].fill & i < content[x][s].prev_fill then
      intact := true;
    endif;
  endif;
  if !intact then
    error "read returns a word that is not the frame's";
  endif;
end;

-- One access per cycle. The read goes first and a write that meets it
-- waits one cycle in the holding register.
procedure memory_cycle(x : side_t);
var want_read : boolean;
var want_write : boolean;
var ws : slot_t;
var rs : slot_t;
var rid : id_t;
var ri : 0..WORDS-1;
var wid : id_t;
var wi : 0..WORDS-1;
var count : 0..2;
begin
  want_read := false;
  for e : 0..1 do
    if !isundefined(reader[x][e].age) then
      if reader[x][e].age >= READ_AT & (reader[x][e].age - READ_AT) % 4 = 0 then
        assert !want_read "two reads due in one cycle";
        want_read := true;
        rs := reader[x][e].slot;
        rid := reader[x][e].id;
        ri := (reader[x][e].age - READ_AT) / 4;
      endif;
    endif;
  endfor;

  count := 0;
  want_write := false;
  for e : 0..1 do
    if !isundefined(writer[x][e].age) then
      if writer[x][e].age >= WRITE_AT & (writer[x][e].age - WRITE_AT) % 4 = 0 then
        count := count + 1;
        want_write := true;
        ws := writer[x][e].slot;
        wid := writer[x][e].id;
        wi := (writer[x][e].age - WRITE_AT) / 4;
      endif;
    endif;
  endfor;
  assert count <= 1 "two writes due in one cycle";

  if !isundefined(hold[x].id) then
    -- held write goes now
    assert !want_read "held write meets a read";
    assert !want_write "held write meets the next write";
    write_word(x, hold[x].slot, hold[x].id, hold[x].word);
    undefine hold[x];
  elsif want_read then
    read_word(x, rs, rid, ri);
    if want_write then
      hold[x].slot := ws;
      hold[x].id := wid;
      hold[x].word := wi;
    endif;
  elsif want_write then
    write_word(x, ws, wid, wi);
  endif;
end;

procedure advance_engines(x : side_t);
begin
  for e : 0..1 do
    if !isundefined(writer[x][e].age) then
      if writer[x][e].age = WRITE_AT + 4*(WORDS-1) then
        undefine writer[x][e];
      else
        writer[x][e].age := writer[x][e].age + 1;
      endif;
    endif;
  endfor;
  for e : 0..1 do
    if !isundefined(reader[x][e].age) then
      if reader[x][e].age = READ_AT + 4*(WORDS-1) then
        undefine reader[x][e];
      else
        reader[x][e].age := reader[x][e].age + 1;
      endif;
    endif;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Release timeline
-- ---------------------------------------------------------------------------

procedure release(n : id_t);
var s : -1..SLOTS-1;
begin
  -- a branch that has started nothing holds the other one's copies back by nothing
  for x : side_t do
    s := copy_of(x, n);
    if s >= 0 & copy_of(1 - x, n) < 0 & !seen[1-x] then
      assert waiting[x][s].age = 0 "copy of a branch running alone left after its start";
    endif;
  endfor;

  for x : side_t do
    s := copy_of(x, n);
    if s >= 0 then
      if isundefined(reader[x][0].age) then
        reader[x][0].slot := s;
        reader[x][0].id := n;
        reader[x][0].age := 0;
      elsif isundefined(reader[x][1].age) then
        reader[x][1].slot := s;
        reader[x][1].id := n;
        reader[x][1].age := 0;
      else
        error "no free read engine";
      endif;
      undefine waiting[x][s];
      late_run[x] := 0;
      late_seq[x] := 0;
    endif;
  endfor;
  last_id := n;
  since := 0;
  measuring := false;

  -- earlier ids can no longer leave in order
  for x : side_t do
    for t : slot_t do
      if !isundefined(waiting[x][t].id) then
        if waiting[x][t].id < n then
          undefine waiting[x][t];
        endif;
      endif;
    endfor;
  endfor;
end;

-- The other branch waits with an id 1 to 8 ahead, so the partner can no
-- longer come. The RTL's 2-cycle tolerance for this is left out.
function passed(x : side_t; s : slot_t) : boolean;
begin
  for t : slot_t do
    if !isundefined(waiting[1-x][t].id) then
      if waiting[1-x][t].id > waiting[x][s].id & waiting[1-x][t].id <= waiting[x][s].id + AHEAD then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A pair, a copy of the later branch and a copy whose other branch has
-- started nothing are ready at once. Until a pair measures the skew, the
-- first copy waits up to the slot limit for a partner that has started,
-- and after a release the rest leave at once.
function ready(x : side_t; s : slot_t) : boolean;
var p : -1..SLOTS-1;
begin
  if isundefined(waiting[x][s].id) then
    return false;
  endif;
  p := copy_of(1 - x, waiting[x][s].id);
  if p >= 0 | !seen[1-x] | later_side(x) then
    return true;
  endif;
  if !measured then
    return !measuring | waiting[x][s].age >= SLOT_LIMIT | passed(x, s);
  endif;
  return waiting[x][s].age >= magnitude(skew) + TOLERANCE;
end;

-- Frames leave in order, so only the lowest waiting id can go.
procedure try_release();
var best : id_t;
var found : boolean;
var go : boolean;
begin
  found := false;
  undefine best;
  for x : side_t do
    for s : slot_t do
      if !isundefined(waiting[x][s].id) then
        if !found then
          best := waiting[x][s].id;
          found := true;
        elsif waiting[x][s].id < best then
          best := waiting[x][s].id;
        endif;
      endif;
    endfor;
  endfor;
  go := false;
  if found & since >= FRAME then
    for x : side_t do
      for s : slot_t do
        if ready(x, s) then
          if waiting[x][s].id = best then
            go := true;
          endif;
        endif;
      endfor;
    endfor;
  endif;
  if go then
    release(best);
  endif;
end;

procedure record_start(x : side_t; n : id_t);
begin
  for k : 1..4 do
    started[x][5 - k] := started[x][4 - k];
  endfor;
  started[x][0].id := n;
  started[x][0].age := 0;
end;

procedure on_start(x : side_t; n : id_t);
var p : -1..SLOTS-1;
var s : slot_t;
var age : -1..WINDOW+1;
begin
  record_start(x, n);
  seen[x] := true;

  if running then
    if n <= last_id then
      -- late: nothing is written
      if b_offset <= WINDOW & b_offset >= -WINDOW then
        if late_seq[x] = LATE_MAX then
          error "branch within the window never pairs again";
        endif;
        late_seq[x] := late_seq[x] + 1;
      endif;
      late_run[x] := late_run[x] + 1;
      if late_run[x] = 2 then
        late_run[x] := 0;
        age := start_age(1 - x, n);
        if age > 0 & age <= WINDOW then
          measured := true;
          if x = 1 then skew := age; else skew := -age; endif;
        endif;
      endif;
      return;
    endif;
  else
    running := true;
    measuring := true;
    last_id := n - 1;
  endif;

  -- slot by round robin, written from the start beat on
  s := next_slot[x];
  next_slot[x] := (s + 1) % SLOTS;
  if !isundefined(waiting[x][s].id) then
    error "slot of a waiting frame written again";
  endif;
  for e : 0..1 do
    if isundefined(writer[x][e].age) then
      writer[x][e].slot := s;
      writer[x][e].id := n;
      writer[x][e].age := 0;
      waiting[x][s].id := n;
      waiting[x][s].age := 0;
      waiting[x][s].slot := s;
      return;
    endif;
  endfor;
  error "no free write engine";
end;

procedure pair_check(x : side_t; n : id_t);
var p : -1..SLOTS-1;
begin
  if copy_of(x, n) < 0 then
    return;
  endif;
  p := copy_of(1 - x, n);
  if p >= 0 then
    if waiting[1-x][p].age <= WINDOW then
      measured := true;
      if x = 1 then
        skew := waiting[1-x][p].age;
      else
        skew := -waiting[1-x][p].age;
      endif;
    endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- One cycle
-- ---------------------------------------------------------------------------

rule "cycle"
  true
==>
var a_start : boolean;
var b_start : boolean;
begin
  -- ages and slot limit
  for x : side_t do
    for s : slot_t do
      if !isundefined(waiting[x][s].age) then
        waiting[x][s].age := waiting[x][s].age + 1;
        if waiting[x][s].age > SLOT_LIMIT then
          undefine waiting[x][s];
        endif;
      endif;
    endfor;
    for k : 0..4 do
      if !isundefined(started[x][k].age) then
        if started[x][k].age <= WINDOW then
          started[x][k].age := started[x][k].age + 1;
        endif;
      endif;
    endfor;
  endfor;
  if since < FRAME then
    since := since + 1;
  endif;

  -- start beats
  a_start := a_pos = FRAME - 1;
  if a_start then
    a_pos := 0;
    renumber();
  else
    a_pos := a_pos + 1;
  endif;
  b_start := false;
  if !isundefined(b_pos) then
    if b_pos = FRAME - 1 then
      undefine b_pos;
    else
      b_pos := b_pos + 1;
    endif;
  endif;
  if !isundefined(b_wait) then
    if b_wait = 0 then
      b_start := true;
      undefine b_wait;
    else
      b_wait := b_wait - 1;
    endif;
  endif;

  if a_start then
    on_start(0, 0);
  endif;
  if b_start then
    assert isundefined(b_pos) "B starts inside its frame";
    b_pos := 0;
    b_last := b_id;
    on_start(1, b_id);
    if b_id < ID_MAX then
      b_id := b_id + 1;
    endif;
    if b_pos = 0 then
      -- gapless unless an event moves the next start
      b_wait := FRAME - 1;
    endif;
  endif;
  if a_start then
    pair_check(0, 0);
  endif;
  if b_start then
    pair_check(1, b_last);
  endif;

  try_release();

  -- memories act on this cycle's schedule, then the engines move on
  for x : side_t do
    memory_cycle(x);
    advance_engines(x);
  endfor;
end;

-- ---------------------------------------------------------------------------
-- B slips once: a gap of some cycles, or a fade and a return at a new skew
-- ---------------------------------------------------------------------------

ruleset g : 0..CHOICES-1 do
  rule "B slips later"
    !event & !isundefined(b_pos) & choice(g) > 0 & choice(g) <= 600
    & b_pos = FRAME - 1
  ==>
  begin
    event := true;
    b_wait := choice(g);
    b_offset := b_offset + choice(g);
    late_seq[0] := 0;
    late_seq[1] := 0;
  end;
endruleset;

ruleset r : 0..CHOICES-1 do
  rule "B fades and returns"
    !event & !isundefined(b_pos) & b_pos = FRAME - 1
  ==>
  var n : id_t;
  var due : -2*WAIT_MAX..2*WAIT_MAX;
  begin
    event := true;
    -- first frame after the last one that is still to start
    n := b_last + 1;
    due := FRAME * n - a_pos + choice(r);
    while due < 1 do
      n := n + 1;
      due := due + FRAME;
    endwhile;
    b_id := n;
    b_wait := due - 1;
    b_offset := choice(r);
    late_seq[0] := 0;
    late_seq[1] := 0;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Start: A's first frame begins on the first cycle, B at its skew, or B
-- silent for the first frames and then at its skew
-- ---------------------------------------------------------------------------

ruleset i : 0..CHOICES-1; silent : boolean do
  startstate "skew"
  var n : id_t;
  var due : -WAIT_MAX..2*WAIT_MAX;
  begin
    a_pos := FRAME - 1;
    undefine b_pos;
    -- ids count from A's first frame, which becomes id 0 when it starts
    n := 0;
    due := choice(i);
    while due < 0 do
      n := n + 1;
      due := due + FRAME;
    endwhile;
    b_id := n + 1;
    b_wait := due;
    if silent then
      b_id := b_id + SILENT;
      b_wait := b_wait + SILENT * FRAME;
    endif;
    b_offset := choice(i);
    undefine b_last;
    event := false;
    for x : side_t do
      for e : 0..1 do
        undefine writer[x][e];
      endfor;
      undefine hold[x];
      for e : 0..1 do
        undefine reader[x][e];
      endfor;
      for s : slot_t do
        undefine content[x][s];
        undefine waiting[x][s];
      endfor;
      for k : 0..4 do
        undefine started[x][k];
      endfor;
      next_slot[x] := 0;
      late_run[x] := 0;
      seen[x] := false;
      late_seq[x] := 0;
    endfor;
    measuring := true;
    running := false;
    undefine last_id;
    undefine skew;
    measured := false;
    since := FRAME;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no copy waits beyond the slot limit"
  forall x : side_t do
    forall s : slot_t do
      !isundefined(waiting[x][s].age) -> waiting[x][s].age <= SLOT_LIMIT
    endforall
  endforall;
