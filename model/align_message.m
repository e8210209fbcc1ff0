-- ===========================================================================
-- align_message.m
-- Tag aligner rules as branch messages
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- One tick is one quarter frame. The window and slot limit keep their ratio
-- to the frame (1,000 and 1,002 cycles against 255), and the release
-- tolerance of 2 cycles becomes one tick.
const
  FRAME       : 4;
  TOLERANCE   : 1;
  WINDOW      : 15;
  SLOT_LIMIT  : 16;
  DELAY_MAX   : 17;
  BEHIND      : 8;
  AHEAD       : 8;
  JUMP        : 10;
  LOSS_LIMIT  : 2;
  EVENTS      : 2;
  ENTRIES     : 6;
  HISTORY     : 6;
  SPAN        : 10;
  AGE_CAP     : 18;
  STALL_LIMIT : 6;
  LATE_MAX    : 3 * (WINDOW / FRAME + 1);

type
  side_t   : 0..1;
  tag_t    : 0..31;
  age_t    : 0..AGE_CAP;
  phase_t  : 0..FRAME-1;
  delay_t  : 0..DELAY_MAX;
  skew_t   : -WINDOW..WINDOW;
  count_t  : 0..ENTRIES;
  since_t  : 0..2*FRAME;
  miss_t   : 0..LOSS_LIMIT;
  event_t  : 0..EVENTS;
  stall_t  : 0..STALL_LIMIT;

  message_t : enum { NONE, START, BEAT, LAST, GAP };
  port_t    : enum { CLOSED, OPEN, IGNORED, STRAY };
  fate_t    : enum { WAITING, RELEASED, DROPPED, ABORTED };

  entry_t : record
    tag      : tag_t;
    age      : age_t;
    writing  : boolean;
    complete : boolean;
    fate     : fate_t;
    held     : boolean;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- far end and branches
  phase     : phase_t;
  history   : array [0..HISTORY-1] of tag_t;
  far_tag   : array [0..SPAN-1] of tag_t;
  left      : array [0..SPAN-1] of boolean;
  owed      : array [side_t] of array [0..SPAN-1] of boolean;
  jump_next : boolean;
  delay     : array [side_t] of delay_t;
  faded     : array [side_t] of boolean;
  beat      : array [side_t] of phase_t;
  sent_ago  : array [side_t] of 0..HISTORY;
  gap_next  : array [side_t] of boolean;
  reg_en    : array [side_t] of boolean;
  events    : event_t;

  -- aligner
  port      : array [side_t] of port_t;
  entry     : array [side_t] of array [0..ENTRIES-1] of entry_t;
  used      : array [side_t] of count_t;
  running   : boolean;
  last_tag  : tag_t;
  released  : array [0..BEHIND] of boolean;
  void_last : boolean;
  fresh     : boolean;
  skew      : skew_t;
  measured  : boolean;
  settled   : age_t;
  restarted : 0..WINDOW+FRAME+1;
  since     : since_t;
  late_run  : array [side_t] of 0..2;
  joined    : array [side_t] of boolean;
  miss      : array [side_t] of miss_t;
  enabled   : array [side_t] of boolean;
  stall     : array [side_t] of stall_t;
  seen      : array [side_t] of boolean;
  heard     : array [side_t] of boolean;
  measuring : boolean;
  clean     : boolean;
  late_seq  : array [side_t] of 0..LATE_MAX;

-- ---------------------------------------------------------------------------
-- Tag arithmetic
-- ---------------------------------------------------------------------------

function distance(a : tag_t; b : tag_t) : -16..15;
begin
  return ((a - b + 48) % 32) - 16;
end;

function later_side(x : side_t) : boolean;
begin
  -- strictly later by the measured skew (B minus A)
  return measured & ((x = 1 & skew > 0) | (x = 0 & skew < 0));
end;

-- The branches' delays differ by no more than the window
function in_window() : boolean;
begin
  return delay[1] - delay[0] <= WINDOW & delay[0] - delay[1] <= WINDOW;
end;

-- The other branch is enabled and has started a frame since the restart
function partner(x : side_t) : boolean;
begin
  return enabled[1-x] & seen[1-x];
end;

function magnitude(s : skew_t) : 0..WINDOW;
begin
  if s < 0 then
    return -s;
  endif;
  return s;
end;

-- Delays and skews worth trying: equal, within the tolerance, just beyond
-- it, one and two frames, the window and beyond.
function step(i : 0..7) : delay_t;
begin
  switch i
  case 0: return 0;
  case 1: return 1;
  case 2: return 2;
  case 3: return 5;
  case 4: return 9;
  case 5: return 15;
  case 6: return 16;
  else return 17;
  endswitch;
end;

-- Every stored tag is relative to the far end's current frame, so a new
-- far-end frame moves them all down by one.
procedure shift_tags(amount : 0..31);
begin
  for k : 0..HISTORY-1 do
    history[k] := (history[k] - amount + 32) % 32;
  endfor;
  for k : 0..SPAN-1 do
    far_tag[k] := (far_tag[k] - amount + 32) % 32;
  endfor;
  for x : side_t do
    for i : 0..ENTRIES-1 do
      if i < used[x] then
        entry[x][i].tag := (entry[x][i].tag - amount + 32) % 32;
      endif;
    endfor;
  endfor;
  if running then
    last_tag := (last_tag - amount + 32) % 32;
  endif;
end;

-- Far-end frame of a tag among the last SPAN, which every copy still in the
-- aligner comes from
function far_index(t : tag_t) : -1..SPAN-1;
begin
  for k : 0..SPAN-1 do
    if far_tag[k] = t then
      return k;
    endif;
  endfor;
  return -1;
end;

-- ---------------------------------------------------------------------------
-- Entry list, oldest first
-- ---------------------------------------------------------------------------

procedure remove_entry(x : side_t; i : 0..ENTRIES-1);
begin
  for k : 0..ENTRIES-2 do
    if k >= i & k + 1 < used[x] then
      entry[x][k] := entry[x][k+1];
    endif;
  endfor;
  used[x] := used[x] - 1;
  undefine entry[x][used[x]];
end;

procedure add_entry(x : side_t; t : tag_t);
begin
  if used[x] = ENTRIES then
    error "entry list full";
  endif;
  entry[x][used[x]].tag      := t;
  entry[x][used[x]].age      := 0;
  entry[x][used[x]].writing  := true;
  entry[x][used[x]].complete := false;
  entry[x][used[x]].fate     := WAITING;
  entry[x][used[x]].held     := false;
  used[x] := used[x] + 1;
end;

-- newest first, because an old entry can carry the same tag after a jump
function find_tag(x : side_t; t : tag_t) : -1..ENTRIES-1;
begin
  for k : 1..ENTRIES do
    if ENTRIES - k < used[x] then
      if entry[x][ENTRIES - k].tag = t then
        return ENTRIES - k;
      endif;
    endif;
  endfor;
  return -1;
end;

function was_released(t : tag_t) : boolean;
var d : -16..15;
begin
  d := distance(t, last_tag);
  if d > 0 | d < -BEHIND then
    return false;
  endif;
  return released[-d];
end;

-- A copy is dropped. The frame is lost when its partner, delivered within
-- the window, was dropped too and the tag never left. Frames within one
-- window of a sequence start are exempt, because either branch may still
-- carry the old sequence then.
procedure drop_copy(x : side_t; i : 0..ENTRIES-1);
var p : -1..ENTRIES-1;
begin
  entry[x][i].fate := DROPPED;
  entry[x][i].held := false;
  p := find_tag(1 - x, entry[x][i].tag);
  if p >= 0 then
    if entry[1-x][p].fate = DROPPED
       & restarted > WINDOW + FRAME
       & !was_released(entry[x][i].tag)
       & entry[1-x][p].age - entry[x][i].age <= WINDOW then
      error "frame delivered by both branches lost";
    endif;
  endif;
end;

-- A copy cut before its release leaves its frame to the other copy, which is
-- judged again by its own release time and marked held again if it waits.
procedure abort_copy(x : side_t; i : 0..ENTRIES-1);
var p : -1..ENTRIES-1;
begin
  entry[x][i].fate := ABORTED;
  entry[x][i].held := false;
  p := find_tag(1 - x, entry[x][i].tag);
  if p >= 0 then
    if entry[1-x][p].fate = WAITING then
      entry[1-x][p].held := false;
    endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Release
-- ---------------------------------------------------------------------------

procedure release_tag(t : tag_t);
var a : -1..ENTRIES-1;
var b : -1..ENTRIES-1;
var d : -16..15;
var was_held : boolean;
var f : -1..SPAN-1;
begin
  a := find_tag(0, t);
  b := find_tag(1, t);
  if a >= 0 then
    if entry[0][a].fate != WAITING then
      a := -1;
    endif;
  endif;
  if b >= 0 then
    if entry[1][b].fate != WAITING then
      b := -1;
    endif;
  endif;
  assert a >= 0 | b >= 0 "release without a copy";

  -- order, spacing
  d := distance(t, last_tag);
  assert (d >= 1 & d <= AHEAD) | (d = 0 & void_last) "release out of tag order";
  assert since >= FRAME "releases closer than one frame";

  -- A branch that has started nothing since the restart holds nothing back,
  -- unless a release of the old sequence held the first copy by the spacing
  if a >= 0 & b < 0 & !heard[1] & clean then
    assert entry[0][a].age = 0 "copy of a branch running alone left after its start";
  endif;
  if b >= 0 & a < 0 & !heard[0] & clean then
    assert entry[1][b].age = 0 "copy of a branch running alone left after its start";
  endif;

  -- latency of rule 3 unless held
  was_held := (a >= 0 & entry[0][a].held) | (b >= 0 & entry[1][b].held);
  if !was_held then
    if a >= 0 & b >= 0 then
      assert entry[0][a].age = 0 | entry[1][b].age = 0 "pair left after the later start";
    elsif a >= 0 then
      if !partner(0) then
        assert entry[0][a].age = 0 "copy without a partner left after its start";
      elsif !measured then
        -- waited for its partner, at most the slot limit
      elsif settled < entry[0][a].age then
        -- skew changed while the copy waited
      elsif later_side(0) then
        assert entry[0][a].age = 0 "later branch alone left late";
      else
        assert entry[0][a].age = magnitude(skew) + TOLERANCE "alone release off its timeline";
      endif;
    else
      if !partner(1) then
        assert entry[1][b].age = 0 "copy without a partner left after its start";
      elsif !measured then
        -- waited for its partner, at most the slot limit
      elsif settled < entry[1][b].age then
        -- skew changed while the copy waited
      elsif later_side(1) then
        assert entry[1][b].age = 0 "later branch alone left late";
      else
        assert entry[1][b].age = magnitude(skew) + TOLERANCE "alone release off its timeline";
      endif;
    endif;
  endif;

  -- every frame leaves once
  f := far_index(t);
  if f >= 0 then
    if left[f] then
      error "frame left twice";
    endif;
    left[f] := true;
    owed[0][f] := a < 0;
    owed[1][f] := b < 0;
  endif;
  void_last := false;

  -- tag history
  for k : 0..BEHIND do
    if BEHIND - k >= d then
      released[BEHIND - k] := released[BEHIND - k - d];
    else
      released[BEHIND - k] := false;
    endif;
  endfor;
  released[0] := true;
  last_tag := t;
  since := 0;
  stall[0] := 0;
  stall[1] := 0;
  measuring := false;

  -- copies, loss and enables
  if a >= 0 then
    entry[0][a].fate := RELEASED;
    entry[0][a].held := false;
    miss[0] := 0;
    late_run[0] := 0;
    late_seq[0] := 0;
  elsif miss[0] < LOSS_LIMIT then
    miss[0] := miss[0] + 1;
  endif;
  if b >= 0 then
    entry[1][b].fate := RELEASED;
    entry[1][b].held := false;
    miss[1] := 0;
    late_run[1] := 0;
    late_seq[1] := 0;
  elsif miss[1] < LOSS_LIMIT then
    miss[1] := miss[1] + 1;
  endif;
  enabled[0] := reg_en[0];
  enabled[1] := reg_en[1];

  -- copies of earlier tags can no longer leave in order
  for x : side_t do
    for i : 0..ENTRIES-1 do
      if i < used[x] then
        if entry[x][i].fate = WAITING & distance(entry[x][i].tag, t) < 0 then
          drop_copy(x, i);
        endif;
      endif;
    endfor;
  endfor;
end;

-- The other branch waits with a tag 1 to 8 ahead, so within a sequence the
-- partner can no longer come. The model leaves out the 2-cycle tolerance
-- after which the RTL drops such a copy instead.
function passed(x : side_t; i : 0..ENTRIES-1) : boolean;
var d : -16..15;
begin
  for k : 0..ENTRIES-1 do
    if k < used[1-x] then
      if entry[1-x][k].fate = WAITING then
        d := distance(entry[1-x][k].tag, entry[x][i].tag);
        if d >= 1 & d <= AHEAD then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- A copy that waits for its partner becomes ready at its timeline. A pair,
-- a copy of the later branch and a copy without a partner are ready at
-- once. While the skew is measured after a restart, a copy whose partner
-- has started a frame since then waits for it up to the slot limit unless
-- it is passed, and after a release the rest leave at once until a pair
-- measures the skew.
function ready(x : side_t; i : 0..ENTRIES-1) : boolean;
var p : -1..ENTRIES-1;
begin
  if entry[x][i].fate != WAITING then
    return false;
  endif;
  p := find_tag(1 - x, entry[x][i].tag);
  if p >= 0 then
    if entry[1-x][p].fate = WAITING then
      return true;
    endif;
  endif;
  if !partner(x) | later_side(x) then
    return true;
  endif;
  if !measured then
    return !measuring | entry[x][i].age >= SLOT_LIMIT | passed(x, i);
  endif;
  return entry[x][i].age >= magnitude(skew) + TOLERANCE;
end;

-- Frames leave in tag order, so only the lowest waiting tag can go.
procedure try_release();
var best : tag_t;
var found : boolean;
var go : boolean;
begin
  found := false;
  undefine best;
  for x : side_t do
    for i : 0..ENTRIES-1 do
      if i < used[x] then
        if entry[x][i].fate = WAITING then
          if !found then
            best := entry[x][i].tag;
            found := true;
          elsif distance(entry[x][i].tag, best) < 0 then
            best := entry[x][i].tag;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  go := false;
  if found & since >= FRAME then
    for x : side_t do
      for i : 0..ENTRIES-1 do
        if i < used[x] then
          if entry[x][i].tag = best & ready(x, i) then
            go := true;
          endif;
        endif;
      endfor;
    endfor;
  endif;
  if go then
    release_tag(best);
  endif;

  -- rule 4, phase held: ready copies that could not leave
  for x : side_t do
    for i : 0..ENTRIES-1 do
      if i < used[x] then
        if ready(x, i) then
          entry[x][i].held := true;
        endif;
      endif;
    endfor;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Sequence
-- ---------------------------------------------------------------------------

procedure start_sequence(x : side_t; t : tag_t);
begin
  -- Frames of the old sequence still waiting are discarded. The RTL releases
  -- them later, so the discard ends a stall as a release would.
  for y : side_t do
    for i : 0..ENTRIES-1 do
      if i < used[y] then
        if entry[y][i].fate = WAITING then
          entry[y][i].fate := DROPPED;
          entry[y][i].held := false;
          stall[0] := 0;
          stall[1] := 0;
        endif;
      endif;
    endfor;
  endfor;
  running := true;
  restarted := 0;
  void_last := false;
  last_tag := (t + 31) % 32;
  for k : 0..BEHIND do
    released[k] := false;
  endfor;
  measured := false;
  measuring := true;
  clean := since >= FRAME;
  undefine skew;
  undefine settled;
  joined[x] := true;
  joined[1-x] := false;
  late_run[0] := 0;
  late_run[1] := 0;
  miss[0] := 0;
  miss[1] := 0;
end;

-- Two late copies in a row: measure the skew again from the second one.
procedure measure_again(x : side_t; t : tag_t);
var p : -1..ENTRIES-1;
begin
  late_run[x] := 0;
  p := find_tag(1 - x, t);
  if p >= 0 then
    if entry[1-x][p].age <= WINDOW & entry[1-x][p].age > 0 then
      measured := true;
      if x = 1 then
        skew := entry[1-x][p].age;
      else
        skew := -entry[1-x][p].age;
      endif;
      settled := 0;
    endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Messages
-- ---------------------------------------------------------------------------

-- A release whose copies were all cut was suppressed, so its frame has not
-- left, no copy of its tag is late for it, and it spaces no release.
procedure check_void(x : side_t; i : 0..ENTRIES-1);
var p : -1..ENTRIES-1;
var f : -1..SPAN-1;
begin
  if !running then
    return;
  endif;
  if entry[x][i].fate != RELEASED | entry[x][i].tag != last_tag then
    return;
  endif;
  p := find_tag(1 - x, entry[x][i].tag);
  if p >= 0 then
    if entry[1-x][p].fate = RELEASED & (entry[1-x][p].complete | entry[1-x][p].writing) then
      return;
    endif;
  endif;
  void_last := true;
  released[0] := false;
  if since < FRAME then
    since := FRAME;
  endif;
  f := far_index(entry[x][i].tag);
  if f >= 0 then
    left[f] := false;
    owed[0][f] := false;
    owed[1][f] := false;
  endif;
end;

-- rule 6, a late copy of a branch in the sequence
procedure count_late(x : side_t; t : tag_t);
begin
  joined[x] := true;
  late_run[x] := late_run[x] + 1;
  if late_run[x] = 2 then
    measure_again(x, t);
  endif;
  -- within the window a branch pairs again after its delay last changed
  if in_window() & !faded[1-x] then
    if late_seq[x] = LATE_MAX then
      error "branch within the window never pairs again";
    endif;
    late_seq[x] := late_seq[x] + 1;
  endif;
end;

procedure on_start(x : side_t; t : tag_t);
var d : -16..15;
var p : -1..ENTRIES-1;
var i : 0..ENTRIES-1;
var f : -1..SPAN-1;
begin
  -- A start beat counts even on a disabled branch. The properties keep
  -- their own record of it.
  seen[x] := true;
  heard[x] := true;

  -- a new start inside a frame aborts it
  if port[x] = OPEN then
    i := used[x] - 1;
    entry[x][i].writing := false;
    if entry[x][i].fate = WAITING then
      abort_copy(x, i);
    else
      check_void(x, i);
    endif;
  endif;

  if !enabled[x] then
    port[x] := IGNORED;
    return;
  endif;

  if !running & fresh then
    -- the return after both branches were down forgets the other branch
    seen[1-x] := false;
    heard[1-x] := false;
    fresh := false;
  endif;

  -- rule 6, a copy of a frame that left without this branch, also across a restart
  f := far_index(t);
  if f >= 0 then
    if owed[x][f] then
      add_entry(x, t);
      port[x] := OPEN;
      entry[x][used[x]-1].fate := DROPPED;
      if running then
        count_late(x, t);
      endif;
      return;
    endif;
  endif;

  if !running then
    start_sequence(x, t);
    add_entry(x, t);
    port[x] := OPEN;
    return;
  endif;

  d := distance(t, last_tag);
  if (d < 0 & d >= -BEHIND) | (d = 0 & !void_last) then
    -- rule 6, late, though the branch is in the sequence
    add_entry(x, t);
    port[x] := OPEN;
    drop_copy(x, used[x] - 1);
    count_late(x, t);
  elsif d >= 0 & d <= AHEAD then
    joined[x] := true;
    p := find_tag(x, t);
    if p >= 0 then
      error "tag repeated on one branch";
    endif;
    add_entry(x, t);
    port[x] := OPEN;
    p := find_tag(1 - x, t);
    if p >= 0 then
      if entry[1-x][p].fate = WAITING & entry[1-x][p].age <= WINDOW then
        -- rule 3, pair forms
        measured := true;
        if x = 1 then
          skew := entry[1-x][p].age;
        else
          skew := -entry[1-x][p].age;
        endif;
        settled := 0;
      endif;
    endif;
  elsif !joined[x] then
    -- old sequence on the branch that has not joined
    add_entry(x, t);
    port[x] := OPEN;
    entry[x][used[x]-1].fate := DROPPED;
  else
    start_sequence(x, t);
    add_entry(x, t);
    port[x] := OPEN;
  endif;
end;

procedure on_beat(x : side_t; last : boolean);
var i : 0..ENTRIES-1;
begin
  switch port[x]
  case OPEN:
    if last then
      i := used[x] - 1;
      entry[x][i].writing := false;
      entry[x][i].complete := true;
      port[x] := CLOSED;
      -- a copy dropped as late waits for nothing
      if enabled[x] & joined[x] & stall[x] < STALL_LIMIT & entry[x][i].fate != DROPPED then
        stall[x] := stall[x] + 1;
      endif;
    endif;
  case IGNORED:
    if last then
      port[x] := CLOSED;
    endif;
  case STRAY:
    -- beats outside a frame
    if last then
      port[x] := CLOSED;
    endif;
  else
    error "beat without a frame";
  endswitch;
end;

-- A copy aborted after its release stays incomplete, so its branch counts
-- as failed for that frame.
procedure on_gap(x : side_t);
var i : 0..ENTRIES-1;
begin
  switch port[x]
  case OPEN:
    i := used[x] - 1;
    entry[x][i].writing := false;
    if entry[x][i].fate = WAITING then
      abort_copy(x, i);
    else
      check_void(x, i);
    endif;
    port[x] := STRAY;
  case IGNORED:
    port[x] := STRAY;
  case STRAY:
  case CLOSED:
    error "gap outside a frame";
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- One clock tick
-- ---------------------------------------------------------------------------

rule "tick"
  true
==>
var message : array [side_t] of message_t;
var start_tag : array [side_t] of tag_t;
var k : 0..HISTORY-1;
var waiting : boolean;
begin
  -- far end
  phase := (phase + 1) % FRAME;
  if phase = 0 then
    if jump_next then
      shift_tags(1 + JUMP);
      jump_next := false;
    else
      shift_tags(1);
    endif;
    for j : 1..HISTORY-1 do
      history[HISTORY - j] := history[HISTORY - j - 1];
    endfor;
    history[0] := 0;
    for j : 1..SPAN-1 do
      far_tag[SPAN - j] := far_tag[SPAN - j - 1];
      left[SPAN - j] := left[SPAN - j - 1];
      owed[0][SPAN - j] := owed[0][SPAN - j - 1];
      owed[1][SPAN - j] := owed[1][SPAN - j - 1];
    endfor;
    far_tag[0] := 0;
    left[0] := false;
    owed[0][0] := false;
    owed[1][0] := false;
    for x : side_t do
      if sent_ago[x] < HISTORY then
        sent_ago[x] := sent_ago[x] + 1;
      endif;
    endfor;
  endif;

  -- branches
  for x : side_t do
    message[x] := NONE;
    undefine start_tag[x];
    if faded[x] then
      if !isundefined(beat[x]) then
        message[x] := GAP;
        undefine beat[x];
      endif;
    elsif delay[x] >= phase & (delay[x] - phase) % FRAME = 0
          & (delay[x] - phase) / FRAME < sent_ago[x] then
      k := (delay[x] - phase) / FRAME;
      message[x] := START;
      start_tag[x] := history[k];
      sent_ago[x] := k;
      beat[x] := 0;
    elsif !isundefined(beat[x]) then
      beat[x] := beat[x] + 1;
      if gap_next[x] then
        message[x] := GAP;
        gap_next[x] := false;
      elsif beat[x] = FRAME - 1 then
        message[x] := LAST;
      else
        message[x] := BEAT;
      endif;
      if beat[x] = FRAME - 1 then
        undefine beat[x];
      endif;
    endif;
  endfor;

  -- ages, slot limit and retirement
  for x : side_t do
    for i : 0..ENTRIES-1 do
      if i < used[x] then
        if entry[x][i].age < AGE_CAP then
          entry[x][i].age := entry[x][i].age + 1;
        endif;
        if entry[x][i].fate = WAITING & entry[x][i].age > SLOT_LIMIT then
          drop_copy(x, i);
        endif;
      endif;
    endfor;
    for j : 0..ENTRIES-1 do
      if 0 < used[x] then
        if !entry[x][0].writing & entry[x][0].fate != WAITING
           & entry[x][0].age >= AGE_CAP then
          remove_entry(x, 0);
        endif;
      endif;
    endfor;
  endfor;
  if since < 2 * FRAME then
    since := since + 1;
  endif;
  if measured & settled < AGE_CAP then
    settled := settled + 1;
  endif;
  if running & restarted <= WINDOW + FRAME then
    restarted := restarted + 1;
  endif;

  -- messages, A before B
  for x : side_t do
    switch message[x]
    case START:
      on_start(x, start_tag[x]);
    case BEAT:
      on_beat(x, false);
    case LAST:
      on_beat(x, true);
    case GAP:
      on_gap(x);
    case NONE:
    endswitch;
  endfor;

  if !running then
    enabled[0] := reg_en[0];
    enabled[1] := reg_en[1];
  else
    try_release();
  endif;

  -- empty timeline slot
  waiting := false;
  for x : side_t do
    for i : 0..ENTRIES-1 do
      if i < used[x] then
        if entry[x][i].fate = WAITING then
          waiting := true;
        endif;
      endif;
    endfor;
  endfor;
  if running & since = 2 * FRAME & !waiting then
    since := FRAME;
    for x : side_t do
      if miss[x] < LOSS_LIMIT then
        miss[x] := miss[x] + 1;
      endif;
    endfor;
    enabled[0] := reg_en[0];
    enabled[1] := reg_en[1];
  endif;
  if running & !waiting
     & (miss[0] = LOSS_LIMIT | !enabled[0])
     & (miss[1] = LOSS_LIMIT | !enabled[1]) then
    -- both lost or disabled, the next frame starts a sequence
    running := false;
    fresh := true;
    void_last := false;
    undefine last_tag;
    undefine skew;
    undefine settled;
    undefine restarted;
    measured := false;
    for k : 0..BEHIND do
      undefine released[k];
    endfor;
  endif;

  -- no release can be due later than a frame plus the slot limit
  if stall[0] = STALL_LIMIT | stall[1] = STALL_LIMIT then
    error "frames delivered and nothing released";
  endif;
end;

-- ---------------------------------------------------------------------------
-- Branch and register events
-- ---------------------------------------------------------------------------

ruleset x : side_t do

  rule "loss"
    events < EVENTS & !faded[x]
  ==>
  begin
    faded[x] := true;
    events := events + 1;
  end;

  ruleset d : 0..7 do
    rule "return"
      events < EVENTS & faded[x]
    ==>
    begin
      faded[x] := false;
      delay[x] := step(d);
      events := events + 1;
      late_seq[0] := 0;
      late_seq[1] := 0;
    end;
  endruleset;

  ruleset g : 1..4 do
    rule "delay grows"
      events < EVENTS & !faded[x] & isundefined(beat[x]) & delay[x] + step(g) <= DELAY_MAX
    ==>
    begin
      delay[x] := delay[x] + step(g);
      events := events + 1;
      late_seq[0] := 0;
      late_seq[1] := 0;
    end;
  endruleset;

  rule "abort"
    events < EVENTS & !faded[x] & !isundefined(beat[x]) & !gap_next[x]
  ==>
  begin
    gap_next[x] := true;
    events := events + 1;
  end;

  rule "enable or disable"
    events < EVENTS
  ==>
  begin
    reg_en[x] := !reg_en[x];
    events := events + 1;
  end;

endruleset;

rule "tag jump"
  events < EVENTS & !jump_next
==>
begin
  jump_next := true;
  events := events + 1;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

-- The later branch starts at its delay, or is silent until it returns.
ruleset late : side_t; offset : 0..7; silent : boolean do
    startstate "both branches on"
    begin
      phase := FRAME - 1;
      for k : 0..HISTORY-1 do
        history[k] := (32 - k) % 32;
      endfor;
      for k : 0..SPAN-1 do
        far_tag[k] := (32 - k) % 32;
        left[k] := false;
        owed[0][k] := false;
        owed[1][k] := false;
      endfor;
      void_last := false;
      fresh := true;
      jump_next := false;
      if silent then
        delay[late] := 0;
      else
        delay[late] := step(offset);
      endif;
      delay[1-late] := 0;
      for x : side_t do
        faded[x] := silent & x = late;
        undefine beat[x];
        sent_ago[x] := HISTORY;
        gap_next[x] := false;
        reg_en[x] := true;
        port[x] := CLOSED;
        for i : 0..ENTRIES-1 do
          undefine entry[x][i];
        endfor;
        used[x] := 0;
        late_run[x] := 0;
        joined[x] := false;
        miss[x] := 0;
        enabled[x] := true;
        seen[x] := false;
        heard[x] := false;
        late_seq[x] := 0;
      endfor;
      measuring := true;
      clean := true;
      events := 0;
      running := false;
      undefine last_tag;
      for k : 0..BEHIND do
        undefine released[k];
      endfor;
      undefine skew;
      undefine settled;
      undefine restarted;
      measured := false;
      since := FRAME;
      stall[0] := 0;
      stall[1] := 0;
    end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "skew within the window"
  measured -> magnitude(skew) <= WINDOW;

invariant "no copy waits beyond the slot limit"
  forall x : side_t do
    forall i : 0..ENTRIES-1 do
      i < used[x] -> (entry[x][i].fate = WAITING -> entry[x][i].age <= SLOT_LIMIT)
    endforall
  endforall;
