-- Instrument sequence protocol

const
  UPDATES : 4;
  LIST_CAP : 3;
  POOL_WORDS : 2;
  TIMER_DEPTH : 2;
  RECOVERY : true;

  -- last_taken value of a snapshot record
  SNAPSHOT_MARK : UPDATES + 1;

type
  -- lines A and B of the venue are interchangeable
  line_t : scalarset(2);
  seq_t : 1..UPDATES;
  expected_t : 0..UPDATES+1;
  length_t : 0..UPDATES;
  balance_t : 0..UPDATES + 2;

  -- update s is stamped 2 s. A snapshot stamped 2 k + 1 was sent after
  -- update k, from a copy of the state that lags by k - S (0 or 1).
  time_t : 0..2 * UPDATES + 1;

  copy_t : enum { WAITING, LOST, TAKEN };
  reason_t : enum { TIMER, LIST_CAP_REACHED, LATE_UPDATE, TIMER_FULL, SNAPSHOT };

var
  -- lines
  copies : array [line_t] of array [seq_t] of copy_t;
  last_taken : array [line_t] of 0..SNAPSHOT_MARK;
  released_time : time_t;

  -- one snapshot message, its S and stamp chosen when it is taken
  snapshot_copies : array [line_t] of copy_t;

  -- instrument slot
  found : boolean;
  expected : expected_t;
  held : array [seq_t] of boolean;
  holder : array [seq_t] of line_t;
  gap_first : expected_t;
  gap_length : length_t;
  recovering : boolean;

  timers : array [0..TIMER_DEPTH-1] of expected_t;
  timer_count : 0..TIMER_DEPTH;

  -- shard output as seen by a receiver
  output_started : boolean;
  output_next : expected_t;
  released : array [seq_t] of boolean;
  filled : boolean;

  -- content lost behind a notice and not yet recovered by a snapshot
  lost_content : boolean;
  snapshot_next : boolean;

  -- counters less what the line still has pending
  balance : array [line_t] of balance_t;

-- Helpers

function list_size () : 0..UPDATES;
var n : 0..UPDATES;
begin
  n := 0;
  for s : seq_t do
    if held[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function first_pending () : expected_t;
begin
  for s : seq_t do
    if held[s] then return s; endif;
  endfor;
  return 0;
end;

function pending_on (line : line_t) : balance_t;
var n : balance_t;
begin
  n := 0;
  for s : seq_t do
    if held[s] & holder[s] = line then n := n + 1; endif;
  endfor;
  return n;
end;

-- Count a taken update against its line
procedure take_in (line : line_t);
begin
  balance[line] := balance[line] + 1;
end;

procedure count_out (line : line_t);
begin
  balance[line] := balance[line] - 1;
end;

procedure count_duplicate (line : line_t);
begin
  balance[line] := balance[line] - 1;
end;

-- A copy of an update that was released or is pending is a duplicate, never
-- a gap discard.
procedure count_gap_discard (s : seq_t; line : line_t);
begin
  if released[s] | held[s] then
    error "copy of a released or pending update counted as a gap discard";
  endif;
  balance[line] := balance[line] - 1;
end;

procedure count_snapshot_discard (line : line_t);
begin
  balance[line] := balance[line] - 1;
end;

-- A record freed by a snapshot's flush must lie inside its notice.
procedure count_flushed (s : seq_t; line : line_t);
begin
  if s >= output_next then
    error "flush freed a record that the snapshot does not cover";
  endif;
  balance[line] := balance[line] - 1;
end;

-- Output checks

procedure send_update (s : seq_t; line : line_t; deferred : boolean);
begin
  if snapshot_next then
    error "record between a snapshot notice and its snapshot";
  endif;
  if released[s] then
    error "update released twice";
  endif;
  if output_started & s != output_next then
    error "released sequence is not the next one";
  endif;
  if deferred & !filled then
    error "deferred update does not follow its fill";
  endif;
  if !deferred & 2 * s < released_time then
    error "update released on arrival is older than one already released";
  endif;
  released[s] := true;
  output_started := true;
  output_next := s + 1;
  filled := true;
  count_out(line);
end;

procedure send_notice (first : expected_t; length : length_t; reason : reason_t);
begin
  if snapshot_next then
    error "record between a snapshot notice and its snapshot";
  endif;
  if output_started & first != output_next then
    error "gap notice does not start at the next sequence";
  endif;
  if length = 0 then
    error "gap notice of length 0";
  endif;
  -- a snapshot notice covers the pending records that its flush frees
  if reason != SNAPSHOT then
    for s : seq_t do
      if s >= first & s < first + length & held[s] then
        error "gap notice covers a pending update";
      endif;
    endfor;
    lost_content := true;
  else
    snapshot_next := true;
  endif;
  output_started := true;
  output_next := first + length;
  filled := true;
end;

-- The snapshot is the state after update S, so the sequence goes on at S + 1.
procedure send_snapshot (s : seq_t; stamp : seq_t; line : line_t);
begin
  if !lost_content then
    error "snapshot sent although no content was lost";
  endif;
  if output_started & s + 1 != output_next then
    error "snapshot does not continue the sequence";
  endif;
  if 2 * stamp + 1 < released_time then
    error "snapshot released on arrival is older than a record already released";
  endif;
  snapshot_next := false;
  lost_content := false;
  output_started := true;
  output_next := s + 1;
  filled := true;
  count_out(line);
end;

-- Engine actions

procedure release_run ();
var
  line : line_t;
  more : boolean;
begin
  more := true;
  while more do
    more := false;
    if expected <= UPDATES then
      if held[expected] then
        line := holder[expected];
        held[expected] := false;
        undefine holder[expected];
        send_update(expected, line, true);
        expected := expected + 1;
        more := true;
      endif;
    endif;
  end;
end;

procedure declare_gap (reason : reason_t);
var f : expected_t;
begin
  f := first_pending();
  assert f > expected "declared gap with nothing pending beyond E";
  send_notice(expected, f - expected, reason);
  if RECOVERY then
    recovering := true;
  endif;
  gap_first := expected;
  gap_length := f - expected;
  expected := f;
  release_run();
end;

-- Free every pending record up to S, counted on its own line
procedure flush (last : seq_t);
var line : line_t;
begin
  for s : seq_t do
    if held[s] & s <= last then
      line := holder[s];
      held[s] := false;
      undefine holder[s];
      count_flushed(s, line);
    endif;
  endfor;
end;

-- Push a timer after an operation, or declare at once when the queue is full.
-- The queue is shared with every other instrument, so crowded lets it be
-- full whatever this instrument has in it.
procedure push_timers (was_empty : boolean; old_expected : expected_t;
                       crowded : boolean);
var
  needed : boolean;
  before : expected_t;
begin
  needed := was_empty | expected != old_expected;
  while list_size() > 0 & needed do
    if timer_count < TIMER_DEPTH & !crowded then
      timers[timer_count] := expected;
      timer_count := timer_count + 1;
      needed := false;
    else
      before := expected;
      declare_gap(TIMER_FULL);
      needed := expected != before;
    endif;
  end;
end;

procedure engine_update (s : seq_t; line : line_t; late : boolean;
                         crowded : boolean);
var
  was_empty : boolean;
  old_expected : expected_t;
begin
  filled := false;
  was_empty := list_size() = 0;
  old_expected := expected;

  if !found then
    found := true;
    expected := s + 1;
    if late then
      send_notice(s, 1, LATE_UPDATE);
      if RECOVERY then
        recovering := true;
      endif;
      gap_first := s;
      gap_length := 1;
      count_gap_discard(s, line);
    else
      gap_first := 0;
      gap_length := 0;
      send_update(s, line, false);
    endif;

  elsif s < expected & s >= gap_first & s < gap_first + gap_length then
    count_gap_discard(s, line);

  elsif s < expected then
    count_duplicate(line);

  elsif s > expected & held[s] then
    count_duplicate(line);

  elsif late & s = expected then
    send_notice(expected, 1, LATE_UPDATE);
    if RECOVERY then
      recovering := true;
    endif;
    gap_first := expected;
    gap_length := 1;
    expected := s + 1;
    count_gap_discard(s, line);
    release_run();

  elsif late & s > expected then
    count_gap_discard(s, line);

  elsif s = expected then
    send_update(s, line, false);
    expected := s + 1;
    release_run();

  elsif list_size() = POOL_WORDS then
    count_gap_discard(s, line);

  elsif s - expected >= LIST_CAP then
    held[s] := true;
    holder[s] := line;
    declare_gap(LIST_CAP_REACHED);

  elsif s > expected then
    held[s] := true;
    holder[s] := line;

  else
    error "no row of the state table matches the update";
  endif;

  push_timers(was_empty, old_expected, crowded);
end;

procedure engine_snapshot (s : seq_t; stamp : seq_t; line : line_t;
                           late : boolean; crowded : boolean);
var
  was_empty : boolean;
  old_expected : expected_t;
  due : boolean;
  taken : boolean;
begin
  filled := false;
  was_empty := list_size() = 0;
  old_expected := expected;
  taken := false;

  -- a snapshot that is new enough must recover an instrument that lost content
  due := !late & found & lost_content & s + 1 >= expected;

  if late then
    count_snapshot_discard(line);

  elsif !RECOVERY then
    count_snapshot_discard(line);

  elsif !found then
    count_snapshot_discard(line);

  elsif !recovering then
    count_snapshot_discard(line);

  elsif s + 1 < expected then
    count_snapshot_discard(line);

  elsif s + 1 = expected then
    send_snapshot(s, stamp, line);
    recovering := false;
    taken := true;

  else
    send_notice(expected, s + 1 - expected, SNAPSHOT);
    flush(s);
    send_snapshot(s, stamp, line);
    gap_first := expected;
    gap_length := s + 1 - expected;
    expected := s + 1;
    recovering := false;
    taken := true;
    release_run();
  endif;

  if due & !taken then
    error "snapshot discarded while the instrument has lost content";
  endif;

  push_timers(was_empty, old_expected, crowded);
end;

-- Lines and merger

ruleset line : line_t; s : seq_t; late : boolean; crowded : boolean do
  rule "merger takes a record"
    copies[line][s] = WAITING & (late | 2 * s >= released_time)
  ==>
  var copy : boolean;
  begin
    copies[line][s] := TAKEN;
    take_in(line);

    copy := false;
    for other : line_t do
      if other != line & last_taken[other] = s then
        copy := true;
      endif;
    endfor;

    if copy then
      -- A/B copy of the record just taken from the other line
      count_duplicate(line);
    else
      engine_update(s, line, late, crowded);
    endif;

    last_taken[line] := s;
    if !late & 2 * s > released_time then
      released_time := 2 * s;
    endif;
  end;
end;

-- The merger drops the other copy of the snapshot as it drops an update's,
-- so the model takes one copy and loses the other.
ruleset line : line_t; s : seq_t; stamp : seq_t; late : boolean;
        crowded : boolean do
  rule "merger takes a snapshot"
    snapshot_copies[line] = WAITING & stamp >= s & stamp <= s + 1
    & (late | 2 * stamp + 1 >= released_time)
  ==>
  begin
    for other : line_t do
      snapshot_copies[other] := LOST;
    endfor;
    snapshot_copies[line] := TAKEN;
    take_in(line);
    engine_snapshot(s, stamp, line, late, crowded);

    last_taken[line] := SNAPSHOT_MARK;
    if !late & 2 * stamp + 1 > released_time then
      released_time := 2 * stamp + 1;
    endif;
  end;
end;

-- Lose every copy still on the lines. A copy lost earlier behaves as one
-- that is never taken, so one rule at the end covers every loss pattern.
rule "lines stop"
  exists line : line_t do
    snapshot_copies[line] = WAITING
    | exists s : seq_t do copies[line][s] = WAITING endexists
  endexists
==>
begin
  for line : line_t do
    for s : seq_t do
      if copies[line][s] = WAITING then
        copies[line][s] := LOST;
      endif;
    endfor;
    if snapshot_copies[line] = WAITING then
      snapshot_copies[line] := LOST;
    endif;
  endfor;
end;

ruleset line : line_t do
  rule "merger takes another instrument from the line"
    last_taken[line] != 0
  ==>
  begin
    last_taken[line] := 0;
  end;
end;

ruleset crowded : boolean do
  rule "gap timer expires"
    timer_count > 0
  ==>
  var
    tag : expected_t;
    old_expected : expected_t;
  begin
    tag := timers[0];
    for i : 0..TIMER_DEPTH-2 do
      if i + 1 < timer_count then
        timers[i] := timers[i + 1];
      endif;
    endfor;
    undefine timers[timer_count - 1];
    timer_count := timer_count - 1;

    if !found then
      error "timer expiry for an instrument not in the table";
    endif;
    filled := false;
    old_expected := expected;
    if list_size() > 0 & expected = tag then
      declare_gap(TIMER);
      push_timers(false, old_expected, crowded);
    endif;
  end;
end;

-- Let time pass once the lines have stopped and the timers have run out,
-- so that the final state is not taken for a deadlock.
rule "lines stay quiet"
  timer_count = 0
  & forall line : line_t do
      snapshot_copies[line] != WAITING
      & forall s : seq_t do copies[line][s] != WAITING endforall
    endforall
==>
begin
end;

-- The instrument may already be in the table with E = 1, so that four
-- updates can reach a full pool and the list cap.
ruleset present : boolean do
startstate
begin
  for line : line_t do
    for s : seq_t do
      copies[line][s] := WAITING;
    endfor;
    last_taken[line] := 0;
    balance[line] := 0;
    snapshot_copies[line] := WAITING;
  endfor;
  recovering := false;
  lost_content := false;
  snapshot_next := false;
  released_time := 0;
  found := present;
  expected := present ? 1 : 0;
  for s : seq_t do
    held[s] := false;
    undefine holder[s];
    released[s] := false;
  endfor;
  gap_first := 0;
  gap_length := 0;
  undefine timers;
  timer_count := 0;
  output_started := false;
  output_next := 0;
  filled := false;
end;
end;

-- Properties

invariant "per-line accounting with pending records counted apart"
  forall line : line_t do
    balance[line] = pending_on(line)
  endforall;

invariant "pool never holds more than its words"
  list_size() <= POOL_WORDS;

invariant "recovery flag set exactly while content is lost"
  recovering = (RECOVERY & lost_content);

invariant "pending updates lie beyond the expected sequence"
  forall s : seq_t do
    held[s] -> s > expected
  endforall;

liveness "pending updates drain once the lines stop"
  list_size() = 0
  | exists line : line_t do
      snapshot_copies[line] = WAITING
      | exists s : seq_t do copies[line][s] = WAITING endexists
    endexists;
