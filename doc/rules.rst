Processing rules
================

This chapter gives the rules that the RTL and the reference model both
implement. Where a rule depends on time, the reference model is not
cycle-exact, so the session generator keeps every such decision at least a
guard interval from its threshold (see `Guards`_).

Receive path
------------

The decoder checks the packet sequence number of every accepted packet
against the last one seen on its line plus 1, in arrival order, and counts
a mismatch in PACKET_GAPS. The first packet after a reset of the receive
domain sets the expectation and is not counted.

The reorder buffer passes packets to the merger in packet sequence order.
It keeps the next expected sequence ``N``, learned from the first packet
after a reset of either of its domains.

* A packet with sequence ``N`` is read out, and ``N`` advances.
* A packet with a sequence above ``N`` is held. When ``N`` has not arrived
  within REORDER_TIMEOUT_US of the arrival of the first held packet, or 16
  packets are held, ``N`` jumps to the lowest held sequence and the
  difference is added to REORDER_SKIPS.
* A packet with a sequence below ``N`` (a skipped packet arriving late, or a
  repeat) is read out at once, and ``N`` does not change. Its records reach
  the merger like any others and are usually marked late there.

A skip falls due at the reorder deadline, or at the arrival of the
sixteenth held packet. Every packet that it puts in sequence becomes
readable at that moment. This includes a packet that has arrived but
still waits in the reorder buffer behind packets that have not yet been
read, so its stamp (see `Merge`_) is the time the skip fell due, not the
later time at which the buffer reaches it. Packets that arrive after
that moment are readable from their own arrival.

A packet that does not fit in the free space of the record buffer is dropped
whole and counted in OVERFLOW_DROPS. It is never read out, so the reorder
timeout later skips it. The buffer keeps up to 1,024 packets, as many as
it has records, so the number of packets waiting never refuses a packet.

Merge
-----

The reorder buffer stamps every packet with the state-domain time at which
it becomes readable, and every record of the packet carries that stamp to
the merger. A packet becomes readable when it arrives in sequence, when the
arrival of a missing packet puts it in sequence, when a skip releases it,
or when it arrives late. A packet that arrives in sequence while earlier
packets are still being read is readable from its own arrival, not from the
time its first record reaches the head.

The merger holds, for each line ``j``, the timestamp of the last record
taken from that line, ``last[j]`` (0 after a reset of the state domain),
and for the engine as a whole the highest released timestamp ``released``.
Let ``L`` be local time and ``W`` the merge window. The watermark of line
``j`` is ``max(last[j], L - W)`` while local time is valid and ``last[j]``
otherwise.

The candidate is the head with the smallest key (normalized timestamp,
packet sequence number, message index, line) over the lines that have a
head. Heartbeat heads are taken as soon as they are heads, set
``last[j]``, leave the record that the A/B compare uses for that line
unchanged, are counted in HEARTBEATS and go no further.

The candidate, on line ``i`` with timestamp ``t``, is taken when every
other line ``j`` meets one of these:

* line ``j`` has a head (which then has a larger key);
* the watermark of line ``j`` is at or past ``t``;
* the candidate's packet has been readable for at least WATERMARK_TIMEOUT_US
  (or ``W``, whichever is larger), measured in whole microseconds of the
  state-domain microsecond count from its stamp, so it can end up to 1 us
  early.

The timeout is counted from the held record's own packet, never from the
silent line's last record, so a quiet line that resumes within the timeout
is not late. A record that waits behind others of its line has been
counting all the while, so a live line keeps its rate while another line is
silent, and no record is held by a silent line for more than one timeout
after its packet became readable.

A record with ``t < released`` is late: it is taken at once, with the LATE
flag, whatever the other lines hold. Otherwise ``released`` becomes ``t``.

A/B copies. When the candidate has the same timestamp, packet sequence
number and message index as the last record taken from the other line of its
venue (line ``i xor 1``), the merger takes it, counts it in MESSAGES_IN and
DUPLICATES, and does not pass it to the engine. Late copies and copies of
snapshot records are treated the same way. A copy is never marked late or
counted in LATE.

Every other update or snapshot record taken is counted in MESSAGES_IN and
passed to the engine.
Its hold field is the number of state_clk cycles from its packet's stamp to
the cycle the engine accepted it, saturating at 65,535. It therefore
includes the wait behind earlier records of the same packet.

Instrument state engine
-----------------------

The engine looks the key up (see the slot layout and probing in the data
formats) and applies the first matching row. ``E`` is the slot's expected
sequence, ``s`` the update's sequence, and comparisons are serial-number
comparisons on 32 bits. "In the last gap" means ``gap_first <= s <
gap_first + gap_length``.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Counter
   * - slot lost (see below), LATE, own slot found
     - discard; the slot stays as it is
     - GAP_DISCARDS
   * - slot lost, LATE, own slot not found
     - refuse
     - REFUSALS
   * - slot lost
     - recover (see below)
     - MESSAGES_OUT, STATE_LOSSES, and GAP_DISCARDS for each dropped
       pending record
   * - key not found, no empty slot within 32
     - refuse
     - REFUSALS
   * - key not found, LATE
     - insert with ``E = s + 1`` and the last gap ``(s, 1)``; gap notice
       ``(s, 1, late)``; discard
     - GAP_DISCARDS
   * - key not found
     - insert with ``E = s + 1`` and the shard from the table; release with
       FIRST
     - MESSAGES_OUT
   * - ``s < E``, in the last gap
     - discard
     - GAP_DISCARDS
   * - ``s < E``
     - discard
     - DUPLICATES
   * - ``s > E``, ``s`` already pending
     - discard
     - DUPLICATES
   * - LATE, ``s = E``
     - gap notice ``(E, 1, late)``; set the last gap to ``(E, 1)``;
       ``E = s + 1``; discard; release the pending run
     - GAP_DISCARDS
   * - LATE, ``s > E``
     - discard
     - GAP_DISCARDS
   * - ``s = E``
     - release; ``E = s + 1``; release the pending run
     - MESSAGES_OUT
   * - ``s > E``, pool full
     - discard
     - GAP_DISCARDS, POOL_FULL
   * - ``s > E``, ``s - E >= LIST_CAP``
     - add to the pending list; declare the gap (reason list cap)
     - LIST_CAPS
   * - ``s > E``
     - add to the pending list in sequence order; a list that was empty
       pushes a gap timer
     - none until released

Releasing the pending run: while the list is not empty and its first record
has sequence ``E``, the record is released with DEFERRED, freed, and ``E``
advances. Each is counted in MESSAGES_OUT on its own line.

Declaring the gap (on timer expiry, list cap or a full timer queue): with
``F`` the first pending sequence, a gap notice ``(E, F - E, reason)`` is
sent, the last gap is set to ``(E, F - E)`` with the length saturating at
65,535, ``E = F``, and the pending run is released.

After any operation that leaves the list not empty with ``E`` changed, or
that makes it not empty, a gap-timer entry is pushed with the deadline
``now + GAP_TIMEOUT_US`` and the value of ``E``. When the gap-timer queue is
full, the gap is declared at once with reason 5 instead.

Gap-timer expiry: when the head entry's deadline has passed, the engine
runs an expiry operation on the slot through the same pipeline as
messages. It declares the gap (reason 1) only when the list is not empty
and ``E`` equals the entry's value; otherwise the entry is
stale and is dropped. TIMER_EXPIRIES counts declared gaps.

Everything one operation sends (notices, the update or snapshot and the
pending run) goes to one shard, contiguously, and the operation starts only
when that shard's queue has room for all of it: C + 3 records when the
instrument has pending records, and 3 when it has none. C is the larger of
LIST_CAP and the largest LIST_CAP in force at any decision since the state
domain left reset, because a list grown under a larger cap keeps its
records after LIST_CAP is lowered.

Lost slots. A beat with a double-bit error cannot be used. The scan passes
a slot whose beat 0 has one as another key's slot. The slot is lost for
the key in two cases:

1. The scan finds the key's own slot and its beat 1 has a double-bit
   error. The key is recovered in its own slot. Its pending list, which
   beat 0 still gives, is dropped. Every record of it is freed and counted
   in GAP_DISCARDS on its own line, and none is sent.
2. The scan passed a slot with an unreadable beat 0 and then ended on an
   empty slot or at probe 31 without finding the key. The key is recovered
   in the first such slot, with that slot's displacement. The pending list
   and the gap timer of the slot's former owner cannot be found, so the
   recovery starts a pool sweep of the slot (see below). The timer entry
   names the slot and is judged against the slot's new content when it
   expires, so it is dropped as stale unless the new owner has pending
   records and the same ``E``.

Recovering sends a gap notice ``(s, 0, state lost)`` (reason 6) and then
releases the update with FIRST. The slot is written whole with
``E = s + 1``, no last gap, an empty list, the shard from the table, and
the recovery flag set when recovery is enabled for the venue.
STATE_LOSSES counts the recovery. In the first case a shard move is sent
ahead of the notice as ``(s, 0, shard move)`` when the table has moved the
instrument. In the second case the slot's shard is unknown, and no
shard-move notice is sent. A key that is new also gets the notice when it
lands in a lost slot. A LATE update never recovers a slot.

An expiry whose slot has a double-bit error in either beat is dropped as
stale.

Pool sweep. The pool frees every word that belonged to the former list of
a slot recovered in case 2. Each freed record is counted in GAP_DISCARDS
on its own line and in POOL_SWEPT, and none is sent. Words appended for
the slot after the recovery are never freed by its sweep. The sweep runs
in the background and finishes within 2,048 + 64 state_clk cycles of its
start, and POOL_IN_USE reaches 0 once the pool has drained. A recovery in
case 2 while a sweep runs waits for it. At most one request waits, and a
further one is refused and counted nowhere. The reference model frees the
swept records at the recovery, and the invariant checker judges the
counters only once the pool is drained.

Shards. The shard of an instrument is the shard table entry at hash bits
32:17. When it differs from the shard stored in the slot at the time the
instrument sends anything, a gap notice ``(E, 0, shard move)`` is sent on
the new shard first, the slot's shard is updated, and SHARD_MOVES counts
it. The notice of an operation's own gap or late record follows it.

Notices take the line and timestamp of the record that caused them: the
update or snapshot for a late notice, a snapshot notice and a shard move,
the first pending record for a declared gap.

Snapshot recovery
-----------------

A snapshot record (kind 4) is an engine operation like an update and is
looked up the same way. The engine applies the first matching row below.
``S`` is the snapshot's sequence and ``E`` the slot's expected sequence,
compared as serial numbers on 32 bits. "Recovery enabled" means that the
bit of the key's venue (key bit 32, line bit 1) is set in
SNAPSHOT_RECOVERY at the decision.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Counter
   * - LATE
     - discard; the slot stays as it is and no key is inserted
     - GAP_DISCARDS, SNAPSHOT_DISCARDS
   * - recovery not enabled
     - discard
     - GAP_DISCARDS, SNAPSHOT_DISCARDS
   * - key not found (an empty slot reached, probe 31 passed, or the own
       slot not found past an unreadable beat 0)
     - discard; no insert, and no refusal
     - GAP_DISCARDS, SNAPSHOT_DISCARDS
   * - own slot found, beat 1 unreadable
     - discard; the slot stays as it is
     - GAP_DISCARDS, SNAPSHOT_DISCARDS
   * - flag clear
     - discard
     - GAP_DISCARDS, SNAPSHOT_DISCARDS
   * - ``S + 1 < E``
     - discard; the flag stays set
     - GAP_DISCARDS, SNAPSHOT_DISCARDS
   * - ``S + 1 = E``
     - send the snapshot; clear the flag. ``E``, the list and the timers
       are unchanged.
     - MESSAGES_OUT, RECOVERIES
   * - ``S + 1 > E``
     - gap notice ``(E, S + 1 - E, snapshot)``; free every pending record
       with sequence up to ``S``; send the snapshot; set the last gap to
       ``(E, S + 1 - E)``; ``E = S + 1``; clear the flag; release the
       pending run
     - MESSAGES_OUT, RECOVERIES, and GAP_DISCARDS on its own line for each
       freed record

The two rows that send the snapshot send a shard-move notice first when
the table has moved the instrument, as for any operation. A snapshot never
recovers a lost slot, because it cannot restart the sequence. The next
update of the instrument does, by the rule of Lost slots. Freed records
are sent nowhere and are not counted in SNAPSHOT_DISCARDS. The last gap
length saturates at 65,535, as for a declared gap, and after the pending
run the timer rule of the instrument state engine applies. A list left
not empty with ``E`` changed pushes a gap timer, or, with the timer queue
full, declares its gap at once with reason 5.

The snapshot leaves with flags 0, never FIRST or DEFERRED. It is released
on arrival after the same fixed delay as an update, and the pending run
behind it follows at once with DEFERRED. A sent snapshot counts in
MESSAGES_OUT on its line, in RECOVERIES and in SHARD_RECORDS of its
shard. The notice counts in SHARD_NOTICES.

Recovery flag. When recovery is enabled for the key's venue at an
operation's decision, every notice that stands for lost or discarded
content sets the slot's flag in the same write:

* reason 1, timer expiry;
* reason 2, list cap;
* reason 3, a late update with ``s = E``, and a late new key, which is
  inserted with the flag set;
* reason 5, timer queue full;
* reason 6, state lost, where the recovered slot is written with the flag
  set.

A shard move (reason 4) and a snapshot notice (reason 7) never set it.
While recovery is not enabled, no flag is set. Clearing the bit leaves the
flags that are already in the table, and the table sweep of a state-domain
reset clears them all.

Register writes. The engine uses the value of SNAPSHOT_RECOVERY delivered
to the state domain at each operation's decision. The reference model
applies a write at its session time, so the generator keeps each write
away from the decisions that depend on it (see `Guards`_).

Snapshot messages reach the engine only from packets that pass every
input rule. A malformed packet delivers none of them.

Output
------

The formatter writes each shard's records to its queue in the order the
engine sends them. A reset notice is written to every shard's queue when the
state domain leaves reset (power-up included) and its table sweep has
finished, and the TX MAC sends a reset notice as the first record after
every reset of tx_clk except the power-up reset. A shard therefore sends two
reset notices when tx_clk and the state domain are reset together, the TX
MAC's first. The reference model predicts the number of reset
notices on each shard, and the comparison checks every update and gap notice
in order and the reset notices by count.

Time base
---------

Local time counts nanoseconds on tx_clk, 8 ns a cycle. After power-up or a
reset of tx_clk, local time is invalid until TIME_SECONDS has been written
and a PPS edge has loaded it: that edge sets local time to
``TIME_SECONDS * 10^9`` and marks it valid.

While local time is loaded, each PPS edge is compared with the nearest whole
second. An error within 60 us sets local time to that second and records
the step. A larger error marks local time invalid, and the edge becomes a
candidate. The next edge, if it comes 1 s +- 60 us after the candidate,
sets local time to the candidate's nearest second plus 1 s and marks it
valid. Without an edge for 1.6 s, local time is invalid until the next edge
within 60 us of a whole second, or a confirmed candidate.

The state domain keeps its own microsecond count (90 cycles) for every
timer. It is reset only with the state domain, and PPS never steps it.
Local time reaches the state domain as a snapshot with its valid flag, at
least once a microsecond.

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect of its own reset
   * - rx_clk[i]
     - The MAC and decoder restart and the packet being received is
       dropped. The reorder buffer's write port closes and requests a
       flush. The line's packet sequence is learned again. The rx domain's
       counters clear. A receive clock with no edge for 1 us holds this
       reset until the clock returns.
   * - state_clk
     - The SRAM table is cleared by a sweep, during which no record is taken.
       The pool and the gap timers are emptied. Every reorder buffer and
       output queue is flushed from its state side. Merge state and
       state-domain counters clear. Every shard then starts with a reset
       notice.
   * - tx_clk
     - The TX MACs restart and every output queue is flushed from its
       read side. Shard packet sequence numbers restart at 0. Local time is
       invalid until TIME_SECONDS is written and loaded by a PPS edge. Each
       shard sends a reset notice first.
   * - reg_clk
     - The SPI slave and the register handshakes restart. Every value
       already delivered to a domain stays in force there, and the register
       file's shadow is kept.

A flush empties a queue without moving a pointer backwards: the reader steps
its pointer up to the writer's. No port accepts a transfer while the logic
behind it is in reset or flushing.

A shard frame whose queue is flushed while it is sent ends early with
TX_ER, and the records it had not sent are lost with the queue. It is
counted in SHARD_ABORTS, not in SHARD_FRAMES, and it uses its shard packet
sequence number (*Interface*, section Ports).

Guards
------

The session generator keeps these margins, so that the reference model and
the RTL take the same decision.

.. list-table::
   :header-rows: 1

   * - Decision
     - Guard
   * - merge order of records on different lines
     - a record becomes readable at least 10 us before or after each
       moment at which the merge passes its line, without a head, for a
       record with a larger key
   * - watermark timeout and W rule
     - the waiting record is released at least 10 us away from either
       threshold
   * - reorder timeout
     - a late packet arrives at least 10 us before or after the timeout
   * - gap timeout
     - a fill arrives at least 50 us before or after the deadline
   * - late record
     - its timestamp is at least 5 us older than the last released one, or
       at least 5 us newer
   * - PPS
     - edges are at least 10 us inside or outside the 60 us limit
   * - SNAPSHOT_RECOVERY write
     - at least 10 us before or after every snapshot and every
       flag-setting notice of the venue whose bit changes

The merge order needs a guard only where it depends on timing. While both
records are heads, the merger orders them by key, and the key is exact in
the reference model, so records of different venues may have any
timestamps and arrival times. Timing decides only when the merge passes a
line without a head (by the ``W`` rule or the watermark timeout) while a
record with a smaller key is on its way to that line. The model notes every
such pass, and the generator moves traffic until no record of the passed
line becomes readable within 10 us of it. The model's time of a pass or an
arrival differs from the design's by the arrival allowance, the lag of the
local-time snapshot and the drift of the receive clocks, each about a
microsecond, which the 10 us cover.
