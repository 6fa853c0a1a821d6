-- ----------------------------------------------------------------------------
-- line_slot_messages.m   Line-slot protocol messages of one stream
-- ----------------------------------------------------------------------------
--
-- Left out: pixel words below the segment boundaries, the four-word write
-- queues and bank arbitration, MSA contents (only the comparison outcome is
-- kept), the phase error, and the exact times of the deadline and of the
-- path-drop timeout. Time is replaced by orderings: the two sources stay
-- within one line of each other, the reference source ends line N before
-- its deadline and cannot start line N+2 before it, and the reader ends a
-- line before the next deadline, so no path starts a line that the reader
-- has started. The non-reference path may still be writing at the
-- deadline. A frame has three active lines and one vertical blanking line,
-- a copy has two segments, and the stream has five, so that copies
-- overflow. A path drops at most twice in a run, and the timeout drop is
-- taken as a drop. The reader frees a copy after its last segment, and
-- segments are renamed after every step, so the lowest-free order of
-- allocation is left out.

-- TAKE_BACK selects the allocation of function version 1.4, in which a
-- reference short of segments takes them from an unselected copy of the
-- other path: the copy being written, or else the one whose line the
-- reference reaches last. Set it false for the rule before version 1.3,
-- which drops the requester's own copy.

const
  TAKE_BACK     : true;
  PATHS         : 2;
  ACTIVE_LINES  : 3;
  FRAME_LINES   : 4;
  SEQUENCE      : 8;
  COPY_SEGMENTS : 2;
  SEGMENTS      : 5;
  FAULTS        : 2;

type
  path_t     : 0..PATHS-1;
  line_t     : 0..ACTIVE_LINES-1;
  sequence_t : 0..SEQUENCE-1;
  part_t     : 0..COPY_SEGMENTS-1;
  held_t     : 0..COPY_SEGMENTS;
  segment_t  : 0..SEGMENTS-1;

  -- ==========================================================================
  -- Sources and reception
  -- ==========================================================================
  phase_t : enum { BLANKING, WRITING, TAIL, VBLANK };

  reception_t : enum { DOWN, UP };

  source_t : record
    phase     : phase_t;
    sequence  : sequence_t;
    part      : part_t;
    crc_owed  : boolean;
    crc_line  : line_t;
    complete  : boolean;
  end;

  -- ==========================================================================
  -- Line buffer tables
  -- ==========================================================================
  copy_state_t : enum { EMPTY, OPEN, FILLING, COMPLETE, INCOMPLETE, LOST,
                        ABANDONED, SELECTED };

  result_t : enum { NONE, PASS, FAIL, MISSING };

  copy_t : record
    state    : copy_state_t;
    result   : result_t;
    held     : held_t;
    segment  : array [part_t] of segment_t;
    sequence : sequence_t;
  end;

  line_state_t : enum { IDLE, PENDING, CHOSEN, BLACK };

  line_entry_t : record
    state    : line_state_t;
    chosen   : path_t;
    awaited  : array [path_t] of boolean;
  end;

  owner_t : record
    valid    : boolean;
    path     : path_t;
    line     : line_t;
    part     : part_t;
  end;

  reader_t : record
    busy     : boolean;
    sequence : sequence_t;
    line     : line_t;
    black    : boolean;
    path     : path_t;
    part     : part_t;
  end;

var
  source     : array [path_t] of source_t;
  reception  : array [path_t] of reception_t;
  admitted   : array [path_t] of boolean;
  in_vblank  : array [path_t] of boolean;
  reference  : path_t;
  primary    : path_t;
  msa_differ : boolean;
  running    : boolean;
  copies     : array [path_t] of array [line_t] of copy_t;
  lines      : array [line_t] of line_entry_t;
  free       : array [segment_t] of boolean;
  owner      : array [segment_t] of owner_t;
  reader     : reader_t;
  overflowed : boolean;
  starved    : boolean;
  faults     : 0..FAULTS;

-- ============================================================================
-- Sequence helpers
-- ============================================================================

function next_sequence(s : sequence_t) : sequence_t;
begin
  return (s + 1) % SEQUENCE;
end;

function is_active(s : sequence_t) : boolean;
begin
  return s % FRAME_LINES < ACTIVE_LINES;
end;

function line_of(s : sequence_t) : line_t;
begin
  assert is_active(s) "line of a blanking line";
  return s % FRAME_LINES;
end;

-- Signed distance a - b, valid while both lie within three lines
function distance(a : sequence_t; b : sequence_t) : 0..SEQUENCE;
begin
  return (a + SEQUENCE - b) % SEQUENCE;
end;

function ahead_or_equal(a : sequence_t; b : sequence_t) : boolean;
begin
  return distance(a, b) < SEQUENCE / 2;
end;

-- Source p has sent the line_done of active line sequence s
function has_ended(p : path_t; s : sequence_t) : boolean;
begin
  if source[p].sequence = s then
    return source[p].phase = TAIL;
  endif;
  return ahead_or_equal(source[p].sequence, s);
end;

-- Source p has sent the line start that follows sequence s
function has_passed(p : path_t; s : sequence_t) : boolean;
begin
  return source[p].sequence != s & ahead_or_equal(source[p].sequence, s);
end;

function receiving(p : path_t) : boolean;
begin
  return reception[p] = UP;
end;

-- ============================================================================
-- Segment pool
-- ============================================================================

procedure release(p : path_t; n : line_t);
begin
  for k : part_t do
    if k < copies[p][n].held then
      alias s : copies[p][n].segment[k] do
        assert owner[s].valid & owner[s].path = p & owner[s].line = n
               & owner[s].part = k "segment freed by a copy that does not hold it";
        assert !free[s] "segment freed twice";
        free[s] := true;
        undefine owner[s];
        owner[s].valid := false;
      end;
    endif;
  end;
  copies[p][n].held := 0;
  undefine copies[p][n].segment;
end;

procedure clear_copy(p : path_t; n : line_t);
begin
  release(p, n);
  copies[p][n].state := EMPTY;
  undefine copies[p][n].result;
  undefine copies[p][n].sequence;
end;

procedure take_segment(p : path_t; n : line_t; var found : boolean);
begin
  found := false;
  for s : segment_t do
    if !found & free[s] then
      found := true;
      assert !owner[s].valid "free segment still owned";
      free[s] := false;
      owner[s].valid := true;
      owner[s].path := p;
      owner[s].line := n;
      owner[s].part := copies[p][n].held;
      copies[p][n].segment[copies[p][n].held] := s;
      copies[p][n].held := copies[p][n].held + 1;
    endif;
  end;
end;

-- Path p is writing a copy that holds segments
function writing(p : path_t) : boolean;
begin
  for m : line_t do
    if copies[p][m].state = FILLING & copies[p][m].held > 0 then
      return true;
    endif;
  end;
  return false;
end;

-- Path p holds segments in a copy that is not selected
function holding(p : path_t) : boolean;
begin
  for m : line_t do
    if copies[p][m].held > 0 & copies[p][m].state != SELECTED then
      return true;
    endif;
  end;
  return false;
end;

-- Copy of path q that the reference at sequence s takes back
procedure choose(q : path_t; s : sequence_t; var victim : line_t);
var found : boolean;
    rank  : sequence_t;
    best  : sequence_t;
begin
  found := false;

  -- Copy being written
  for m : line_t do
    if copies[q][m].state = FILLING & copies[q][m].held > 0 then
      victim := m;
      found := true;
    endif;
  end;

  -- Else the unselected copy furthest ahead, lines behind ranked lowest
  if !found then
    for m : line_t do
      if copies[q][m].held > 0 & copies[q][m].state != SELECTED then
        rank := (distance(copies[q][m].sequence, s) + SEQUENCE / 2) % SEQUENCE;
        if !found | rank > best then
          victim := m;
          best := rank;
          found := true;
        endif;
      endif;
    end;
    cover "complete copy chosen behind the reference's line"
      found & best < SEQUENCE / 2;
    cover "complete copy chosen on or ahead of the reference's line"
      found & best >= SEQUENCE / 2;
  endif;

  assert found "no copy to take back";
end;

procedure allocate(p : path_t; n : line_t);
var q : path_t;
    found : boolean;
    other_writing : boolean;
    other_holding : boolean;
    victim : line_t;
begin
  q := 1 - p;
  other_writing := writing(q);
  other_holding := holding(q);
  take_segment(p, n, found);

  if !found then
    overflowed := true;
    cover "reference short while the other path writes"
      p = reference & other_writing;
    cover "reference short while the other path holds only complete copies"
      p = reference & other_holding & !other_writing;
    if p = reference & other_holding then
      choose(q, copies[p][n].sequence, victim);
      if TAKE_BACK then
        -- The retry of the next cycle is served here at once. A complete
        -- copy frees all its segments, so a request of the other path in
        -- that cycle still leaves one for the reference.
        release(q, victim);
        copies[q][victim].state := LOST;
        take_segment(p, n, found);
        assert found "reference retry finds no free segment";
      endif;
    endif;
  endif;

  if !found then
    release(p, n);
    copies[p][n].state := LOST;
  endif;

  if p = reference & other_holding & copies[p][n].state = LOST then
    starved := true;
  endif;
end;

-- ============================================================================
-- Copy selection
-- ============================================================================

function usable(p : path_t; n : line_t) : boolean;
begin
  return copies[p][n].state = COMPLETE;
end;

function considered(p : path_t) : boolean;
begin
  return admitted[p] & (!msa_differ | p = primary);
end;

procedure select(n : line_t);
var other : path_t;
    chosen : path_t;
    black : boolean;
begin
  other := 1 - primary;
  black := false;
  if considered(primary) & usable(primary, n) & copies[primary][n].result = PASS then
    chosen := primary;
  elsif considered(other) & usable(other, n) & copies[other][n].result = PASS then
    chosen := other;
  elsif considered(primary) & usable(primary, n) then
    chosen := primary;
  elsif considered(other) & usable(other, n) then
    chosen := other;
  else
    black := true;
  endif;

  -- A passing copy that was considered is never passed over
  if !black & copies[chosen][n].result != PASS then
    for p : path_t do
      assert !(considered(p) & usable(p, n) & copies[p][n].result = PASS)
        "a failing copy was taken over a passing one";
    end;
  endif;

  for p : path_t do
    if !black & p = chosen then
      copies[p][n].state := SELECTED;
    elsif copies[p][n].state = OPEN | copies[p][n].state = FILLING then
      -- The writer is still on this line, so its remaining words are dropped.
      release(p, n);
      copies[p][n].state := ABANDONED;
      undefine copies[p][n].result;
    elsif copies[p][n].state != EMPTY then
      clear_copy(p, n);
    endif;
  end;

  undefine lines[n].awaited;
  if black then
    lines[n].state := BLACK;
    undefine lines[n].chosen;
  else
    lines[n].state := CHOSEN;
    lines[n].chosen := chosen;
  endif;
end;

procedure try_select(n : line_t);
begin
  if lines[n].state != PENDING then
    return;
  endif;
  for p : path_t do
    if lines[n].awaited[p] then
      return;
    endif;
  end;
  select(n);
end;

procedure settle(p : path_t; n : line_t; result : result_t);
begin
  copies[p][n].result := result;
  if lines[n].state = PENDING then
    lines[n].awaited[p] := false;
    try_select(n);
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
    for n : line_t do
      for k : part_t do
        if k < copies[p][n].held then
          alias s : copies[p][n].segment[k] do
            assert !listed[s] "segment held twice";
            assert !free[s] "free segment held by a copy";
            assert owner[s].valid & owner[s].path = p & owner[s].line = n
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
    for n : line_t do
      for k : part_t do
        if k < copies[p][n].held then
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
    for n : line_t do
      for k : part_t do
        if k < copies[p][n].held then
          alias s : copies[p][n].segment[k] do
            owner[s].valid := true;
            owner[s].path := p;
            owner[s].line := n;
            owner[s].part := k;
          end;
        endif;
      end;
    end;
  end;
end;

-- ============================================================================
-- Message handlers
-- ============================================================================

procedure on_vblank_start(p : path_t; s : sequence_t; differ : boolean);
var q : path_t;
begin
  q := 1 - p;
  in_vblank[p] := true;
  if !admitted[p] then
    admitted[p] := true;
  endif;
  if !(admitted[q] & in_vblank[q]) then
    reference := p;
  endif;
  msa_differ := differ & admitted[q];
  if !running then
    running := true;
    reader.sequence := next_sequence(s);
  endif;
end;

procedure on_line_start(p : path_t; s : sequence_t);
var n : line_t;
begin
  n := line_of(s);
  in_vblank[p] := false;
  if !admitted[p] then
    return;
  endif;

  -- Reader already on or past this line
  if running & (reader.sequence = s & reader.busy
                | reader.sequence != s & ahead_or_equal(reader.sequence, s)) then
    error "line_start after the reader started the line";
  endif;

  -- Previous line cut off without line_done
  for m : line_t do
    if copies[p][m].state = OPEN | copies[p][m].state = FILLING then
      error "line_start with the previous copy still open";
    endif;
  end;

  switch copies[p][n].state
    case EMPTY:
    case ABANDONED:
      clear_copy(p, n);
    else
      error "line_start on a copy slot in use";
  endswitch;

  switch lines[n].state
    case IDLE:
      lines[n].state := PENDING;
      for q : path_t do
        lines[n].awaited[q] := admitted[q];
      end;
    case PENDING:
    else
      error "line_start on a line slot in use";
  endswitch;

  copies[p][n].state := OPEN;
  copies[p][n].result := NONE;
  copies[p][n].sequence := s;
  copies[p][n].held := 0;
end;

-- Blank end of line n closes the result window of the line before it
procedure on_blank_end(p : path_t; s : sequence_t);
var n : line_t;
    m : line_t;
begin
  n := line_of(s);
  m := (n + ACTIVE_LINES - 1) % ACTIVE_LINES;
  if !admitted[p] then
    return;
  endif;

  switch copies[p][m].state
    case COMPLETE, INCOMPLETE, LOST:
      if copies[p][m].result = NONE then
        settle(p, m, MISSING);
      endif;
    case EMPTY, SELECTED, ABANDONED:
    else
      error "blank_end with the previous copy still open";
  endswitch;

  switch copies[p][n].state
    case OPEN:
      copies[p][n].state := FILLING;
      allocate(p, n);
    case ABANDONED, EMPTY:
    else
      error "blank_end on a copy that is not open";
  endswitch;
end;

procedure on_segment_request(p : path_t; n : line_t);
begin
  if !admitted[p] then
    return;
  endif;
  switch copies[p][n].state
    case FILLING:
      allocate(p, n);
    case LOST, ABANDONED, EMPTY:
    else
      error "segment request on a copy that is not filling";
  endswitch;
end;

procedure on_line_done(p : path_t; n : line_t; complete : boolean);
begin
  if !admitted[p] then
    return;
  endif;
  switch copies[p][n].state
    case FILLING:
      if complete then
        assert copies[p][n].held = COPY_SEGMENTS "complete copy short of segments";
        copies[p][n].state := COMPLETE;
      else
        release(p, n);
        copies[p][n].state := INCOMPLETE;
      endif;
    case LOST:
    case ABANDONED:
      clear_copy(p, n);
    case EMPTY:
    else
      error "line_done on a copy that is not filling";
  endswitch;
end;

procedure on_crc(p : path_t; n : line_t; pass : boolean);
begin
  if !admitted[p] then
    return;
  endif;
  switch copies[p][n].state
    case COMPLETE, INCOMPLETE, LOST:
      if copies[p][n].result != NONE then
        error "second CRC result for one copy";
      endif;
      if pass then
        settle(p, n, PASS);
      else
        settle(p, n, FAIL);
      endif;
    case EMPTY, SELECTED:
    else
      error "CRC result for a copy that is still open";
  endswitch;
end;

procedure drop(p : path_t);
begin
  admitted[p] := false;
  in_vblank[p] := false;
  msa_differ := false;
  for n : line_t do
    switch copies[p][n].state
      case EMPTY, SELECTED:
      else
        clear_copy(p, n);
    endswitch;
  end;
  if reference = p & admitted[1 - p] then
    reference := 1 - p;
  endif;
  for n : line_t do
    if lines[n].state = PENDING then
      lines[n].awaited[p] := false;
      try_select(n);
    endif;
  end;
end;

-- ============================================================================
-- Sources
-- ============================================================================

-- Timing bounds on a source's next line start
function may_start(p : path_t; s : sequence_t) : boolean;
var q : path_t;
    before : sequence_t;
begin
  q := 1 - p;
  if !ahead_or_equal(source[q].sequence, (s + SEQUENCE - 1) % SEQUENCE) then
    return false;
  endif;
  before := (s + SEQUENCE - 2) % SEQUENCE;
  if running & is_active(before) & ahead_or_equal(before, reader.sequence) then
    return false;
  endif;
  return true;
end;

ruleset p : path_t do

  rule "line start"
    (source[p].phase = TAIL | source[p].phase = VBLANK)
    & is_active(next_sequence(source[p].sequence))
    & may_start(p, next_sequence(source[p].sequence))
  ==>
  var s : sequence_t;
  begin
    s := next_sequence(source[p].sequence);
    source[p].sequence := s;
    source[p].phase := BLANKING;
    if receiving(p) then
      on_line_start(p, s);
    endif;
    rename_segments();
  end;

  ruleset differ : boolean do
    rule "vertical blank start"
      source[p].phase = TAIL & !is_active(next_sequence(source[p].sequence))
      & may_start(p, next_sequence(source[p].sequence))
    ==>
    var s : sequence_t;
    begin
      s := next_sequence(source[p].sequence);
      source[p].sequence := s;
      source[p].phase := VBLANK;
      if receiving(p) then
        on_vblank_start(p, s, differ);
      endif;
      rename_segments();
    end;
  endruleset;

  rule "blank end"
    source[p].phase = BLANKING
  ==>
  begin
    source[p].phase := WRITING;
    source[p].part := 0;
    source[p].complete := true;
    source[p].crc_owed := false;
    undefine source[p].crc_line;
    if receiving(p) then
      on_blank_end(p, source[p].sequence);
    endif;
    rename_segments();
  end;

  rule "segment boundary"
    source[p].phase = WRITING & source[p].part < COPY_SEGMENTS - 1
  ==>
  begin
    source[p].part := source[p].part + 1;
    if receiving(p) then
      on_segment_request(p, line_of(source[p].sequence));
    endif;
    rename_segments();
  end;

  ruleset complete : boolean do
    rule "line done"
      source[p].phase = WRITING
      & (source[p].part = COPY_SEGMENTS - 1 | !complete)
      & ahead_or_equal(source[1 - p].sequence, source[p].sequence)
    ==>
    begin
      source[p].phase := TAIL;
      undefine source[p].part;
      source[p].crc_owed := true;
      source[p].crc_line := line_of(source[p].sequence);
      source[p].complete := complete;
      if receiving(p) then
        on_line_done(p, line_of(source[p].sequence), complete);
      endif;
      rename_segments();
    end;
  endruleset;

  ruleset pass : boolean do
    rule "line CRC"
      source[p].crc_owed & source[p].phase != WRITING
      & (source[p].complete | !pass)
    ==>
    begin
      source[p].crc_owed := false;
      if receiving(p) then
        on_crc(p, source[p].crc_line, pass);
      endif;
      undefine source[p].crc_line;
      undefine source[p].complete;
      rename_segments();
    end;
  endruleset;

  rule "path goes down"
    reception[p] != DOWN & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    reception[p] := DOWN;
    drop(p);
    rename_segments();
  end;

  rule "path comes up"
    reception[p] = DOWN
  ==>
  begin
    reception[p] := UP;
  end;

endruleset;

-- ============================================================================
-- Reader
-- ============================================================================

rule "read deadline"
  running & !reader.busy & has_passed(reference, reader.sequence)
==>
var n : line_t;
begin
  n := line_of(reader.sequence);
  if lines[n].state = PENDING then
    select(n);
  elsif lines[n].state = IDLE then
    lines[n].state := BLACK;
  endif;

  reader.busy := true;
  reader.line := n;
  reader.part := 0;
  if lines[n].state = CHOSEN then
    reader.black := false;
    reader.path := lines[n].chosen;
    alias c : copies[reader.path][n] do
      assert c.state = SELECTED "reader on a copy that is not selected";
      assert c.held = COPY_SEGMENTS "reader on a copy short of segments";
      assert c.sequence = reader.sequence "reader on a copy of another line";
    end;
  else
    reader.black := true;
    undefine reader.path;
  endif;
  rename_segments();
end;

rule "read segment"
  reader.busy
==>
var n : line_t;
begin
  n := reader.line;
  if !reader.black then
    alias c : copies[reader.path][n] do
      alias s : c.segment[reader.part] do
        assert owner[s].valid & owner[s].path = reader.path & owner[s].line = n
               & owner[s].part = reader.part "reader on a segment it does not own";
      end;
    end;
  endif;

  if reader.part < COPY_SEGMENTS - 1 then
    reader.part := reader.part + 1;
  else
    if !reader.black then
      clear_copy(reader.path, n);
    endif;
    lines[n].state := IDLE;
    undefine lines[n].chosen;
    undefine lines[n].awaited;
    reader.busy := false;
    undefine reader.line;
    undefine reader.path;
    undefine reader.part;
    undefine reader.black;
    reader.sequence := next_sequence(reader.sequence);
    while !is_active(reader.sequence) do
      reader.sequence := next_sequence(reader.sequence);
    end;
  endif;
  rename_segments();
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset first : path_t do
  startstate "reset"
  begin
    primary := first;
    for p : path_t do
      source[p].phase := TAIL;
      source[p].sequence := ACTIVE_LINES - 1;
      source[p].crc_owed := false;
      undefine source[p].part;
      undefine source[p].crc_line;
      undefine source[p].complete;
      reception[p] := UP;
      admitted[p] := false;
      in_vblank[p] := false;
      for n : line_t do
        copies[p][n].state := EMPTY;
        copies[p][n].held := 0;
        undefine copies[p][n].result;
        undefine copies[p][n].segment;
        undefine copies[p][n].sequence;
      end;
    end;
    for n : line_t do
      lines[n].state := IDLE;
      undefine lines[n].chosen;
      undefine lines[n].awaited;
    end;
    for s : segment_t do
      free[s] := true;
      undefine owner[s];
      owner[s].valid := false;
    end;
    reference := 0;
    msa_differ := false;
    running := false;
    overflowed := false;
    starved := false;
    faults := 0;
    reader.busy := false;
    undefine reader.sequence;
    undefine reader.line;
    undefine reader.black;
    undefine reader.path;
    undefine reader.part;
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
      (owner[s].part < copies[owner[s].path][owner[s].line].held
       & copies[owner[s].path][owner[s].line].segment[owner[s].part] = s)
  endforall;

invariant "no segment listed twice"
  forall p : path_t do forall n : line_t do forall k : part_t do
    k < copies[p][n].held ->
      (owner[copies[p][n].segment[k]].valid
       & owner[copies[p][n].segment[k]].path = p
       & owner[copies[p][n].segment[k]].line = n
       & owner[copies[p][n].segment[k]].part = k)
  endforall endforall endforall;

invariant "settled copies hold no segments"
  forall p : path_t do forall n : line_t do
    (copies[p][n].state = EMPTY | copies[p][n].state = INCOMPLETE
     | copies[p][n].state = LOST | copies[p][n].state = ABANDONED)
      -> copies[p][n].held = 0
  endforall endforall;

invariant "a dropped path holds only selected copies"
  forall p : path_t do forall n : line_t do
    !admitted[p] -> (copies[p][n].state = EMPTY | copies[p][n].state = SELECTED)
  endforall endforall;

invariant "unselected copies that hold segments lie on pending lines"
  forall p : path_t do forall n : line_t do
    (copies[p][n].held > 0 & copies[p][n].state != SELECTED)
      -> lines[n].state = PENDING
  endforall endforall;

invariant "no reference copy dropped while the other path holds unselected segments"
  TAKE_BACK -> !starved;

liveness "the reader keeps going"
  !reader.busy;
