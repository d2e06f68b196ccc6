-- State engine pipeline

const
  LATENCY : 6;
  ENTRIES : 4;
  SLOTS : 3;
  KEYS : 3;
  MESSAGES : 5;
  TIMER_DEPTH : 1;
  POOL_CYCLES : 2;
  WRITE_BEATS : 2;
  SEQ_MAX : 7;

type
  slot_t : 0..SLOTS-1;
  key_t : 1..KEYS;
  owner_t : 0..KEYS;
  seq_t : 0..SEQ_MAX;
  index_t : 0..ENTRIES-1;
  count_t : 0..ENTRIES;

  -- message kinds as the decision stage sees them (s = E, s > E, s < E)
  kind_t : enum { IN_ORDER, AHEAD, DUPLICATE };
  op_t : enum { MESSAGE, EXPIRY };
  phase_t : enum { READING, POOLING, DECIDED, RETRY };

  content_t : record
    owner : owner_t;
    expected : seq_t;
    pending : boolean;
  end;

  entry_t : record
    phase : phase_t;
    op : op_t;
    kind : kind_t;
    key : key_t;
    tag : seq_t;
    slot : slot_t;
    probe : 0..SLOTS;
    countdown : 0..LATENCY;
    seen : content_t;
    result : content_t;
    beats : 0..WRITE_BEATS;
    free : boolean;
  end;

  timer_t : record
    slot : slot_t;
    tag : seq_t;
  end;

var
  sram : array [slot_t] of content_t;
  shadow : array [slot_t] of content_t;

  table : array [index_t] of entry_t;
  used : count_t;

  pool_busy : 0..POOL_CYCLES;

  offer_valid : boolean;
  offer_key : key_t;
  offer_kind : kind_t;
  messages_left : 0..MESSAGES;

  timers : array [0..TIMER_DEPTH-1] of timer_t;
  timer_count : 0..TIMER_DEPTH;
  timer_due : boolean;

  shard_room : boolean;

-- Helpers

-- Place keys 1 and 2 on home slot 0 and key 3 on slot 1, so a probe from
-- slot 0 runs into the home slot of another key.
function home (key : key_t) : slot_t;
begin
  if key = 3 then
    return 1;
  endif;
  return 0;
end;

function empty_content () : content_t;
var c : content_t;
begin
  c.owner := 0;
  c.expected := 0;
  c.pending := false;
  return c;
end;

function undecided (slot : slot_t) : boolean;
begin
  for i : index_t do
    if i < used & table[i].slot = slot
       & (table[i].phase = READING | table[i].phase = POOLING) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Return the newest decided entry on a slot, or ENTRIES when there is none.
function forward_source (slot : slot_t) : count_t;
var found : count_t;
begin
  found := ENTRIES;
  for i : index_t do
    if i < used & table[i].slot = slot & table[i].phase = DECIDED then
      found := i;
    endif;
  endfor;
  return found;
end;

procedure clear_entry (i : index_t);
begin
  undefine table[i];
end;

procedure push_timer (slot : slot_t; tag : seq_t);
begin
  timers[timer_count].slot := slot;
  timers[timer_count].tag := tag;
  timer_count := timer_count + 1;
end;

procedure pop_timer ();
begin
  for i : 0..TIMER_DEPTH-1 do
    if i + 1 < timer_count then
      timers[i] := timers[i + 1];
    endif;
  endfor;
  undefine timers[timer_count - 1];
  timer_count := timer_count - 1;
  timer_due := false;
end;

-- Move entry i to the youngest position, keeping the table in issue order.
procedure move_to_end (i : index_t);
var moved : entry_t;
begin
  moved := table[i];
  for j : index_t do
    if j >= i & j < used - 1 then
      table[j] := table[j + 1];
    endif;
  endfor;
  table[used - 1] := moved;
end;

procedure compact ();
var kept : count_t;
begin
  kept := 0;
  for i : index_t do
    if i < used & !table[i].free then
      table[kept] := table[i];
      kept := kept + 1;
    endif;
  endfor;
  for i : index_t do
    if i >= kept then
      clear_entry(i);
    endif;
  endfor;
  used := kept;
end;

-- Check and apply one decision in operation order.
procedure decide (i : index_t);
var
  slot : slot_t;
  seen : content_t;
  result : content_t;
begin
  slot := table[i].slot;
  seen := table[i].seen;

  -- check ownership and order
  for j : index_t do
    if j < i & table[j].slot = slot
       & (table[j].phase = READING | table[j].phase = POOLING) then
      error "an older operation on this slot is still undecided";
    endif;
  endfor;

  -- check data against the architectural state
  if seen.owner != shadow[slot].owner
     | seen.expected != shadow[slot].expected
     | seen.pending != shadow[slot].pending then
    error "operation saw stale slot state";
  endif;

  result := seen;
  if table[i].op = EXPIRY then
    assert seen.owner != 0 "timer expiry on an empty slot";
    if seen.pending & seen.expected = table[i].tag then
      result.expected := seen.expected + 1;
      result.pending := false;
      table[i].phase := POOLING;
      pool_busy := POOL_CYCLES;
    else
      table[i].free := true;
    endif;

  elsif seen.owner = 0 then
    result.owner := table[i].key;
    result.expected := 1;
    result.pending := false;
    table[i].phase := DECIDED;

  elsif seen.owner != table[i].key then
    -- pass a slot held by another key
    if table[i].probe + 1 = SLOTS then
      table[i].free := true;
    else
      table[i].probe := table[i].probe + 1;
      table[i].slot := (home(table[i].key) + table[i].probe) % SLOTS;
      table[i].phase := RETRY;
      undefine table[i].seen;
    endif;

  else
    switch table[i].kind
    case IN_ORDER:
      result.expected := seen.expected + 1;
      if seen.pending then
        result.pending := false;
        table[i].phase := POOLING;
        pool_busy := POOL_CYCLES;
      else
        table[i].phase := DECIDED;
      endif;
    case AHEAD:
      result.pending := true;
      table[i].phase := POOLING;
      pool_busy := POOL_CYCLES;
      if !seen.pending then
        if timer_count < TIMER_DEPTH then
          push_timer(slot, seen.expected);
        else
          -- timer queue full, declare the gap at once
          result.expected := seen.expected + 1;
          result.pending := false;
        endif;
      endif;
    case DUPLICATE:
      table[i].free := true;
    endswitch;
  endif;

  if table[i].phase = DECIDED | table[i].phase = POOLING then
    table[i].result := result;
    table[i].beats := 0;
    shadow[slot] := result;
  endif;
end;

-- Start an operation on a slot from the in-flight table or the SRAM.
procedure start (i : index_t; forward : count_t);
begin
  if forward < ENTRIES then
    table[i].seen := table[forward].result;
  else
    table[i].seen := sram[table[i].slot];
  endif;
  table[i].phase := READING;
  table[i].countdown := LATENCY;
  undefine table[i].result;
  undefine table[i].beats;
end;

-- Environment

ruleset key : key_t; kind : kind_t do
  rule "merger offers a record"
    !offer_valid & messages_left > 0
  ==>
  begin
    offer_valid := true;
    offer_key := key;
    offer_kind := kind;
    messages_left := messages_left - 1;
  end;
end;

rule "head timer reaches its deadline"
  timer_count > 0 & !timer_due
==>
begin
  timer_due := true;
end;

rule "shard queue room changes"
  true
==>
begin
  shard_room := !shard_room;
end;

-- One state_clk cycle

-- The expiry-first choice only matters when both an expiry and a message
-- wait, so it is offered only then.
ruleset prefer_expiry : boolean do
  rule "clock"
    !prefer_expiry | (timer_due & offer_valid)
  ==>
  var
    bus_busy : boolean;
    written : count_t;
    issuer : count_t;
    forward : count_t;
    slot : slot_t;
    arrived : count_t;
  begin
    -- issue a write beat, writes first on the bus
    bus_busy := false;
    written := ENTRIES;
    for i : index_t do
      if written = ENTRIES & i < used & table[i].phase = DECIDED then
        written := i;
      endif;
    endfor;
    if written < ENTRIES then
      bus_busy := true;
      table[written].beats := table[written].beats + 1;
      if table[written].beats = WRITE_BEATS then
        sram[table[written].slot] := table[written].result;
        table[written].free := true;
      endif;
    endif;

    -- issue one operation, a probe retry before new work
    if pool_busy = 0 then
      issuer := ENTRIES;
      for i : index_t do
        if issuer = ENTRIES & i < used & table[i].phase = RETRY then
          issuer := i;
        endif;
      endfor;

      if issuer < ENTRIES then
        slot := table[issuer].slot;
        if !undecided(slot) then
          forward := forward_source(slot);
          if forward < ENTRIES | !bus_busy then
            start(issuer, forward);
            move_to_end(issuer);
          endif;
        endif;

      elsif used < ENTRIES then
        if timer_due & (prefer_expiry | !offer_valid) then
          slot := timers[0].slot;
          if !undecided(slot) then
            forward := forward_source(slot);
            if forward < ENTRIES | !bus_busy then
              table[used].op := EXPIRY;
              table[used].slot := slot;
              table[used].tag := timers[0].tag;
              table[used].probe := 0;
              table[used].free := false;
              undefine table[used].kind;
              undefine table[used].key;
              start(used, forward);
              used := used + 1;
              pop_timer();
            endif;
          endif;

        elsif offer_valid then
          slot := home(offer_key);
          if !undecided(slot) then
            forward := forward_source(slot);
            if forward < ENTRIES | !bus_busy then
              table[used].op := MESSAGE;
              table[used].kind := offer_kind;
              table[used].key := offer_key;
              table[used].slot := slot;
              table[used].probe := 0;
              table[used].free := false;
              undefine table[used].tag;
              start(used, forward);
              used := used + 1;
              offer_valid := false;
              undefine offer_key;
              undefine offer_kind;
            endif;
          endif;
        endif;
      endif;
    endif;

    -- finish a pool operation, or decide the oldest arrived read
    if pool_busy > 0 then
      pool_busy := pool_busy - 1;
      if pool_busy = 0 then
        for i : index_t do
          if i < used & table[i].phase = POOLING then
            table[i].phase := DECIDED;
          endif;
        endfor;
      endif;
    else
      arrived := ENTRIES;
      for i : index_t do
        if arrived = ENTRIES & i < used & table[i].phase = READING
           & table[i].countdown = 0 then
          arrived := i;
        endif;
      endfor;
      -- hold the decision while the shard queue lacks room for a release
      if arrived < ENTRIES & shard_room then
        decide(arrived);
      endif;
    endif;

    -- advance the SRAM read pipeline
    for i : index_t do
      if i < used & table[i].phase = READING & table[i].countdown > 0 then
        table[i].countdown := table[i].countdown - 1;
      endif;
    endfor;

    -- drop seen data once decided, it is never read again
    for i : index_t do
      if i < used & table[i].phase != READING & table[i].phase != RETRY
         & !table[i].free then
        undefine table[i].seen;
        undefine table[i].countdown;
      endif;
    endfor;

    compact();
  end;
end;

startstate
begin
  for s : slot_t do
    sram[s] := empty_content();
    shadow[s] := empty_content();
  endfor;
  for i : index_t do
    clear_entry(i);
  endfor;
  used := 0;
  pool_busy := 0;
  offer_valid := false;
  undefine offer_key;
  undefine offer_kind;
  messages_left := MESSAGES;
  undefine timers;
  timer_count := 0;
  timer_due := false;
  shard_room := true;
end;

-- Properties

invariant "at most one undecided operation per slot"
  forall s : slot_t do
    forall i : index_t do
      forall j : index_t do
        (i < used & j < used & i != j & table[i].slot = s & table[j].slot = s
         & (table[i].phase = READING | table[i].phase = POOLING))
        -> !(table[j].phase = READING | table[j].phase = POOLING)
      endforall
    endforall
  endforall;

-- Writes own the bus, so a decided entry has written before the next read
-- of its slot can issue and forwarding never has to choose between two.
invariant "at most one decided entry per slot"
  forall i : index_t do
    forall j : index_t do
      (i < used & j < used & i != j & table[i].phase = DECIDED
       & table[j].phase = DECIDED)
      -> table[i].slot != table[j].slot
    endforall
  endforall;

invariant "at most one pool operation"
  forall i : index_t do
    forall j : index_t do
      (i < used & j < used & i != j & table[i].phase = POOLING)
      -> table[j].phase != POOLING
    endforall
  endforall;

invariant "SRAM matches the architecture when idle"
  used = 0 -> forall s : slot_t do sram[s] = shadow[s] endforall;

invariant "a key holds at most one slot"
  forall k : key_t do
    forall a : slot_t do
      forall b : slot_t do
        (a != b & shadow[a].owner = k) -> shadow[b].owner != k
      endforall
    endforall
  endforall;

liveness "pipeline drains"
  used = 0 & !offer_valid & timer_count = 0 & pool_busy = 0;
