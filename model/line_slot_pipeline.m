-- ----------------------------------------------------------------------------
-- line_slot_pipeline.m   Segment allocator and copy selection by cycle
-- ----------------------------------------------------------------------------
--
-- One step is 32 core cycles, so a line of 1,312 cycles is 41 steps, its
-- data 31 steps, the deadline 65 steps after the reference's line start,
-- and a segment is read in 8 steps. Path A leads B by a fixed skew of 0 to
-- 20 steps (0 to 640 cycles). Both paths stay admitted. A is the reference,
-- or B when it trails A by at most 4 steps, as when B is the reference and
-- its line 0 comes less than 128 cycles after A's. The blank end comes 0 or
-- 9 steps after the line start, and the reader may run 8 steps (256 cycles)
-- late. Segment requests within one step stand for requests in one cycle.
-- Left out: pixel words, the write queues and bank arbitration, vertical
-- blanking and admission, MSA comparison, path drop, incomplete lines, and
-- the lowest-free order of allocation (segments are renamed after every
-- step).

const
  LINE          : 41;
  DATA          : 31;
  DEADLINE      : 65;
  READ_SEGMENT  : 8;
  SKEW_MAX      : 20;
  LEAD_SKEW_MAX : 4;
  EXTRA         : 8;
  COPY_SEGMENTS : 4;
  SEGMENTS      : 14;
  SLOTS         : 3;

type
  path_t     : 0..1;
  time_t     : 0..LINE-1;
  skew_t     : 0..SKEW_MAX;
  slot_t     : 0..SLOTS-1;
  tag_t      : 0..SLOTS-1;
  part_t     : 0..COPY_SEGMENTS-1;
  held_t     : 0..COPY_SEGMENTS;
  segment_t  : 0..SEGMENTS-1;
  count_t    : 0..SEGMENTS;

  -- Line CRC packet of one copy: early just after the data, late just
  -- before the next blank end, or never
  outcome_t  : enum { PASS_EARLY, PASS_LATE, FAIL_EARLY, NEVER };

  copy_state_t : enum { EMPTY, FILLING, COMPLETE, SELECTED };

  result_t : enum { NONE, PASS, FAIL, MISSING };

  copy_t : record
    state    : copy_state_t;
    result   : result_t;
    outcome  : outcome_t;
    held     : held_t;
    read     : held_t;
    segment  : array [part_t] of segment_t;
  end;

  line_state_t : enum { IDLE, PENDING, CHOSEN, BLACK };

  line_entry_t : record
    state    : line_state_t;
    chosen   : path_t;
    awaited  : array [path_t] of boolean;
    settled  : boolean;
  end;

  owner_t : record
    valid    : boolean;
    path     : path_t;
    slot     : slot_t;
    part     : part_t;
  end;

var
  skew       : skew_t;
  blank      : 0..9;
  extra      : 0..EXTRA;
  primary    : path_t;
  reference  : path_t;
  time       : time_t;
  tag        : array [path_t] of tag_t;
  choosing   : array [path_t] of boolean;
  request    : array [path_t] of boolean;
  copies     : array [path_t] of array [slot_t] of copy_t;
  lines      : array [slot_t] of line_entry_t;
  free       : array [segment_t] of boolean;
  owner      : array [segment_t] of owner_t;
  reading    : boolean;
  read_tag   : tag_t;
  read_path  : path_t;
  read_black : boolean;
  started    : boolean;
  primed     : boolean;
  warm       : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function slot_of(t : tag_t) : slot_t;
begin
  return t % SLOTS;
end;

function next_tag(t : tag_t) : tag_t;
begin
  return (t + 1) % SLOTS;
end;

function previous_tag(t : tag_t) : tag_t;
begin
  return (t + SLOTS - 1) % SLOTS;
end;

-- Position of path p within its own line
function position(p : path_t) : time_t;
begin
  if p = 0 then
    return time;
  endif;
  return (time + LINE - skew) % LINE;
end;

function segment_time(k : part_t) : 0..DATA;
begin
  return (DATA * k) / COPY_SEGMENTS;
end;

function in_use() : count_t;
var n : count_t;
begin
  n := 0;
  for s : segment_t do
    if !free[s] then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- ============================================================================
-- Tables
-- ============================================================================

procedure release(p : path_t; n : slot_t);
begin
  for k : part_t do
    if copies[p][n].read <= k & k < copies[p][n].held then
      alias s : copies[p][n].segment[k] do
        assert owner[s].valid & owner[s].path = p & owner[s].slot = n
               & owner[s].part = k "segment freed by a copy that does not hold it";
        free[s] := true;
        undefine owner[s];
        owner[s].valid := false;
      end;
    endif;
  end;
  copies[p][n].state := EMPTY;
  copies[p][n].held := 0;
  copies[p][n].read := 0;
  undefine copies[p][n].segment;
  undefine copies[p][n].result;
  undefine copies[p][n].outcome;
end;

procedure allocate(p : path_t);
var n : slot_t;
    found : boolean;
begin
  n := slot_of(tag[p]);
  assert copies[p][n].state = FILLING "segment request outside a line";
  found := false;
  for s : segment_t do
    if !found & free[s] then
      found := true;
      free[s] := false;
      owner[s].valid := true;
      owner[s].path := p;
      owner[s].slot := n;
      owner[s].part := copies[p][n].held;
      copies[p][n].segment[copies[p][n].held] := s;
      copies[p][n].held := copies[p][n].held + 1;
    endif;
  end;
  assert found "segment overflow";
end;

procedure select(n : slot_t);
var other : path_t;
    chosen : path_t;
    black : boolean;
begin
  other := 1 - primary;
  black := false;
  if copies[primary][n].state = COMPLETE & copies[primary][n].result = PASS then
    chosen := primary;
  elsif copies[other][n].state = COMPLETE & copies[other][n].result = PASS then
    chosen := other;
  elsif copies[primary][n].state = COMPLETE then
    chosen := primary;
  elsif copies[other][n].state = COMPLETE then
    chosen := other;
  else
    black := true;
  endif;

  for p : path_t do
    if !black & p = chosen then
      copies[p][n].state := SELECTED;
    else
      assert copies[p][n].state != FILLING "copy freed while it is written";
      if copies[p][n].state != EMPTY then
        release(p, n);
      endif;
    endif;
  end;

  undefine lines[n].awaited;
  undefine lines[n].settled;
  if black then
    lines[n].state := BLACK;
    undefine lines[n].chosen;
  else
    lines[n].state := CHOSEN;
    lines[n].chosen := chosen;
  endif;
end;

-- The result takes effect in the line table one cycle later
procedure settle(p : path_t; n : slot_t; result : result_t);
begin
  assert copies[p][n].result = NONE "second result for one copy";
  copies[p][n].result := result;
  undefine copies[p][n].outcome;
  if lines[n].state = PENDING then
    lines[n].awaited[p] := false;
    if !lines[n].awaited[0] & !lines[n].awaited[1] then
      lines[n].settled := true;
    endif;
  endif;
end;

-- ============================================================================
-- Segment renaming
-- ============================================================================

-- Free segments are interchangeable, so after every step the segments are
-- renamed in table order. The tables are checked against the owners first,
-- because the renaming would hide a segment held twice or lost.
procedure rename_segments();
var index : 0..SEGMENTS;
    listed : array [segment_t] of boolean;
begin
  for s : segment_t do
    listed[s] := false;
  end;
  for p : path_t do
    for n : slot_t do
      for k : part_t do
        if copies[p][n].read <= k & k < copies[p][n].held then
          alias s : copies[p][n].segment[k] do
            assert !listed[s] "segment held twice";
            assert !free[s] "free segment held by a copy";
            assert owner[s].valid & owner[s].path = p & owner[s].slot = n
                   & owner[s].part = k "segment owner does not match its copy";
            listed[s] := true;
          end;
        endif;
      end;
    end;
  end;
  for s : segment_t do
    assert listed[s] | free[s] "segment lost";
  end;

  index := 0;
  for p : path_t do
    for n : slot_t do
      for k : part_t do
        if copies[p][n].read <= k & k < copies[p][n].held then
          copies[p][n].segment[k] := index;
          index := index + 1;
        endif;
      end;
    end;
  end;
  for s : segment_t do
    if s < index then
      free[s] := false;
    else
      free[s] := true;
      undefine owner[s];
      owner[s].valid := false;
    endif;
  end;
  for p : path_t do
    for n : slot_t do
      for k : part_t do
        if copies[p][n].read <= k & k < copies[p][n].held then
          alias s : copies[p][n].segment[k] do
            owner[s].valid := true;
            owner[s].path := p;
            owner[s].slot := n;
            owner[s].part := k;
          end;
        endif;
      end;
    end;
  end;
end;

-- ============================================================================
-- One step
-- ============================================================================

rule "step"
  !choosing[0] & !choosing[1]
==>
var position_now : time_t;
    n : slot_t;
    m : slot_t;
    want : array [path_t] of boolean;
    settled_before : array [slot_t] of boolean;
    read_start : boolean;
begin
  -- Selections due from results of the step before
  for k : slot_t do
    settled_before[k] := false;
    if lines[k].state = PENDING then
      settled_before[k] := lines[k].settled;
    endif;
  end;

  -- Source events of each path
  for p : path_t do
    want[p] := false;
    position_now := position(p);
    n := slot_of(tag[p]);

    if position_now = 0 & (p = 0 | started) then
      if p = 0 then
        started := true;
      endif;
      if p = reference then
        warm := primed;
        primed := true;
      endif;
      tag[p] := next_tag(tag[p]);
      n := slot_of(tag[p]);
      assert copies[p][n].state = EMPTY "line start on a copy slot in use";
      copies[p][n].state := FILLING;
      copies[p][n].result := NONE;
      copies[p][n].held := 0;
      switch lines[n].state
        case IDLE:
          lines[n].state := PENDING;
          lines[n].awaited[0] := true;
          lines[n].awaited[1] := true;
          lines[n].settled := false;
        case PENDING:
        else
          error "line start on a line slot in use";
      endswitch;
    endif;

    if copies[p][n].state = FILLING then
      for k : part_t do
        if position_now = blank + segment_time(k) then
          want[p] := true;
        endif;
      end;
      if position_now = blank + DATA then
        assert copies[p][n].held = COPY_SEGMENTS "complete copy short of segments";
        copies[p][n].state := COMPLETE;
        choosing[p] := true;
      endif;
    endif;

    -- Results of the line before: late packets and blank end
    m := slot_of(previous_tag(tag[p]));
    if copies[p][m].state = COMPLETE | copies[p][m].state = SELECTED then
      if copies[p][m].result = NONE then
        if position_now + 1 = blank then
          if copies[p][m].outcome = PASS_LATE then
            settle(p, m, PASS);
          endif;
        elsif position_now = blank then
          settle(p, m, MISSING);
        endif;
      endif;
    endif;

    -- Early packets of this line, or late ones when there is no blanking
    if copies[p][n].state = COMPLETE & copies[p][n].result = NONE then
      if position_now = blank + DATA + 1 then
        if copies[p][n].outcome = PASS_EARLY then
          settle(p, n, PASS);
        elsif copies[p][n].outcome = FAIL_EARLY then
          settle(p, n, FAIL);
        endif;
      endif;
      if blank = 0 & position_now = LINE - 1 then
        if copies[p][n].outcome = PASS_LATE then
          settle(p, n, PASS);
        endif;
      endif;
    endif;
  end;

  -- Allocator, one request per cycle, path A first
  for p : path_t do
    request[p] := request[p] | want[p];
  end;
  if request[0] then
    allocate(0);
    request[0] := false;
  elsif request[1] then
    allocate(1);
    request[1] := false;
  endif;

  -- Selection one cycle after the last result
  for k : slot_t do
    if settled_before[k] then
      select(k);
    endif;
  end;

  -- Reader: deadline, then one segment every READ_SEGMENT steps
  read_start := warm & position(reference) = DEADLINE - LINE + extra;
  if reading then
    n := slot_of(read_tag);
    for k : part_t do
      if position(reference) = (DEADLINE - LINE + extra + READ_SEGMENT * (k + 1)) % LINE then
        if !read_black then
          alias s : copies[read_path][n].segment[k] do
            assert owner[s].valid & owner[s].path = read_path
                   & owner[s].slot = n & owner[s].part = k
                   "reader on a segment it does not own";
            free[s] := true;
            undefine owner[s];
            owner[s].valid := false;
          end;
          copies[read_path][n].read := k + 1;
        endif;
        if k = COPY_SEGMENTS - 1 then
          if !read_black then
            release(read_path, n);
          endif;
          lines[n].state := IDLE;
          undefine lines[n].chosen;
          reading := false;
          undefine read_path;
          undefine read_black;
          undefine read_tag;
        endif;
      endif;
    end;
  endif;

  if read_start then
    assert !reading "reader still on the line before";
    read_tag := previous_tag(tag[reference]);
    n := slot_of(read_tag);
    if lines[n].state = PENDING then
      select(n);
    endif;
    assert lines[n].state = CHOSEN | lines[n].state = BLACK "no selection at the deadline";
    reading := true;
    if lines[n].state = CHOSEN then
      read_black := false;
      read_path := lines[n].chosen;
      alias c : copies[read_path][n] do
        assert c.state = SELECTED & c.held = COPY_SEGMENTS "reader on a copy that is not whole";
      end;
    else
      read_black := true;
    endif;
  endif;

  rename_segments();
  time := (time + 1) % LINE;
end;

ruleset p : path_t; outcome : outcome_t do
  rule "line CRC outcome"
    choosing[p]
  ==>
  begin
    choosing[p] := false;
    copies[p][slot_of(tag[p])].outcome := outcome;
  end;
endruleset;

-- ============================================================================
-- Start
-- ============================================================================

ruleset s : skew_t; b : 0..1; e : 0..1; first : path_t; lead : path_t do
  startstate "reset"
  begin
    reference := lead;
    skew := (lead = 0 ? s : s % (LEAD_SKEW_MAX + 1));
    blank := b * 9;
    extra := e * EXTRA;
    primary := first;
    time := 0;
    started := false;
    primed := false;
    warm := false;
    for p : path_t do
      tag[p] := 0;
      choosing[p] := false;
      request[p] := false;
      for n : slot_t do
        copies[p][n].state := EMPTY;
        copies[p][n].held := 0;
        copies[p][n].read := 0;
        undefine copies[p][n].result;
        undefine copies[p][n].outcome;
        undefine copies[p][n].segment;
      end;
    end;
    for n : slot_t do
      lines[n].state := IDLE;
      undefine lines[n].chosen;
      undefine lines[n].awaited;
      undefine lines[n].settled;
    end;
    for k : segment_t do
      free[k] := true;
      undefine owner[k];
      owner[k].valid := false;
    end;
    reading := false;
    undefine read_tag;
    undefine read_path;
    undefine read_black;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "free map matches the owners"
  forall s : segment_t do free[s] = !owner[s].valid endforall;

invariant "every owned segment is listed by its copy"
  forall s : segment_t do
    owner[s].valid ->
      (owner[s].part < copies[owner[s].path][owner[s].slot].held
       & copies[owner[s].path][owner[s].slot].segment[owner[s].part] = s)
  endforall;

invariant "at most 12 segments in use, 13 with the extra delay"
  in_use() <= 12 + (extra > 0 ? 1 : 0);
