-- State engine pipeline

-- The design has a ring of 8, 8 recent decisions (followers from the 4
-- newest), 32 probes, a read latency of 6 and four walker contexts. These
-- are the smallest sizes at which the same hazards occur.
const
  RING : 4;
  DEPTH : 3;
  FOLLOW_DEPTH : 2;
  SHARDS : 2;
  FLIP_SLOT : 1;
  SLOTS : 5;
  LIMIT : 4;
  KEYS : 5;
  OFFERED_KEYS : 4;
  MESSAGES : 4;
  SNAPSHOTS : 1;
  LATENCY : 2;
  POOL_CYCLES : 2;
  LIST_MAX : 2;
  SEQ_MAX : 15;

  -- planted bugs, turned on one at a time by plant.py
  PLANT_COMPLETION_IN_TABLE : false;
  PLANT_NO_SAME_KEY_WAIT : false;
  PLANT_WALK_SLOT_FREE : false;

type
  slot_t : 0..SLOTS-1;
  key_t : 1..KEYS;
  offered_t : 1..OFFERED_KEYS;
  owner_t : 0..KEYS;
  probe_t : 0..LIMIT-1;
  seq_t : 0..SEQ_MAX;
  index_t : 0..RING-1;
  count_t : 0..RING;
  depth_t : 0..DEPTH;
  shard_t : 0..SHARDS-1;
  finish_t : 0..SHARDS;
  beat_t : 0..1;

  -- kinds as the decision sees them: s = E, s > E, s < E for an update,
  -- S + 1 = E, S + 1 > E, S + 1 < E for a snapshot
  kind_t : enum { IN_ORDER, AHEAD, DUPLICATE };
  op_t : enum { MESSAGE, SNAPSHOT, EXPIRY };
  scan_t : enum { FOLLOWING, SCANNING, FOUND, EMPTY, REFUSED };

  -- beat 0 holds the owner, the pending list and the recovery flag, beat 1
  -- the sequence
  content_t : record
    owner : owner_t;
    pending : 0..LIST_MAX;
    recovering : boolean;
    expected : seq_t;
  end;

  read_t : record
    valid : boolean;
    entry : index_t;
    probe : probe_t;
    beat : beat_t;
    lost : boolean;
    data : content_t;
  end;

  entry_t : record
    op : op_t;
    key : key_t;
    slot : slot_t;
    tag : seq_t;
    scan : scan_t;
    probe : probe_t;
    kept : probe_t;
    -- read before the write of a context's completion entry
    before : array [0..SHARDS-1] of boolean;
    streamed : 0..LIMIT;
    issued : 0..4;
    issue_beat1 : boolean;
    beat1_sent : boolean;
    beat1_in : boolean;
    seen : content_t;
    decided : boolean;
    result : content_t;
    writes : 0..2;
    pooling : boolean;
  end;

  recent_t : record
    slot : slot_t;
    content : content_t;
  end;

  -- a walk holds the slot content that its completion writes
  walk_t : record
    open : boolean;
    key : key_t;
    slot : slot_t;
    final : content_t;
  end;

  completion_t : record
    valid : boolean;
    slot : slot_t;
    content : content_t;
  end;

var
  sram : array [slot_t] of content_t;
  ghost : array [slot_t] of content_t;

  ring : array [index_t] of entry_t;
  used : count_t;
  stream_owner : count_t;

  pipe : array [0..LATENCY-1] of read_t;

  recent : array [0..DEPTH-1] of recent_t;
  recent_count : depth_t;

  pool_busy : 0..POOL_CYCLES;

  walk : array [shard_t] of walk_t;
  completion : array [shard_t] of completion_t;

  -- context that the decision held in the last cycle waits for, or SHARDS
  walk_blocked : finish_t;

  -- beat 0 of FLIP_SLOT unreadable
  lost : boolean;
  flipped : boolean;

  -- next sequence of each key's records in its shard queue
  next_seq : array [key_t] of seq_t;

  offer_valid : boolean;
  offer_op : op_t;
  offer_key : key_t;
  messages_left : 0..MESSAGES;
  snapshots_left : 0..SNAPSHOTS;

  timer_valid : boolean;
  timer_slot : slot_t;
  timer_tag : seq_t;
  timer_due : boolean;

-- Helpers

-- Keys 1 to 3 share home slot 0, key 4 starts in slot 1 and key 5 in
-- slot 3, so a scan from slot 0 can pass all four probe slots and be
-- refused while slot 4 is free.
function home (key : key_t) : slot_t;
begin
  switch key
  case 4:
    return 1;
  case 5:
    return 3;
  endswitch;
  return 0;
end;

function probe_slot (key : key_t; probe : probe_t) : slot_t;
begin
  return (home(key) + probe) % SLOTS;
end;

-- Keys 1 and 4 share shard 0, so two walks of different keys can follow
-- each other on one context.
function shard (key : key_t) : shard_t;
begin
  if key = 1 | key = 4 then
    return 0;
  endif;
  return 1;
end;

function displacement (key : key_t; slot : slot_t) : 0..SLOTS-1;
begin
  return (slot + SLOTS - home(key)) % SLOTS;
end;

function empty_content () : content_t;
var c : content_t;
begin
  c.owner := 0;
  c.pending := 0;
  c.recovering := false;
  c.expected := 0;
  return c;
end;

-- Return the newest recent decision for a key, or DEPTH when there is none.
function recent_for_key (key : key_t) : depth_t;
var found : depth_t;
begin
  found := DEPTH;
  for d : 0..DEPTH-1 do
    if d < recent_count & recent[d].content.owner = key then
      found := d;
    endif;
  endfor;
  return found;
end;

function recent_for_slot (slot : slot_t) : depth_t;
var found : depth_t;
begin
  found := DEPTH;
  for d : 0..DEPTH-1 do
    if d < recent_count & recent[d].slot = slot then
      found := d;
    endif;
  endfor;
  return found;
end;

function walking_key (key : key_t) : boolean;
begin
  return exists c : shard_t do walk[c].open & walk[c].key = key endexists;
end;

function walking_slot (slot : slot_t) : boolean;
begin
  return exists c : shard_t do walk[c].open & walk[c].slot = slot endexists;
end;

-- A completion entry counts only where the table holds no entry of its key
-- or slot, because the completion writes its content into the table
-- entries of its slot.
function completion_for_key (key : key_t) : finish_t;
begin
  if completion[shard(key)].valid then
    if completion[shard(key)].content.owner = key then
      return shard(key);
    endif;
  endif;
  return SHARDS;
end;

function completion_for_slot (slot : slot_t) : finish_t;
begin
  for c : shard_t do
    if completion[c].valid then
      if completion[c].slot = slot then
        return c;
      endif;
    endif;
  endfor;
  return SHARDS;
end;

-- A slot with an open walk counts as taken by another key.
function walk_taken (slot : slot_t) : boolean;
begin
  return !PLANT_WALK_SLOT_FREE & walking_slot(slot);
end;

-- An end slot is taken when the table or a completion entry holds it, or a
-- walk on it is open.
function shown_taken (slot : slot_t) : boolean;
begin
  return recent_for_slot(slot) < DEPTH | completion_for_slot(slot) < SHARDS
         | walk_taken(slot);
end;

procedure remember (slot : slot_t; content : content_t);
begin
  if recent_count = DEPTH then
    for d : 0..DEPTH-2 do
      recent[d] := recent[d + 1];
    endfor;
    recent_count := DEPTH - 1;
  endif;
  recent[recent_count].slot := slot;
  recent[recent_count].content := content;
  recent_count := recent_count + 1;
end;

-- A declared gap loses content, so it sets the recovery flag.
procedure declare_gap (var c : content_t);
begin
  c.expected := c.expected + 1 + c.pending;
  c.pending := 0;
  c.recovering := true;
end;

function write_pending (i : index_t) : boolean;
begin
  return ring[i].decided & !isundefined(ring[i].writes) & ring[i].writes < 2;
end;

procedure end_scan (i : index_t; scan : scan_t);
begin
  ring[i].scan := scan;
  undefine ring[i].streamed;
end;

-- Change an entry's generation, so every read of the earlier scan still in
-- flight is dropped.
procedure new_generation (i : index_t);
begin
  for s : 0..LATENCY-1 do
    if pipe[s].valid & pipe[s].entry = i then
      undefine pipe[s];
      pipe[s].valid := false;
    endif;
  endfor;
  undefine ring[i].kept;
  undefine ring[i].seen;
  for c : shard_t do
    ring[i].before[c] := false;
  endfor;
end;

-- Send an entry back to the stream from a given probe.
procedure restream (i : index_t; probe : probe_t);
begin
  new_generation(i);
  ring[i].scan := SCANNING;
  ring[i].probe := probe;
  ring[i].streamed := probe;
  ring[i].issue_beat1 := false;
  ring[i].beat1_sent := false;
  ring[i].beat1_in := false;
end;

function wants_beat1 (i : index_t) : boolean;
begin
  return ring[i].scan = FOUND & !ring[i].beat1_sent
         & !(ring[i].probe <= 1 & ring[i].issue_beat1);
end;

function asks_stream (i : index_t) : boolean;
begin
  if ring[i].decided then
    return false;
  endif;
  if ring[i].scan = SCANNING then
    return ring[i].streamed < LIMIT & ring[i].streamed = ring[i].probe;
  endif;
  return wants_beat1(i);
end;

function keeps_stream (i : index_t) : boolean;
begin
  if ring[i].decided then
    return false;
  endif;
  if ring[i].scan = SCANNING then
    return ring[i].streamed < LIMIT;
  endif;
  return wants_beat1(i);
end;

procedure send_read (i : index_t; probe : probe_t; beat : beat_t; slot : slot_t);
begin
  pipe[LATENCY-1].valid := true;
  pipe[LATENCY-1].entry := i;
  pipe[LATENCY-1].probe := probe;
  pipe[LATENCY-1].beat := beat;
  pipe[LATENCY-1].lost := beat = 0 & lost & slot = FLIP_SLOT;
  if pipe[LATENCY-1].lost then
    undefine pipe[LATENCY-1].data;
  elsif beat = 0 then
    pipe[LATENCY-1].data.owner := sram[slot].owner;
    pipe[LATENCY-1].data.pending := sram[slot].pending;
    pipe[LATENCY-1].data.recovering := sram[slot].recovering;
    undefine pipe[LATENCY-1].data.expected;
  else
    undefine pipe[LATENCY-1].data.owner;
    undefine pipe[LATENCY-1].data.pending;
    undefine pipe[LATENCY-1].data.recovering;
    pipe[LATENCY-1].data.expected := sram[slot].expected;
  endif;
end;

-- Check that every slot a message passed holds another key. A kept slot
-- was passed because its tag could not be read.
procedure check_passed (key : key_t; last : 0..SLOTS-1; kept : 0..LIMIT);
var slot : slot_t;
begin
  for p : probe_t do
    if p < last & p != kept then
      slot := probe_slot(key, p);
      if ghost[slot].owner = 0 | ghost[slot].owner = key then
        error "scan passed a free slot or its own";
      endif;
    endif;
  endfor;
end;

procedure check_seen (slot : slot_t; seen : content_t);
begin
  if seen != ghost[slot] then
    error "decision saw stale slot content";
  endif;
end;

procedure retire ();
var
  leaving : array [index_t] of boolean;
  place : array [index_t] of count_t;
  kept : count_t;
  blocked : boolean;
begin
  -- free decided entries from the head of the ring
  blocked := false;
  kept := 0;
  for i : index_t do
    leaving[i] := false;
    if i < used then
      if !blocked & ring[i].decided & !ring[i].pooling & !write_pending(i) then
        leaving[i] := true;
      else
        blocked := true;
        place[i] := kept;
        kept := kept + 1;
      endif;
    endif;
  endfor;
  if kept = used then
    return;
  endif;

  -- drop the reads of leaving entries, renumber the rest
  for s : 0..LATENCY-1 do
    if pipe[s].valid then
      if leaving[pipe[s].entry] then
        undefine pipe[s];
        pipe[s].valid := false;
      else
        pipe[s].entry := place[pipe[s].entry];
      endif;
    endif;
  endfor;
  if stream_owner < RING then
    assert !leaving[stream_owner] "stream held by a leaving entry";
    stream_owner := place[stream_owner];
  endif;

  for i : index_t do
    if i < used & !leaving[i] then
      ring[place[i]] := ring[i];
    endif;
  endfor;
  for i : index_t do
    if i >= kept & i < used then
      undefine ring[i];
    endif;
  endfor;
  used := kept;
end;

procedure issue_expiry (i : index_t);
begin
  ring[i].scan := SCANNING;
  ring[i].probe := 0;
  ring[i].streamed := 1;
  ring[i].issued := 0;
  ring[i].issue_beat1 := true;
  ring[i].beat1_sent := false;
  ring[i].beat1_in := false;
end;

procedure close_scan (i : index_t);
begin
  ring[i].decided := true;
  undefine ring[i].seen;
  undefine ring[i].probe;
  undefine ring[i].streamed;
  undefine ring[i].kept;
  undefine ring[i].before;
  undefine ring[i].tag;
  undefine ring[i].issued;
  undefine ring[i].issue_beat1;
  undefine ring[i].beat1_sent;
  undefine ring[i].beat1_in;
end;

-- A snapshot of a key that is not in the table is discarded. It inserts
-- nothing and adds no recent decision. A scan that passed an unreadable
-- tag may have passed the key's own slot.
procedure snapshot_not_found (i : index_t; key : key_t);
begin
  for s : slot_t do
    if ghost[s].owner = key & isundefined(ring[i].kept) then
      error "snapshot missed its own slot";
    endif;
  endfor;
  close_scan(i);
end;

-- Settle a decision. A walk writes the final content at its completion,
-- so the slot and the table take the content after the decision, and the
-- ghost the final one.
procedure settle (i : index_t; slot : slot_t; base : content_t; result : content_t;
                  final : content_t; pool : boolean; walks : boolean);
begin
  ghost[slot] := final;
  remember(slot, result);
  next_seq[final.owner] := final.expected;
  if walks then
    walk[shard(final.owner)].open := true;
    walk[shard(final.owner)].key := final.owner;
    walk[shard(final.owner)].slot := slot;
    walk[shard(final.owner)].final := final;
  endif;

  ring[i].slot := slot;
  close_scan(i);
  if result != base then
    ring[i].result := result;
    ring[i].writes := 0;
  endif;
  if pool then
    ring[i].pooling := true;
    pool_busy := POOL_CYCLES;
  endif;
end;

-- Decide one operation, send it back to the stream, or hold it while the
-- walker context of its shard is busy (held is then set).
procedure decide (i : index_t; kind : kind_t; var held : boolean);
var
  hit : depth_t;
  taken : finish_t;
  slot : slot_t;
  base : content_t;
  result : content_t;
  final : content_t;
  pool : boolean;
  walks : boolean;
  push : boolean;
  recover : boolean;
  key : key_t;
begin
  for j : index_t do
    if j < i & !ring[j].decided then
      error "decision out of acceptance order";
    endif;
  endfor;

  held := false;
  pool := false;
  walks := false;
  push := false;
  recover := false;

  -- expiry on its own slot
  if ring[i].op = EXPIRY then
    slot := ring[i].slot;
    hit := recent_for_slot(slot);
    taken := completion_for_slot(slot);
    if hit < DEPTH then
      base := recent[hit].content;
    elsif taken < SHARDS then
      base := completion[taken].content;
    elsif !isundefined(ring[i].kept) then
      -- an unreadable beat drops the expiry as stale
      close_scan(i);
      return;
    else
      base := ring[i].seen;
    endif;
    check_seen(slot, base);
    assert base.owner != 0 "timer expiry on an empty slot";
    result := base;
    final := base;
    if base.pending > 0 & base.expected = ring[i].tag then
      if base.expected != next_seq[base.owner] then
        error "key's records out of sequence";
      endif;
      declare_gap(final);
      walks := true;
    endif;

  else
    key := ring[i].key;
    hit := recent_for_key(key);
    taken := completion_for_key(key);

    if hit < DEPTH then
      slot := recent[hit].slot;
      base := recent[hit].content;

    elsif taken < SHARDS then
      slot := completion[taken].slot;
      base := completion[taken].content;

    elsif ring[i].scan = FOLLOWING then
      -- the operation ahead was refused, or its entry has left the table
      restream(i, 0);
      return;

    elsif ring[i].scan = FOUND & recent_for_slot(probe_slot(key, ring[i].probe)) < DEPTH then
      -- another key recovered into the slot since it was read
      restream(i, 0);
      return;

    elsif ring[i].scan = FOUND then
      slot := probe_slot(key, ring[i].probe);
      base := ring[i].seen;

    elsif !isundefined(ring[i].kept) & ring[i].op = SNAPSHOT then
      -- an unreadable tag on the way, the snapshot is discarded
      snapshot_not_found(i, key);
      return;

    elsif !isundefined(ring[i].kept) then
      -- recover in the kept slot unless it has been taken since
      slot := probe_slot(key, ring[i].kept);
      if shown_taken(slot) then
        if ring[i].kept + 1 < LIMIT then
          restream(i, ring[i].kept + 1);
          return;
        endif;
        ring[i].scan := REFUSED;
      else
        recover := true;
        base := empty_content();
      endif;

    elsif ring[i].scan = EMPTY & ring[i].op = SNAPSHOT then
      -- inserts nothing, so a slot taken since the read does not matter
      snapshot_not_found(i, key);
      return;

    elsif ring[i].scan = EMPTY then
      slot := probe_slot(key, ring[i].probe);
      if shown_taken(slot) then
        -- taken since it was read
        if ring[i].probe + 1 < LIMIT then
          restream(i, ring[i].probe + 1);
          return;
        endif;
        ring[i].scan := REFUSED;
      else
        base := empty_content();
      endif;
    endif;

    if ring[i].scan = REFUSED & hit = DEPTH & taken = SHARDS & ring[i].op = SNAPSHOT then
      snapshot_not_found(i, key);
      return;
    endif;

    if ring[i].scan = REFUSED & hit = DEPTH & taken = SHARDS then
      for p : probe_t do
        if ghost[probe_slot(key, p)].owner = 0
           | ghost[probe_slot(key, p)].owner = key then
          if isundefined(ring[i].kept) then
            error "key refused with a free or own slot in reach";
          elsif p != ring[i].kept then
            error "key refused with a free or own slot in reach";
          endif;
        endif;
      endfor;
      close_scan(i);
      return;
    endif;

    if recover then
      if ghost[slot].owner != 0 & ghost[slot].owner != key
         & !(lost & slot = FLIP_SLOT) then
        error "recovery took a readable slot of another key";
      endif;
      for s : slot_t do
        if s != slot & ghost[s].owner = key then
          error "key inserted into a second slot";
        endif;
      endfor;
      check_passed(key, displacement(key, slot), ring[i].kept);
    else
      if isundefined(ring[i].kept) then
        check_passed(key, displacement(key, slot), LIMIT);
      else
        check_passed(key, displacement(key, slot), ring[i].kept);
      endif;
      if base.owner = 0 & ghost[slot].owner != 0 then
        error "two keys in one slot";
      endif;
      if base.owner = key & base.expected != next_seq[key] & kind != DUPLICATE then
        error "key's records out of sequence";
      endif;
      if ring[i].op = SNAPSHOT & base.recovering != ghost[slot].recovering then
        error "snapshot judged a stale recovery flag";
      endif;
      check_seen(slot, base);
    endif;
    result := base;

    if recover then
      -- restart with FIRST behind a reason-6 notice, flag set
      result.owner := key;
      result.expected := 1;
      result.recovering := true;

    elsif ring[i].op = SNAPSHOT then
      assert base.owner = key "snapshot decided on another key's slot";
      if base.recovering then
        switch kind
        case IN_ORDER:
          result.recovering := false;
        case AHEAD:
          -- E = S + 1, the walker frees the stale pending records
          result.expected := base.expected + 1 + base.pending;
          result.recovering := false;
          if base.pending > 0 then
            walks := true;
            final := result;
            final.pending := 0;
          endif;
        case DUPLICATE:
        endswitch;
      endif;

    elsif base.owner = 0 then
      for s : slot_t do
        if ghost[s].owner = key then
          error "key inserted into a second slot";
        endif;
      endfor;
      result.owner := key;
      result.expected := 1;

    else
      switch kind
      case IN_ORDER:
        result.expected := base.expected + 1;
        if base.pending > 0 then
          walks := true;
          final := result;
          final.expected := result.expected + result.pending;
          final.pending := 0;
        endif;
      case AHEAD:
        if base.pending < LIST_MAX then
          pool := true;
          result.pending := base.pending + 1;
          if base.pending = 0 then
            if !timer_valid then
              push := true;
            else
              -- timer queue full, the walker declares the gap
              walks := true;
              final := result;
              declare_gap(final);
            endif;
          endif;
        endif;
      case DUPLICATE:
      endswitch;
    endif;

    if !walks then
      final := result;
    endif;
  endif;

  -- hold a walk while the context of its shard is busy
  if walks & walk[shard(final.owner)].open then
    held := true;
    walk_blocked := shard(final.owner);
    return;
  endif;

  if push then
    timer_valid := true;
    timer_slot := slot;
    timer_tag := base.expected;
  endif;
  settle(i, slot, base, result, final, pool, walks);
end;

function issue_count (i : index_t) : 0..4;
begin
  if ring[i].op = EXPIRY then
    return 2;
  endif;
  return 4;
end;

function data_in (i : index_t) : boolean;
begin
  if ring[i].scan = FOLLOWING then
    return true;
  endif;
  if ring[i].scan = SCANNING then
    return false;
  endif;
  if !isundefined(ring[i].issued) then
    if ring[i].issued < issue_count(i) then
      return false;
    endif;
  endif;
  return ring[i].scan != FOUND | ring[i].beat1_in;
end;

-- Return the oldest undecided entry, or RING.
function oldest_undecided () : count_t;
begin
  for i : index_t do
    if i < used & !ring[i].decided then
      return i;
    endif;
  endfor;
  return RING;
end;

-- An operation whose key, or an expiry whose slot, has an open walk waits
-- at its turn until the completion is taken.
function waits_for_walk (i : index_t) : boolean;
begin
  if PLANT_NO_SAME_KEY_WAIT then
    return false;
  endif;
  if ring[i].op = EXPIRY then
    return walking_slot(ring[i].slot);
  endif;
  return walking_key(ring[i].key);
end;

-- Return the entry to decide this cycle, or RING. A pool command holds
-- the decision until it ends.
function next_decision () : count_t;
var i : count_t;
begin
  i := oldest_undecided();
  if i = RING | pool_busy > 0 then
    return RING;
  endif;
  if waits_for_walk(i) then
    return RING;
  endif;
  if data_in(i) then
    return i;
  endif;
  return RING;
end;

function write_back_queued (c : shard_t) : boolean;
begin
  return exists i : index_t do
           i < used & write_pending(i) & ring[i].slot = walk[c].slot
         endexists;
end;

-- A completion is taken once its context's entry is free and no write-back
-- to its slot is still queued. A walk that sends nothing can end while the
-- write-back of its own decision waits behind older ones, and that write
-- would then put the old list back.
function can_complete (c : shard_t) : boolean;
begin
  if !walk[c].open then
    return false;
  endif;
  if !PLANT_COMPLETION_IN_TABLE & completion[c].valid then
    return false;
  endif;
  return !write_back_queued(c);
end;

-- Return whether the oldest undecided operation waits for a context.
function waits_for_context (c : shard_t) : boolean;
var i : count_t;
begin
  i := oldest_undecided();
  if i = RING | !walk[c].open then
    return false;
  endif;
  if walk_blocked = c then
    return true;
  endif;
  if ring[i].op = EXPIRY then
    return walk[c].slot = ring[i].slot;
  endif;
  return walk[c].key = ring[i].key;
end;

-- A completion held by its context's entry while the oldest operation waits
-- for that context would stop the engine. Every operation that read before
-- the entry's write reads afresh instead, and the entry is released.
function can_break_hold (c : shard_t) : boolean;
begin
  return walk[c].open & !PLANT_COMPLETION_IN_TABLE & completion[c].valid
         & !write_back_queued(c) & waits_for_context(c);
end;

procedure reread (i : index_t);
begin
  if ring[i].op = EXPIRY then
    new_generation(i);
    issue_expiry(i);
  else
    restream(i, 0);
  endif;
end;

procedure break_hold (c : shard_t);
begin
  for i : index_t do
    if i < used & !ring[i].decided then
      if ring[i].before[c] then
        reread(i);
      endif;
    endif;
  endfor;
  undefine completion[c];
  completion[c].valid := false;
end;

-- Write a finished walk's content to its slot and keep it in the context's
-- completion entry. Every operation still to decide, other than a follower,
-- counts as having read before the write. The table entries of the slot,
-- the entry of the decision that requested the walk among them, take the
-- content in place, so a lookup never finds the list from before the walk
-- once the completion entry is released.
procedure complete (c : shard_t);
var slot : slot_t;
begin
  slot := walk[c].slot;
  if ghost[slot].owner != walk[c].key then
    error "completion wrote another key's slot";
  endif;
  if ghost[slot] != walk[c].final then
    error "completion is not the newest content of its slot";
  endif;
  for i : index_t do
    if i < used & write_pending(i) & ring[i].slot = slot then
      error "completion overtakes a write-back to its slot";
    endif;
  endfor;

  sram[slot] := walk[c].final;
  if slot = FLIP_SLOT then
    lost := false;
  endif;
  if PLANT_COMPLETION_IN_TABLE then
    remember(slot, walk[c].final);
  else
    for d : 0..DEPTH-1 do
      if d < recent_count then
        if recent[d].slot = slot then
          recent[d].content := walk[c].final;
        endif;
      endif;
    endfor;
    completion[c].valid := true;
    completion[c].slot := slot;
    completion[c].content := walk[c].final;
    for i : index_t do
      if i < used & !ring[i].decided then
        ring[i].before[c] := ring[i].scan != FOLLOWING;
      endif;
    endfor;
  endif;
  undefine walk[c];
  walk[c].open := false;
end;

-- Take one returned read.
procedure receive (read : read_t);
var
  i : index_t;
  owner : owner_t;
begin
  i := read.entry;

  if read.beat = 1 then
    if ring[i].scan = FOUND & !ring[i].decided & ring[i].probe = read.probe then
      ring[i].seen.expected := read.data.expected;
      ring[i].beat1_in := true;
    endif;
    return;
  endif;

  -- drop a read past the end of the scan
  if ring[i].scan != SCANNING then
    return;
  endif;
  assert ring[i].probe = read.probe "beat 0 returned out of probe order";

  -- pass an unreadable tag as another key's and keep the first
  if read.lost then
    if ring[i].op = EXPIRY then
      ring[i].kept := 0;
      end_scan(i, FOUND);
      return;
    endif;
    if isundefined(ring[i].kept) then
      ring[i].kept := read.probe;
    endif;
    if read.probe + 1 < LIMIT then
      ring[i].probe := read.probe + 1;
    else
      end_scan(i, REFUSED);
    endif;
    return;
  endif;
  owner := read.data.owner;

  if ring[i].op = EXPIRY | owner = ring[i].key then
    ring[i].seen.owner := owner;
    ring[i].seen.pending := read.data.pending;
    ring[i].seen.recovering := read.data.recovering;
    end_scan(i, FOUND);
  elsif owner = 0 then
    ring[i].seen.owner := 0;
    end_scan(i, EMPTY);
  elsif read.probe + 1 = LIMIT then
    end_scan(i, REFUSED);
  else
    ring[i].probe := read.probe + 1;
  endif;
end;

-- Environment

ruleset key : offered_t do
  rule "merger offers a record"
    !offer_valid & messages_left > 0
  ==>
  begin
    offer_valid := true;
    offer_op := MESSAGE;
    offer_key := key;
    messages_left := messages_left - 1;
  end;
end;

-- Key 4 starts in the table and can recover, key 1 can be missing. A
-- snapshot takes the place of two messages, to keep the states down.
ruleset key : offered_t do
  rule "merger offers a snapshot"
    !offer_valid & messages_left > 1 & snapshots_left > 0 & (key = 1 | key = 4)
  ==>
  begin
    offer_valid := true;
    offer_op := SNAPSHOT;
    offer_key := key;
    messages_left := messages_left - 2;
    snapshots_left := snapshots_left - 1;
  end;
end;

rule "gap timer reaches its deadline"
  timer_valid & !timer_due
==>
begin
  timer_due := true;
end;

-- The error takes the place of a message, to keep the states down.
rule "beat 0 of a slot takes a double-bit error"
  !flipped & messages_left > 0
==>
begin
  lost := true;
  flipped := true;
  messages_left := messages_left - 1;
end;

-- One state_clk cycle

-- The shard queue may lack room in any cycle, which holds the decision. A
-- message compares with E only at its decision, so its kind is chosen there.
-- A walk may end in any cycle, and finish names the context whose
-- completion is taken. Each choice is offered only when it can matter, to
-- keep the firings down.
ruleset room : boolean; kind : kind_t; prefer_expiry : boolean; finish : finish_t do
  rule "clock"
    (!prefer_expiry | (timer_due & offer_valid))
    & ((room & kind = IN_ORDER) | next_decision() < RING)
    & (finish = SHARDS | can_complete(finish) | can_break_hold(finish))
  ==>
  var
    read : read_t;
    writer : count_t;
    issuer : count_t;
    slot : slot_t;
    oldest : count_t;
    bus_busy : boolean;
    follower : boolean;
    moved : boolean;
    held : boolean;
  begin
    moved := pool_busy > 0 | exists s : 0..LATENCY-1 do pipe[s].valid endexists;

    -- take the read returning this cycle, it is scanned after the decision
    read := pipe[0];
    for s : 0..LATENCY-2 do
      pipe[s] := pipe[s + 1];
    endfor;
    undefine pipe[LATENCY-1];
    pipe[LATENCY-1].valid := false;

    -- take a completion, first on the bus
    bus_busy := false;
    if finish < SHARDS then
      if !can_complete(finish) then
        -- the read returning this cycle belongs to the old generation
        if read.valid then
          if !ring[read.entry].decided & ring[read.entry].before[finish] then
            read.valid := false;
          endif;
        endif;
        break_hold(finish);
      endif;
      complete(finish);
      bus_busy := true;
    endif;

    -- write the oldest decided entry, writes before reads
    writer := RING;
    for i : index_t do
      if writer = RING & i < used & write_pending(i) then
        writer := i;
      endif;
    endfor;
    if !bus_busy & writer < RING & !ring[writer].pooling then
      for j : index_t do
        if j < writer & write_pending(j) & ring[j].slot = ring[writer].slot then
          error "write overtakes an older write to the same slot";
        endif;
      endfor;
      slot := ring[writer].slot;
      if ring[writer].writes = 0 then
        if slot = FLIP_SLOT then
          lost := false;
        endif;
        sram[slot].owner := ring[writer].result.owner;
        sram[slot].pending := ring[writer].result.pending;
        sram[slot].recovering := ring[writer].result.recovering;
      else
        sram[slot].expected := ring[writer].result.expected;
      endif;
      ring[writer].writes := ring[writer].writes + 1;
      bus_busy := true;

      -- check the slot once no younger write to it is pending
      if ring[writer].writes = 2 & !walking_slot(slot) then
        if !(exists j : index_t do
               j > writer & j < used & write_pending(j) & ring[j].slot = slot
             endexists)
           & sram[slot] != ghost[slot] then
          error "SRAM slot behind its newest decision";
        endif;
      endif;
    endif;

    -- hand the stream to the oldest entry that asks
    if stream_owner < RING then
      if !keeps_stream(stream_owner) then
        stream_owner := RING;
      endif;
    endif;
    if stream_owner = RING then
      for i : index_t do
        if stream_owner = RING & i < used & asks_stream(i) then
          stream_owner := i;
        endif;
      endfor;
    endif;

    -- stream one probe or a beat 1
    if !bus_busy & stream_owner < RING then
      if ring[stream_owner].scan = SCANNING then
        send_read(stream_owner, ring[stream_owner].streamed, 0,
                  probe_slot(ring[stream_owner].key, ring[stream_owner].streamed));
        ring[stream_owner].streamed := ring[stream_owner].streamed + 1;
      else
        send_read(stream_owner, ring[stream_owner].probe, 1,
                  probe_slot(ring[stream_owner].key, ring[stream_owner].probe));
        ring[stream_owner].beat1_sent := true;
      endif;
      bus_busy := true;
    endif;

    -- issue beats 0 and 1 of the home slot and the next for the oldest entry
    if !bus_busy then
      issuer := RING;
      for i : index_t do
        if issuer = RING & i < used & !isundefined(ring[i].issued) then
          if ring[i].issued < issue_count(i) then
            issuer := i;
          endif;
        endif;
      endfor;
      if issuer < RING then
        send_read(issuer, ring[issuer].issued / 2, ring[issuer].issued % 2,
                  (ring[issuer].slot + ring[issuer].issued / 2) % SLOTS);
        ring[issuer].issued := ring[issuer].issued + 1;
        bus_busy := true;
      endif;
    endif;
    moved := moved | bus_busy;

    -- decide the oldest undecided entry once its data are in
    walk_blocked := SHARDS;
    oldest := next_decision();
    if room & oldest < RING then
      decide(oldest, kind, held);
      moved := moved | !held;

      -- drop this cycle's return too if the decision restarted the scan
      if read.valid & read.entry = oldest & ring[oldest].scan = SCANNING then
        read.valid := false;
      endif;
    endif;

    if read.valid then
      receive(read);
    endif;

    -- finish a pool operation
    if pool_busy > 0 then
      pool_busy := pool_busy - 1;
      if pool_busy = 0 then
        for i : index_t do
          if i < used & ring[i].pooling then
            ring[i].pooling := false;
          endif;
        endfor;
      endif;
    endif;

    if used > 0 then
      if ring[0].decided & !ring[0].pooling & !write_pending(0) then
        moved := true;
      endif;
    endif;
    retire();

    -- release an entry early once no operation that read before it is left
    for c : shard_t do
      if completion[c].valid
         & !exists i : index_t do i < used & !ring[i].decided & ring[i].before[c] endexists then
        undefine completion[c];
        completion[c].valid := false;
      endif;
    endfor;

    -- accept an expiry or a message into the ring
    if used < RING then
      if timer_due & (prefer_expiry | !offer_valid) then
        ring[used].op := EXPIRY;
        ring[used].slot := timer_slot;
        ring[used].tag := timer_tag;
        ring[used].decided := false;
        ring[used].pooling := false;
        for c : shard_t do
          ring[used].before[c] := false;
        endfor;
        issue_expiry(used);
        used := used + 1;
        moved := true;
        timer_valid := false;
        timer_due := false;
        undefine timer_slot;
        undefine timer_tag;

      elsif offer_valid then
        follower := false;
        for i : index_t do
          if i < used & ring[i].op != EXPIRY & ring[i].key = offer_key then
            follower := true;
          endif;
        endfor;
        for d : 0..DEPTH-1 do
          if d < recent_count & d + FOLLOW_DEPTH >= recent_count
             & recent[d].content.owner = offer_key then
            follower := true;
          endif;
        endfor;
        ring[used].op := offer_op;
        ring[used].key := offer_key;
        for c : shard_t do
          ring[used].before[c] := false;
        endfor;
        ring[used].beat1_sent := false;
        ring[used].beat1_in := false;
        ring[used].decided := false;
        ring[used].pooling := false;
        if follower then
          ring[used].scan := FOLLOWING;
          ring[used].issue_beat1 := false;
        else
          ring[used].scan := SCANNING;
          ring[used].slot := home(offer_key);
          ring[used].probe := 0;
          ring[used].streamed := 2;
          ring[used].issued := 0;
          ring[used].issue_beat1 := true;
        endif;
        used := used + 1;
        moved := true;
        offer_valid := false;
        undefine offer_op;
        undefine offer_key;
      endif;
    endif;

    -- nothing moved although the shard queue had room, and no walk can
    -- complete in the next cycle
    moved := moved | exists c : shard_t do can_complete(c) | can_break_hold(c) endexists;
    if room & used > 0 & !moved then
      error "pipeline stuck with operations in the ring";
    endif;
  end;
end;

-- Key 4 starts with a walk open, its decision already gone from the
-- table, so the completion can meet the first decisions.
startstate
begin
  for s : slot_t do
    sram[s] := empty_content();
  endfor;
  undefine next_seq;
  for key : 4..KEYS do
    sram[home(key)].owner := key;
    sram[home(key)].expected := 1;
    next_seq[key] := 1;
  endfor;
  sram[home(4)].pending := 1;
  ghost := sram;
  ghost[home(4)].pending := 0;
  ghost[home(4)].expected := 2;
  next_seq[4] := 2;
  undefine walk;
  undefine completion;
  for c : shard_t do
    completion[c].valid := false;
  endfor;
  walk_blocked := SHARDS;
  walk[1].open := false;
  walk[0].open := true;
  walk[0].key := 4;
  walk[0].slot := home(4);
  walk[0].final := ghost[home(4)];
  lost := false;
  flipped := false;
  undefine ring;
  used := 0;
  stream_owner := RING;
  undefine pipe;
  for s : 0..LATENCY-1 do
    pipe[s].valid := false;
  endfor;
  undefine recent;
  recent_count := 0;
  pool_busy := 0;
  offer_valid := false;
  undefine offer_op;
  undefine offer_key;
  messages_left := MESSAGES;
  snapshots_left := SNAPSHOTS;
  timer_valid := false;
  undefine timer_slot;
  undefine timer_tag;
  timer_due := false;
end;

-- Properties

invariant "a key holds at most one slot"
  forall k : key_t do
    forall a : slot_t do
      forall b : slot_t do
        (a != b & ghost[a].owner = k) -> ghost[b].owner != k
      endforall
    endforall
  endforall;

invariant "a key in at most one SRAM slot"
  forall k : key_t do
    forall a : slot_t do
      forall b : slot_t do
        (a != b & sram[a].owner = k) -> sram[b].owner != k
      endforall
    endforall
  endforall;

invariant "SRAM matches the ghost when the ring is empty"
  (used = 0 & forall c : shard_t do !walk[c].open endforall)
  -> forall s : slot_t do sram[s] = ghost[s] endforall;

invariant "at most one pool operation"
  forall i : index_t do
    forall j : index_t do
      (i < used & j < used & i != j & ring[i].pooling) -> !ring[j].pooling
    endforall
  endforall;

liveness "ring drains"
  used = 0 & !offer_valid & !timer_valid & pool_busy = 0
  & forall c : shard_t do !walk[c].open endforall;
