Specification
=============

The replay engine takes the A and B multicast lines of two venues, merges
them by normalized timestamp, drops A/B duplicates, puts every instrument's
updates back in sequence and sends the result on four shard ports. It runs
on an LFE5U-85F, speed grade 8, in the CABGA554 package, with a 1M x 72
pipelined SRAM beside it for the instrument table.

Each line is received by its own MAC and decoder in the PHY's receive
clock. Decoded messages are written as 288-bit records into the line's
reorder buffer, which is also the crossing into the state clock. The merger
takes the oldest eligible record of the four buffer heads, the instrument
state engine looks the instrument up in the SRAM and decides what to do
with the update, and the shard formatter writes released records and gap
notices into the shard's output queue, which crosses into the transmit
clock. Updates that arrive ahead of a gap wait in the pending-list pool
until the gap is filled or declared.

The record layouts, frame formats, register map and unit interfaces are
fixed in *Data formats and unit interfaces*, and the decisions that the
RTL and the reference model share in *Processing rules*. The ports and
registers as seen from outside are in *Interface*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clock
     - What it does
   * - RGMII capture
     - ``gmd_rgmii_rx``
     - 4
     - rx_clk[i]
     - IDDRX1F and DELAYG on RXD and RX_CTL, receive clock from a PCLKT pin
   * - Receive MAC
     - ``gmd_rx_mac``
     - 4
     - rx_clk[i]
     - preamble, CRC-32, frame filter, cut-through UDP payload
   * - Decoder
     - ``gmd_decoder``
     - 4
     - rx_clk[i]
     - venue layouts, packet sequence check, timestamp and offset
   * - Reorder buffer
     - ``gmd_reorder``
     - 4
     - rx_clk[i] to state_clk
     - 1,024 records, packet resequencing, merge hold
   * - Merger
     - ``gmd_merger``
     - 1
     - state_clk
     - four-way compare, watermarks, A/B copy drop, LATE flag
   * - State engine
     - ``gmd_engine``
     - 1
     - state_clk
     - hash, probe stream, table of recent decisions, decision table, shard table
   * - SRAM PHY
     - ``gmd_sram_phy``
     - 1
     - state_clk, sram_clk
     - registered SRAM pins, fixed read latency
   * - Pending pool
     - ``gmd_pool``
     - 1
     - state_clk
     - 2,048 ECC-protected records in sorted lists, pool sweep
   * - Walker (release 1.2)
     - ``gmd_walker``
     - 1
     - state_clk
     - list walks of releases, expiries, list caps, flushes and drops, one
       context a shard, inside ``gmd_pool``
   * - Gap timers
     - ``gmd_gap_timer``
     - 1
     - state_clk
     - FIFO of 1,024 deadlines
   * - Formatter
     - ``gmd_formatter``
     - 1
     - state_clk to tx_clk
     - four output queues, reset notices, reserved blocks (release 1.2)
   * - Transmit MAC
     - ``gmd_tx_mac``, ``gmd_rgmii_tx``
     - 4
     - tx_clk
     - frame builder, ODDRX1F outputs
   * - Infrastructure
     - ``gmd_clocks``, ``gmd_resets``, ``gmd_timebase``, ``gmd_host``,
       ``gmd_counter_bank``, ``gmd_mdio``
     - 1
     - all
     - PLLs, resets, local time, SPI register bus, counters, MDIO

Every stream between units is a valid/ready pair or a fixed-rate stream as
listed in *Data formats and unit interfaces*, section Unit interfaces.
Counters are not kept inside the units. Each unit emits one-cycle increment
strobes, and a counter bank in the strobe's own domain keeps the count.
Configuration values reach every unit as stable input ports in the unit's
own clock.

Merge
-----

The merger keeps a watermark for each line and releases the head with the
smallest order key (normalized timestamp, packet sequence number, message
index, line) when no other line can still deliver something older. The
exact rule is in *Processing rules*, section Merge. In short, a line
stops holding the candidate when it has a head of its own, when its
watermark has reached the candidate's timestamp, or when the candidate has
waited for the watermark timeout. While local time is valid, the
watermark of a line is at least local time minus the merge window ``W``,
so a silent line is passed after ``W`` without being declared dead.

The watermark timeout is counted from the time at which the held record's
packet became readable in its reorder buffer. ``gmd_reorder`` stamps each
packet with that time on the state clock and presents the stamp with every
head record (``head_stamp``), and ``gmd_merger`` measures both the timeout
and the ``hold`` field from it. The timeout is never counted from the
silent line's last record, so a quiet venue that resumes inside the timeout
is not late. Records queued behind others of their line count their wait
from their own packet's arrival, so a live venue keeps its full rate while
the other venue is silent and local time is invalid. Each of its records
then leaves about one timeout after it arrived. The timeout is at least
``W``, so with valid local time the ``W`` rule normally releases first. The
timeout bounds the hold when local time is invalid, when it lags true time
by more than the path delay of the held record, or when a line offset is
wrong.

The stamp is 39 bits wide, the microsecond count in bits 38:7 and the
state_clk cycle within that microsecond (0 to 89) in bits 6:0. Both units
derive the cycle from changes of the shared microsecond count, so the
difference between a stamp and the merger's own time is exact in cycles.
The hold saturates at 65,535 cycles (728 us) and would alias only after a
wait of 2^32 us.

A record older than the highest released timestamp is late. The merger
passes it at once with the LATE flag, and the engine never releases it as
an update (see the decision table). Released records therefore stay in
nondecreasing timestamp order on every shard.

Merge window
~~~~~~~~~~~~

``W`` must cover every way in which a record can reach the merger later,
in local time, than its normalized timestamp. The oscillator tolerance,
the PPS interval and the path skew are not known from the board, so the
figures marked assumed below must be checked against the installation.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - Local time drift without a PPS edge for 1.6 s, 50 ppm
     - 80 us
     - oscillator +-50 ppm (assumed), PPS every 1 s (assumed), local
       time invalid after 1.6 s without an edge
   * - Path skew between lines
     - 20 us
     - assumed
   * - Reception of a full packet
     - 12 us
     - 1,514 byte times at 8 ns, the record is committed after the FCS
   * - Reorder timeout
     - 25 us
     - REORDER_TIMEOUT_US reset value
   * - Sum
     - 137 us
     -
   * - ``W`` (MERGE_WINDOW_US reset value)
     - 140 us
     - sum rounded up

The reorder timeout in this sum counts from the arrival of the first held
packet. A packet can wait in the reorder buffer's descriptor queue behind a
packet that is still being read, for as long as the merge holds that one,
and its timeout runs during the wait, so the term does not grow with the
merge hold. ``gmd_reorder`` therefore judges each deadline at the arrival
of the oldest packet still queued, or at the present time when none is.
A skip that is judged late in this way still stamps the packets it
releases with the time it fell due, so their watermark timeout and
``hold`` count from the deadline and not from the time the reader reaches
them (*Processing rules*, section Receive path).

If you raise REORDER_TIMEOUT_US or install a board with a worse
oscillator, raise MERGE_WINDOW_US and WATERMARK_TIMEOUT_US by the same
amount. The line offsets are assumed correct to well inside the path skew.
An offset error is not covered by ``W``, and its only bound is the
watermark timeout.

Reorder-buffer occupancy
~~~~~~~~~~~~~~~~~~~~~~~~

A line at full rate carries 36 messages of 40 bytes in a 1,494-byte frame,
one frame every 12.1 us, which is 2.97 M messages/s. The worst hold in the
reorder buffer occurs when the other venue is silent and local time lags
true time by its full drift, so that the ``W`` rule releases a record up to
``W + 80 us`` after it arrives. An engine stall waiting for output-queue
room adds to that.

.. list-table::
   :header-rows: 1

   * - Term
     - Time
     - Records at 2.9 M/s
   * - Merge hold, ``W``
     - 140 us
     - 406
   * - Local time lagging by its drift budget
     - 80 us
     - 232
   * - Engine stall for one output-queue drain
     - 78 us
     - 226
   * - Packet in reception, at most 64 messages
     -
     - 64
   * - Total
     - 298 us
     - 928 of 1,024

The margin is 96 records. A packet that does not fit is dropped whole and
counted in OVERFLOW_DROPS, so a burst beyond this point throttles the line
without splitting a packet. A record in the merger's input register keeps
its slot until its packet is freed, which happens once the packet's last
record has been read. A line whose merge holds therefore keeps 1,024
records before it drops a packet, or 1,025 when the held record is the
last of its packet (one-record packets, for example). The table also holds while the other venue is
silent with local time invalid, because every record then leaves one
watermark timeout (140 us at reset) after its packet became readable, which
is the first row.

The buffer also keeps a descriptor for each packet that waits to be read,
and an entry of its arrival-order table for each packet whose records are
not yet freed. The table above counts records, and with one message a
packet the same 298 us hold keeps 928 packets. The decoder passes only
packets of 1 to 64 messages, so every packet takes at least one of the
1,024 record slots. The descriptor queue and the arrival-order table are
therefore both 1,024 entries deep, and a packet is refused only when its
records do not fit.

The larger tables cost block RAM. Each line's buffer uses the EBRs below,
all in the 1,024 x 18 mode.

.. list-table::
   :header-rows: 1

   * - Memory
     - Entries x bits
     - EBRs
   * - Record ring
     - 1,024 x 288
     - 16
   * - Descriptor queue (sequence, start, count)
     - 1,024 x 50
     - 3
   * - Arrival stamps
     - 1,024 x 39
     - 3
   * - Arrival-order table (end of each packet)
     - 1,024 x 11
     - 1
   * - Total
     -
     - 23, or 92 for four lines

State engine
------------

The engine applies the decision table of *Processing rules*, section
Instrument state engine. That table is ordered and its first matching
row wins. The outcomes, grouped by case, are:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - In order (``s = E``)
     - release, then release the pending run with DEFERRED
     - MESSAGES_OUT
   * - Duplicate (``s < E`` outside the last gap, or ``s`` already pending)
     - discard
     - DUPLICATES
   * - Gap (``s > E``)
     - store in the sorted pending list, start a gap timer if the list was
       empty
     - none until released
   * - Late (LATE flag set)
     - never released. A late ``s = E`` or a late new key sends a gap
       notice with reason 3 for its sequence.
     - DUPLICATES or GAP_DISCARDS
   * - Timer expiry
     - gap notice with reason 1, then the run that continues from it
     - TIMER_EXPIRIES
   * - List cap (``s - E >= LIST_CAP``)
     - gap declared at once with reason 2
     - LIST_CAPS
   * - Pool full
     - discard
     - GAP_DISCARDS, POOL_FULL
   * - Refusal (no slot within 32 probes)
     - discard
     - REFUSALS
   * - Shard move
     - gap notice with reason 4 and length 0 on the new shard first
     - SHARD_MOVES
   * - Lost slot (see Uncorrectable beats)
     - gap notice with reason 6 and length 0, then release with FIRST
     - STATE_LOSSES, MESSAGES_OUT
   * - Snapshot (see Snapshot recovery)
     - sent as a snapshot record when its slot is recovering, otherwise
       discarded
     - RECOVERIES and MESSAGES_OUT, or SNAPSHOT_DISCARDS and GAP_DISCARDS

Everything that one operation sends goes to one shard, contiguously, and
the operation starts only when that shard's queue has room for C + 3
records if its instrument has pending records, where C is the larger of
LIST_CAP and the largest LIST_CAP decided with since the state domain left
reset (see Processing rules, Instrument state engine). This is the worst
case of one operation: a shard-move notice, a gap or late notice, the
update and a run of up to C records. A snapshot that flushes a list
needs no more (see Snapshot recovery). An operation whose instrument
has no pending record sends at most a shard-move notice, a notice and one
record (a list-cap declaration releases only the record just inserted), so
it needs room for 3. Otherwise a burst of 64 records to one shard would
hold the room for C + 3 away from every later operation on that
shard until the burst had drained, and the decisions behind them would
leave late. LIST_CAP holds at
most 253, so that room never exceeds the 256-record queue, and the engine
never waits for more than one queue drain (see Pool, caps and timers).

In release 1.2 the operation writes only its front records itself (the
shard-move notice, its notice and its update or snapshot record) and
reserves the rest of that room as a block, which the walker fills with the
notices and the run of the walk (see Output-queue reservation). The room
that an operation waits for is unchanged.

Pipeline
~~~~~~~~

An operation is a message (an update or a snapshot) or a gap-timer
expiry. Operations enter a ring of
8 entries in acceptance order, and the engine decides them one at a time in
that order. Everything an operation sends therefore keeps the order in which
the merger passed the records. Reads of the SRAM run ahead of the decisions:
an operation's reads are issued as soon as it enters the ring, so that its
data are in when its turn to decide comes.

.. list-table::
   :header-rows: 1

   * - Step
     - What happens
   * - Hash
     - three stages compute the key hash. A fourth compares it with the hash
       of every keyed operation in the ring. A match makes the operation a
       follower, which reads nothing, because the operation ahead of it on
       the same key decides its slot first.
   * - Issue
     - the operations in the ring, in order, read both beats of their home
       slot and of the slot after it, because one stored key in five is
       found one slot on. An expiry reads both beats of its slot only.
       Followers skip this step.
   * - Scan
     - each returned beat 0 is checked once, in probe order: the key's own
       tag ends the scan at that probe, an empty slot ends it there, an
       occupied slot of another key at probe 31 ends it as a refusal, and
       any other occupied slot asks for the next probe. Probe 1 comes
       from the issue reads, and probe 2 on from the stream.
   * - Stream
     - one operation at a time, the oldest that asks, reads beat 0 of its
       next slots back to back, one probe a cycle, until its scan ends or
       probe 31 is read. Reads issued past the end of the scan are dropped
       when they return. A scan that ends on its own tag past probe 0 then
       reads beat 1 of that slot.
   * - Decide
     - the oldest undecided operation starts once its scan has ended and its
       beats are in (a follower at once). It first looks up the table of
       recent decisions, then applies the decision table.
   * - Write
     - decided operations write both beats back in order, and leave the
       ring once their write is issued (or at once if they write nothing).

The SRAM bus takes one command a cycle, in this order of priority: the
table sweep, write beats, stream reads, and the issue reads. No read is
issued in the cycle after a write beat, and no write beat in the cycle
after a read (see SRAM bandwidth). Read data
return a fixed SRAM_READ_LATENCY of 6 state_clk cycles after the command,
and the SRAM PHY keeps command order, so a read issued after a write to the
same address returns the written data.

Recent decisions
^^^^^^^^^^^^^^^^

Every decision that settles a slot (all but a refusal, a further probe, an
expiry or LATE update that meets an unreadable beat, and a snapshot that
does not find its key or meets an unreadable beat) writes an entry in a table of the last 8 decisions: the slot,
the hash of the key that owns it, and both beats of its content after the
decision. At its turn, an operation takes the newest entry for its key, or
for its slot if it is an expiry, in place of what it read.

A scan that ended on an empty slot that the table shows taken by another
key goes back to the stream and continues from the next probe. Its issue
reads and any stream reads of the earlier scan are dropped, because the
operation's generation changes, so the new scan reads every slot afresh.
Its end is looked up in the table again, and this repeats until a scan
ends on a slot that the table does not show taken. A slot at probe 31
that the table shows taken ends the operation as a refusal. A follower
that finds no entry for its key (the operation ahead of it was refused, or
its entry has left the table) streams from probe 0. An operation is marked
a follower when a keyed operation on the same key is in the ring or among
the 4 newest entries of the table.

This is enough for every decision to see the newest content of every slot
it looks at, because of three facts. Slots are never freed, so only an
empty slot can change what a scan concludes, and only by becoming taken.
A slot lost in beat 0 is the exception, and Uncorrectable beats gives
its rules.
A decision that writes a slot after an operation has read it was in the
ring when that read was issued, so fewer than 8 decisions lie between it
and that operation's own decision, and it is still in the table. A
decision that wrote earlier than the read was issued is seen by the read.
The pipeline model in ``model/murphi/`` checks this argument (see Model
checking).

Release 1.2 adds a second writer of slots, the walker's completion, and
the argument holds for it by three rules. A completion writes only the
list, ``E``, the last gap and the recovery flag of a slot whose key has a
walk open, so it never changes whether a slot is occupied or by which key,
and no scan of another key can conclude differently because of it, except
through a beat 0 that was unreadable when read, which the walk-open rule
covers (see Order of decisions). Every operation on the walk's key, or an
expiry of its slot, waits at its turn until the completion is taken, so no
decision on that slot falls between the decision that requested the walk
and its completion. The completion's content is kept in its own entry,
held until every operation that read the slot before the completion's
write has decided, so an operation finds either that entry or the written
content in the SRAM, and the 8 decision entries still cover every
decision as above. The pipeline model of release 1.2 checks this with
two walker contexts, and it showed that the completion must also replace
or hide the table entries of its slot (see Completion and Model checking).

These are the only stalls and bypasses of release 1.1:

* a decision waits for its own data,
* an operation waits for the stream while another operation holds it,
* the decision waits for each pool command it makes,
* an operation waits for room in its shard's queue.

Release 1.2 keeps them, except that a decision no longer waits for a
release, an expiry's read of the head or a flush, and adds these (see
Release runs beside the sequencer):

* an operation waits while its key, or its slot for an expiry, has a walk
  open,
* a decision that needs a walk waits for its shard's walker context,
* an insert that finds the pool full while a walk is open waits for that
  walk's frees,
* a completion takes the SRAM write path ahead of decision write-backs,
  but after the write-back of the decision that requested its walk,
* completion entries are looked up with the table of recent decisions,
* a scan that ends on a slot with a walk open goes back to the stream,
* a walker context waits while its completion entry is held,
* operations that read before a held completion entry's write read afresh
  when the oldest undecided operation waits for that context.

Reads are never stopped for a decision.

Uncorrectable beats
^^^^^^^^^^^^^^^^^^^

A beat with a double-bit error is counted in ECC_UNCORRECTABLE when a scan
or a decision uses it, and the engine never writes a slot back from it.
Instead, the next update of the instrument restarts it. The update is
released with FIRST behind a gap notice with reason 6, and its decision
writes the slot whole, so later reads are clean.

.. list-table::
   :header-rows: 1

   * - Beat
     - Action
   * - Beat 1 of the key's own slot
     - the key is recovered in its own slot. Beat 0 still gives the
       pending list, which the pool drops (a WALK_DROP in release 1.2).
       Every dropped record is freed and counted in GAP_DISCARDS on its
       own line. The notice follows a
       shard-move notice when the table has moved the instrument.
   * - Beat 0
     - the scan passes the slot as another key's, because a tag that
       cannot be read cannot be recognized as the key's own. The scan
       keeps the first such slot. If it then finds the key's own slot, the
       operation goes on as usual. If it ends on an empty slot or at probe
       31, the key is recovered in the kept slot, with that slot's
       displacement. No shard-move notice is sent, because the old shard
       is unknown.
   * - Either beat of an expiry's slot
     - the expiry is dropped as stale.
   * - Either beat, LATE update
     - no recovery. The update is discarded into GAP_DISCARDS when its
       own slot was found and refused otherwise, and the slot keeps its
       content.

The slot kept by a scan is its end slot, so the decision looks it up in
the table of recent decisions like the empty slot of any other scan. A
kept slot that the table shows taken by another key sends the operation
back to the stream from the next probe, with the record of passed slots
cleared, and a kept slot at probe 31 ends it as a refusal. The empty slot
where such a scan ended need not be looked up. The key cannot lie beyond
it, because slots are never freed and a newer placement of the key would
be found by its own hash in the table.

A slot that a scan found as the key's own can still change owner before
the decision. Its beat 0 takes a double-bit error after the read, and an
older operation in the ring passes it, ends its scan there and is
recovered into it. The decision therefore looks up a found end slot as
well. One that the table, a completion entry or an open walk shows under
another key sends the operation back to the stream from probe 0, and its
earlier reads are dropped. The key has then lost its state without a
notice, like the owner of any slot taken by a recovery, and its new scan
places it afresh.

A slot lost in beat 0 holds the head and tail of a pending list that can no
longer be found. The recovery asks the pool to sweep the words of that list
(see Pool, caps and timers), so its records are counted in GAP_DISCARDS on
their lines and in POOL_SWEPT, and none is sent. With recovery enabled for
the venue, the recovered slot is written with its recovery flag set (see
Snapshot recovery). The slot may belong to another key, which then loses
its state without a notice. Its next update finds no slot and is placed
afresh with FIRST, after a break in its sequence. Its stale gap-timer entry names the slot and
is dropped when it expires, unless the slot's new owner has a list and an
``E`` equal to the entry's, which declares that owner's gap early.

A single-bit error is corrected on every read, and the slot is written back
corrected by its next decision that writes.

Fixed release delay
^^^^^^^^^^^^^^^^^^^

A record released on arrival leaves the engine RELEASE_DELAY cycles
(parameter of ``gmd_engine``, 100 as built) after its acceptance. In the
engine of commit 5a581ea, measured at the emit into the output queue by a
monitor added to a copy of the engine testbench, with the ring otherwise
empty, a follower is emitted 14 cycles after acceptance, a key found at its home
slot 24 or 25 cycles after it, one slot on 26 or 27, and a key at probe 31
79 cycles after it, about one cycle a probe from probe 3 on. Every key of a
33-key cluster, sent one at a time, left exactly 100 cycles after its
acceptance. The remaining 21 cycles of a key at probe 31 absorb write
beats, which take the bus first, and decisions of operations ahead in the
ring.

The delay does not cover two keys far from home close together, because
one stream serves them in turn. Two keys at probe 31 accepted back to back
leave the second about 20 cycles late. Covering a full ring of such keys
would take about 370 cycles, 4.1 us, beyond the latency limit. A stored key
lies more than 16 slots from home with a probability of 0.0025%, so two of
them within one ring of 8 operations come about once in 2 x 10^8
operations for uniform traffic. A reservation of stream time at acceptance, which
holds a message until the stream can finish its scan in time, was built
and measured (commits f230b44 to a7db50e). With 26 of the 32 cycles of a
full scan reserved, far keys left at most 6 cycles late, but the engine
alone fell to 95 to 107 MHz against its 120 MHz target and ``rates_full``
to 8.058 M records/s with its merge-hold and drain checks failing. A full
reservation holds a burst to one message in about 13 cycles (7.1 M records/s
in ``rates_full``). The reservation was therefore not adopted. Updates released from the pending list
wait for the same delay, counted from the acceptance of the operation
that releases them, so that a deferred record's latency less its pending
wait (see Latency) is the same as that of a record released on arrival. A
record that is ready later than its delay leaves at once, notices are not
delayed, and the engine testbench counts every released-on-arrival record
that leaves late.

In release 1.2 the walker writes the deferred records into the block of
the operation that releases them. The block opens when that operation's
marker leaves the delay queue at its release time, so no deferred record is
published earlier, and the walker fills the block at least 1.95 times as
fast as the shard's MAC sends (see Walker rate). The waits of section Order
of decisions are further causes for a record released on arrival to be
written after its release time.

Slot, pool word and timer entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts are fixed in *Data formats and unit interfaces*, sections Slot
layout and Pending pool word and gap-timer entry. Their sizes follow from
what must fit.

.. list-table::
   :header-rows: 1

   * - Structure
     - Data bits used
     - Stored as
     - Why it fits
   * - Slot
     - 126 of 128
     - two 72-bit beats, 64 data and 8 SECDED bits each
     - the invertible hash leaves a 14-bit quotient and a 5-bit
       displacement instead of the 33-bit key, and the last gap is a
       32-bit start with a 16-bit saturating length
   * - Pool word
     - 299
     - 338 bits (four 64-bit and one 43-bit SECDED group) in 38 EBRs of
       2,048 x 9
     - 38 x 9 = 342 bits
   * - Gap-timer entry
     - 71
     - 4 EBRs of 1,024 x 18, and in release 1.2 2 more for the fills of
       reserved entries
     - 19-bit slot, 20-bit deadline, all 32 bits of ``E``

The 20-bit deadline is compared as a serial number, so a deadline is
decided correctly while the gap timeout stays below 2^19 us. That is why
GAP_TIMEOUT_US is limited to 500,000. The entry keeps the whole expected
sequence ``E`` of the push, and an expiry is live only if the slot's list
is not empty and its ``E`` still equals it. ``E`` only moves forward, and
the list only empties when ``E`` moves, so a stale entry can never declare
a gap (``E`` would have to wrap through 2^32 updates within one timeout).

Probing
~~~~~~~

The table holds 524,288 slots for 200,000 instruments, a load of 0.38.
With linear probing at this load a stored key is found after 1.31 probes
on average. The probe limit decides how many keys are refused. The
figures below come from the cluster distribution of linear probing (each
slot receiving a Poisson number of keys, the overflow carried to the next
slot), integrated over the filling of the table. They agree with eight
fills of the table through ``gmd_pkg::key_hash``, four with random
instrument IDs and four with consecutive ones, 100,000 of each venue.

.. list-table::
   :header-rows: 1

   * - Probe limit
     - New key refused at load 0.38
     - Refusals while 200,000 keys are placed
     - Simulated fills
   * - 8 slots (3-bit displacement)
     - 0.75%
     - 204
     - 173 to 207 refused
   * - 32 slots (5-bit displacement)
     - 3.7 x 10^-7
     - 0.003
     - none refused, largest displacement 22

Probes after the second read only beat 0 of a slot, one a cycle. The
share of stored keys found at their home slot is 81%, one slot on 12.6%,
and more than 4 probes away 1.3% (more than 8 is 0.094% and more than 16
is 0.0025%). RELEASE_DELAY covers all 32 probes (see Fixed release
delay).

Shards
~~~~~~

The shard of a key is the entry of a 65,536 x 2 table at hash bits 32:17.
The table is held in 8 EBRs of 8,192 x 2 in the engine and written by the
host through SHARD_INDEX and SHARD_DATA. After power-up a sweep of
65,536 cycles sets each entry to ``index[1:0]``, so you write your entries
after the power-up sweep. The table is reset by the power-up reset alone
(``table_rst``, the power-up reset released on state_clk), so your entries
stay in force through a state-domain reset, and an instrument that comes
back after the reset is placed on its entry's shard. A change of an
instrument's entry takes effect at that instrument's next operation, which
sends a shard-move notice on the new shard before anything else.

Snapshot recovery
-----------------

A venue sends snapshot messages in-band on both of its lines, with A/B
copies, packet sequence numbers and message indexes like its updates. A
snapshot message of an instrument carries a sequence ``S`` and the
instrument's price and quantity after update ``S``, so one message stands
for every update up to and including ``S``. When an instrument has lost
content behind a gap notice, its slot is marked as recovering, and its
next snapshot that is new enough goes out as a snapshot record (kind 4),
sets ``E`` to ``S + 1`` and frees the pending records that it covers.

You enable recovery for each venue with SNAPSHOT_RECOVERY (bit 0 venue X,
bit 1 venue Y). At the reset value of 0 every snapshot is discarded, and
the shards carry what release 1.0 sent. The counters differ in one way:
snapshot messages now reach the engine, so they count in MESSAGES_IN and
in SNAPSHOT_DISCARDS and GAP_DISCARDS instead of being dropped in the
decoder.

The decoder forwards every snapshot message of a packet that passes every
rule as a kind-4 record, in message order, and counts it in
SNAPSHOT_MESSAGES. From there it travels like an update. The reorder
buffer holds it, and the merger orders it by the same key, drops its A/B
copy as a duplicate and marks it LATE by the same rule. The exact rules
are in *Processing rules*, section Snapshot recovery, and the record in
*Data formats and unit interfaces*.

Recovery flag
~~~~~~~~~~~~~

The flag is bit 2 of beat 0 (``slot_tag_t.recovering``). It lies inside
the 64 data bits, so the SECDED code covers it, and it travels with beat 0
through the table of recent decisions. A decision that sends a notice for
lost or discarded content sets the flag in the same write when the
venue's bit of SNAPSHOT_RECOVERY is set at that decision. These are the
notices with reasons 1 (timer expiry), 2 (list cap), 3 (late update or
late new key), 5 (timer queue full) and 6 (state lost). A shard move
(reason 4) loses nothing, and a snapshot notice (reason 7) is the recovery
itself, so neither sets the flag.

While the flag is set, the instrument runs as in release 1.0. Its updates
keep leaving in sequence after the notice, and the flag holds no record
and no pool word. A taken snapshot clears the flag. Clearing a venue's
bit leaves the flags in the table, and snapshots of that venue are
discarded until you set the bit again. A state-domain reset clears every
flag with the table.

Snapshot operation
~~~~~~~~~~~~~~~~~~

A snapshot is one engine operation, accepted from the merger, hashed,
scanned and decided in merge order exactly like an update. It is marked
a follower by the same key compare, and at its turn it takes the newest
content of its slot from the table of recent decisions. An update or
expiry just ahead of it in the ring that sets the flag is therefore seen
(design review S1). The decision, with ``E`` the slot's expected sequence
and serial-number compares on 32 bits, is one of these:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counters on the snapshot's line
   * - Flag set, ``S + 1 = E``
     - the snapshot record is sent and the flag cleared. ``E``, the list
       and the timers are unchanged.
     - MESSAGES_OUT, RECOVERIES
   * - Flag set, ``S + 1 > E``
     - gap notice ``(E, S + 1 - E, 7)``, every pending record with a
       sequence up to ``S`` freed, the snapshot record sent,
       ``E = S + 1``, the flag cleared, the pending run released
     - MESSAGES_OUT, RECOVERIES, and GAP_DISCARDS on its own line for each
       freed record
   * - Late, recovery disabled, key not found, beat 1 unreadable, flag
       clear, or ``S + 1 < E``
     - discarded. The slot is unchanged, no key is inserted and nothing is
       refused.
     - GAP_DISCARDS, SNAPSHOT_DISCARDS

A snapshot that finds its own slot and is discarded writes nothing and
leaves the slot's content unchanged in the table of recent decisions, as a
duplicate does. A snapshot that does not find its key adds no entry, so it
can never make an empty slot look taken. Its scan is not sent back to the
stream when its empty end slot has been taken since the read, because it
inserts nothing, and an insert of its own key since the read would be
found in the table by key. A shard-move notice goes first when the table
has moved the instrument, as for any operation. The snapshot record is released on arrival and waits
for RELEASE_DELAY from its acceptance like an update, so it keeps the
shard's timestamp order, and the deferred records behind it follow at
once, flagged DEFERRED. The accounting identity holds with snapshots
included, because a snapshot record counted in MESSAGES_IN is counted once
more, as a duplicate in the merger, as out or as a gap-timeout discard.

The freed records are stale, because the snapshot already carries their
effect. The flush frees records from the head of the sorted list while
their sequence is at most ``S``, so the first record it keeps is the head
of the pending run. The decision waits for this pool command as
for a release, and a list holds at most C - 1 records, so a flush
is never longer than the longest release run. In release 1.2 the flush and
the run after it are one walk (WALK_FLUSH), and the decision goes on
without waiting for it. The walker frees the stale words from the request
on, one every 6 cycles, and the request comes at the decision, typically
75 cycles before the block opens, so the run follows the snapshot at once
only behind a short stale prefix. After the run the rule of
release 1.0 applies: a list left pending with ``E`` changed pushes a gap
timer, or with the timer queue full declares its gap at once with reason
5, which sets the flag again when recovery is enabled. A timer pushed
before the snapshot finds ``E`` changed and is dropped as stale.

A snapshot stamped right after update ``S`` meets no pending record above
``S``, because the merge takes every such record after it, so its flush
empties the list. The pending run behind a snapshot, and a reason-5
notice after it, occur only when the venue sends a snapshot from a copy
of its state that lags the stamp of the message. The protocol model
reaches them with a lag of one update, and the engine testbench can drive
them at the engine port.

Output room. One snapshot operation can send a shard-move notice, the
snapshot notice, the snapshot record, a reason-5 notice and the run of
records still pending. The list held at most C - 1 records before the
flush, so this is at most C + 3 records, the room that an operation on an
instrument with pending records already waits for. A
snapshot of an instrument with no pending record sends at most a move, a
notice and the snapshot, within the room of 3.

Snapshot traffic and cost
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine budget assumes the snapshot traffic below. No venue feed is
named, so you must check these figures against the installation.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - Instruments of a venue
     - 100,000
     - half the 200,000 that the table is sized for
   * - Snapshot cycle
     - 1 s
     - assumed, one snapshot message per instrument per cycle
   * - Snapshot messages on each line
     - 100,000/s
     - assumed, A and B lines alike
   * - Snapshot records reaching the engine, both venues, after the A/B
       drop
     - 200,000/s
     - 2 venues x 100,000/s

Snapshots are part of the 8 M messages/s, not added to it. At 8 M
operations/s the engine has 11.25 state_clk cycles for each, and 200,000
of them (2.5%) are snapshots. A snapshot costs at most an update's
beats: the issue reads of its home slot and the next (four beats), a
probe stream when its key lies far from home, beat 1 of a slot that the
stream finds, and a write-back of two beats only when it is taken. A
discarded snapshot writes nothing. The beat budget for 8 M operations/s,
with the idle cycles of the bus turnaround, is given in Sizes, SRAM
bandwidth, and I/O timing, SRAM, and it covers snapshots as updates. A
snapshot's decision must take no more sequencer cycles than an update's.
In release 1.0, ``rates_full`` decided at 8.34 cycles an operation (release
run of 4c51386), and the release session ``rates_snapshot`` repeats the
check with the assumed snapshot traffic and recovery enabled.

Taken snapshots are bounded by the losses, not by the snapshot rate,
because each one clears a flag that a notice for lost content set. Their
writes, flushes and records are therefore a small share of the load, and
a flush frees at most C - 1 records. A flagged instrument waits
about one snapshot cycle (1 s, assumed) for a snapshot that is new enough, and its updates
keep leaving in sequence meanwhile.

The engine keeps no per-venue count of flagged slots. Such a count could
let a snapshot skip its reads while no instrument of its venue recovers,
but only if it were judged at the snapshot's decision, in merge order,
because an update or expiry just ahead of the snapshot can set the flag
that it needs. The reads it would save are 200,000 x 4 = 0.8 M beats/s,
about 1.3% of the 63 M beats/s of the bus, and the count would have to
stay exact through state losses, resets and register writes. Every
snapshot is therefore an ordinary operation.

Release runs beside the sequencer
---------------------------------

Release 1.2 is the design described in this section, and it is not yet
released. Its units are built and tested alone, and the
first integration of them missed timing on every seed (run 17,
``runs/pnr-17.md``). Figures that this document gives from runs are
release 1.1 figures unless a release 1.2 unit, run or commit is named.

In release 1.1 a decision that releases or flushes a pending list waits
while the pool walks the list, about 6 state_clk cycles a word, and every
operation behind it waits too, on every shard. Release 1.2 hands every list
walk to a walker in the pool (``gmd_walker``). The deciding operation
writes its own records, sends the walker a request and goes on to the next
decision. No processing rule changes, so every shard carries the same
records in the same order as in release 1.1, and the reference model is
unchanged.

Walker
~~~~~~

The walker keeps one context for each shard, and the context index is the
shard. A decision that leaves a list to walk requests a walk on the context
of its own shard. It first writes its front records (a shard-move notice, a
notice, the update or the snapshot record) into its delay queue, then a
reservation marker for the records that the walk may send (see Output-queue
reservation). The walker reads the list from its head and writes what the
walk sends into the reserved block.

.. list-table::
   :header-rows: 1

   * - Walk
     - Requested by
     - What the walker does
   * - WALK_RUN
     - an update or late update with ``s = E`` that leaves a list
     - sends the run that continues from ``E``
   * - WALK_EXPIRE
     - a gap-timer expiry that is live
     - sends the notice ``(E, F - E, 1)`` with ``F`` the head's sequence,
       sets ``E = F`` and sends the run, after a shard-move notice when
       the request asks for one
   * - WALK_CAP
     - an insert that reaches the list cap
     - as WALK_EXPIRE, with reason 2
   * - WALK_FLUSH
     - a taken snapshot with ``S + 1 > E`` and a list
     - frees every word with a sequence up to ``S``, then sends the run that
       continues from ``S + 1``
   * - WALK_DROP
     - an update that recovers its own slot after a lost beat 1
     - frees every word of the list, sends nothing and closes its block

The insert of a list cap still returns the head record to the decision, as
in release 1.1, so the engine may instead write the reason-2 notice itself
as a front record and request WALK_RUN from the head's sequence. Both give
the shard order of release 1.1.

A run stops at the first hole or at the tail. If the list is not empty
then, the completion fills in the gap-timer entry that the decision
reserved (see Gap-timer entries). If the decision found the timer queue
full, the walker declares the gap with reason 5 inside the same block,
sends the run after it and repeats until the list is empty, as the
release 1.1 decision did. Each declaration sets the last gap, and it sets
the recovery flag when recovery is enabled for the venue. Every record that
the walker sends carries the flags and fields that release 1.1 gives it,
DEFERRED included, and a notice takes its line, timestamp and instrument
from the head word that the walker reads. Words freed unsent are
gap-timeout discards on their own lines. The walker counts its records and
discards in MESSAGES_OUT and GAP_DISCARDS.

An expiry of an instrument whose shard has moved needs a shard-move notice
ahead of its gap notice, and release 1.1 built it from the head that its
decision peeked. The engine no longer reads the head, so it marks the
request instead (``notice_record.kind`` = KIND_GAP on a WALK_EXPIRE), and
the walker builds the shard-move notice from the head word and sends it
first.

The walker counts the errors of the words it reads in ECC_CORRECTED and
ECC_UNCORRECTABLE so that the counts equal those of release 1.1, which
read some heads twice:

.. list-table::
   :header-rows: 1

   * - Read
     - Counted
   * - head of a WALK_EXPIRE
     - twice, for the peek and the run of release 1.1
   * - head of a reason-5 declaration
     - twice
   * - head of a WALK_CAP
     - once, because the insert has counted it already
   * - head of a WALK_FLUSH
     - once, as the reference model counts it (release 1.1 counted it
       twice)
   * - every other word
     - once

A word whose link group has a double-bit error ends the walk before it.
Its record is neither sent nor freed and no notice is written for it. The
list is kept from that word on, with that word as the head, a reserved
gap-timer entry is filled with the ``E`` that the walk reached, and no
reason-5 declaration follows. The walk then completes as usual.

Walker rate
^^^^^^^^^^^

The pool's word read port is shared by the sequencer's commands (insert
and lookup), which go first, and the walker, which serves its contexts in
turn. The address of a context's next read is the corrected link group
of the word before, so its reads are at least 6 cycles apart. A word that
is sent or freed unsent, and is not the last, issues the read of the next
word from its own decision, 6 cycles after the read before, when the
walker's read register is free. Otherwise the context waits for its turn,
and between two reads of one context then lie at most 14 cycles: 7 until
it may be chosen, one read of each of the other three contexts, and up to
4 sequencer reads (the tail, head and free word of an insert and one read
inside the list).
A shard MAC sends one record every 302.8 ns (40 records in 1,514 byte
times), which is 27.3 state_clk cycles, so a block fills at least 27.3 /
14 = 1.95 times as fast as its MAC drains it. Release 1.1 walked a list
at about 6 cycles a word, but with the sequencer held.

The formatter writes a record in 2 cycles, 45 M records/s. Four contexts
at one record every 14 cycles take 4 x 6.4 = 25.7 M records/s, and the
engine's records at the output rate of the requirements 4 M/s, 29.7 M
records/s in all.

Chain frees
^^^^^^^^^^^

The walker frees the stretch that it walked (the words sent or freed
unsent, from the old head to the word before the stop) as one chain,
because its words are already linked in order. One link write points the
last word of the stretch at the head of the free list, and the first word
of the stretch becomes the new head (the splice). POOL_IN_USE drops by the
stretch length at the splice. The walker clears the owner-table entry of
each word as it walks, before the splice, as release 1.1 cleared it for
each freed word. A walk that stops at the head frees nothing. The chain
write and the splice wait for cycles in which neither the sequencer nor
the sweep needs the link port or the free-list head, so a walk never holds
the sweep, and a completion, which follows its splice, can be held back by
up to one cycle for each word that a running sweep frees.

Output-queue reservation
~~~~~~~~~~~~~~~~~~~~~~~~

An operation needs the room of release 1.1 in its shard's queue: C + 3
records when its instrument has pending records, and 3 when it has none.
An operation that requests a walk takes that room as its front records and
a block of ``N`` record places, with ``N`` = C + 3 less its front records. A list whose head is its tail holds one word, and its
walk sends at most that word and a notice ahead of it, and an expiry's
walk a shard-move notice too, so ``N`` is then 2, or 3 for an expiry. A
block's places count as used until the transmit side has read past them,
and a marker in the delay queue counts as ``N`` held records, so a block of
the whole room would keep the next walk on the shard waiting for room
until the MAC had sent everything ahead of the block. The room that the
operation waits for is unchanged. The marker that carries ``N`` travels through the engine's
delay queue (32 entries) behind the front records, so it reaches the
formatter at the operation's release time. The formatter then opens the
block at the tail of the shard's queue, and from that moment the walker
may fill it. No deferred record is therefore published before its
operation's release time. Every walk ends by closing its block, a
WALK_DROP too, whose block is sent no record. A WALK_RUN, WALK_EXPIRE or
WALK_CAP reads words only while the block of its shard is open. A
WALK_DROP and a WALK_FLUSH read from their request on, because a drop
sends nothing and a flush frees its stale prefix unsent, so the prefix is
freed while the block waits to open. The first record that a flush sends
before its block is open (the head of the run or a reason-5 notice) is
parked in its context. The context reads no further word until the block
has opened and the parked record has been written into it, so the order
within the block is unchanged.

The formatter keeps at most one open block a shard, because each shard has
one context. Records of later operations on the shard are written behind
the block as they reach the formatter. The queue publishes entries to the
tx_clk side only up to the first unfilled place of an open block, so the
shard order is that of release 1.1. A record of another instrument behind
a block waits in the queue, which is output queueing in the plain sense.

The walker closes the block with ``fill_close`` when its walk is done. The
formatter takes the close a few cycles later, or once an earlier skip
entry of the shard is published, and ``block_open`` stays high until then.
A context is free again as soon as its close has left the walker, so the
walker ignores its shard's ``block_open`` from that moment until it falls,
and the next walk on the context never writes into the closing block. The
formatter writes one skip entry into the first unused place of the block,
with the count of places left (the format is in *Data formats and unit
interfaces*, section Output queue entries). The queue then publishes up to
the next unfilled place, and the transmit side reads the skip entry and
jumps over the unused places in one step, so a void stretch costs each
side a few cycles. A block that the walk fills to its end needs no skip
entry. The TX MAC sizes each frame from the count of real records
published, never from the places, which include void ones. Void places are
never counted, so the counts that cross to tx_clk move one step at a time
(see Crossings). Records behind a closed block are published one entry a
clock, about 13 times as fast as the MAC drains them.

The formatter's input port, which takes records and markers, stalls in
two rare cases. A marker waits until the previous block of its shard has
closed and the queue has room for it, which the engine's room check
normally makes immediate. A close that leaves void places waits while an
earlier skip entry of the same shard is not yet published, for a few
hundred cycles at most. Records and fills take the formatter's write stage
in turn when both wait.

The formatter reports, in ``free_records``, the reserved places of an
open block as used, and reads 0 for the two cycles in which a marker of
the shard is taken in. The engine counts a marker still in its delay
queue as ``N`` held records, as it counts the records there. RESERVED_WAITS
counts the state_clk cycles in which a shard's MAC has sent everything
published while its block is open, the block's next place is unfilled and
part of the block has already been published. The rate sessions report
it. It is not always 0: a MAC that is idle when a walk's first record is
published takes that record alone into a frame and then finds the next
place unfilled, because the walker writes a word every 6 cycles (see
Known issues).

Completion
~~~~~~~~~~

When a walk ends and its frees are done, the walker presents a
completion: the context, the slot and both beats of the slot's new content
(the list head, tail and empty flag, ``E``, the last gap and the recovery
flag, with the other fields as the request gave them). The engine takes it
into the completion entry of that context and writes it to the SRAM, both
beats, ahead of any decision write-back, but never ahead of the write-back
of the decision that requested the walk (design review V2). The context is
free again the cycle after both its completion and its ``fill_close`` have
been taken.

A completion entry is looked up together with the table of recent
decisions, by key hash and by slot, and it is newer than every table entry
older than the completion. It is held until 8 decisions have followed it,
so a completion never pushes a decision out of the table (design review
W1). It is released earlier once no operation left in the ring issued its
reads before both beats of the completion's write. A context whose entry
is still held waits before it completes. A completion also replaces, or
hides, the table entries of its key and slot, because the entry of the
decision that requested the walk can outlive a released completion entry
and still holds the list from before the walk (see Model checking).

This wait must not close a loop with the sequencer. When the oldest
undecided operation waits for a context whose completion waits for its
held entry, every operation in the ring that issued its reads before that
entry's write reads afresh (its generation changes, as for a scan sent back
to the stream), and the entry is released. Without this, two walks on one
shard within 8 decisions and a third operation that needs the same context
would stop the engine for good (design review V1).

Order of decisions
~~~~~~~~~~~~~~~~~~

Decisions stay in acceptance order (design review W2). At its turn an
operation may wait for the reasons below, each of which holds the
sequencer and so every later operation on every shard. Each wait is
counted in state_clk cycles, and a cycle counts under the first reason of
the list that holds.

.. list-table::
   :header-rows: 1

   * - Wait
     - Until
     - Counter
   * - its key, or its slot for an expiry, has a walk open (same-key wait)
     - the completion is taken
     - SAME_KEY_WAITS
   * - it needs a walk and its shard's context is busy
     - the context is free
     - WALK_FULL_WAITS
   * - its shard's queue has less room than it needs
     - the room is there
     - ROOM_WAITS
   * - its insert finds the pool full while a walk is open (W4)
     - an open walk splices its frees, then the insert is retried
     - POOL_FULL_WAITS
   * - its timer push or reservation is judged full only with the open
       reservations counted (see Gap-timer entries)
     - a completion fills or voids one
     - WALK_FULL_WAITS

An insert that finds the pool full with no walk open is discarded and
counted in POOL_FULL as in release 1.1, because every walk requested before
it has then freed its words, as its run had in release 1.1. Every record
released on arrival is written into its queue by its release time unless
one of these waits, or a cause that section Fixed release delay lists,
holds it. A same-key wait lasts as long as the walk, so walks must be
short, and the rate sessions report each count and the lateness it causes.

At the end of a scan, a slot with an open walk counts as taken by another
key, as a table hit does (W3). The operation goes back to the stream from
the next probe, and a slot at probe 31 ends it as a refusal, so no insert,
recovery or pool sweep request lands on a slot before its walk completes.

Gap-timer entries
~~~~~~~~~~~~~~~~~

A decision that requests a walk reserves the next gap-timer entry at its
decision, with its slot and the deadline ``now + GAP_TIMEOUT_US`` and no
``E`` yet, so entries keep the decision order of release 1.1 (W4). The
completion fills in the entry's ``E`` when the list stays, and voids the
entry when the list ends empty. A list that becomes not empty without a
walk (a first pending record) pushes its entry with a known ``E``, as in
release 1.1. A push in the same cycle goes ahead of a reservation.

The queue is judged full on the entries that hold a timer, pushed or
filled, stale ones included, as release 1.1 counted them. A void entry
never counts, because release 1.1 pushed no entry for a list that ended
empty (design review V3). An open reservation may still hold a timer, so
a push or a reservation is judged as below.

.. list-table::
   :header-rows: 1

   * - Entries holding a timer ``H``, open reservations ``R``
     - Push or reservation
   * - ``H + R < 1,024``
     - taken
   * - ``H >= 1,024``
     - refused, the queue is full. A new list's walk, or the walk of the
       reservation, declares reason 5 if its list stays.
   * - ``H < 1,024 <= H + R``
     - waits at its turn until a completion fills or voids an open
       reservation, then is judged again

The wait gives the outcome of release 1.1 and the model whichever way the
open walks end. It holds the sequencer for at most the rest of one walk,
only while the queue is within four entries of full, and it is counted in
WALK_FULL_WAITS (see Order of decisions). The queue has 2,048 places, so
the open reservations of the four walker contexts and the void entries
that have not yet reached the head have places beyond the 1,024 entries
that hold a timer. A queue whose 2,048 places are all taken refuses a push
or a reservation as full (see Known issues).

The entries are kept in 8 EBRs and the fills in 4 EBRs of their own beside
them, each fill with a valid bit that the fetch of its entry clears, so the
timer queue takes 12 EBRs. The queue takes one fill a cycle. A voided entry
is dropped at the head at once, like a stale one, and never presented. An
entry at the head that is neither filled nor voided waits for its
completion, which happens only with a GAP_TIMEOUT_US below the longest
walk (252 words at 14 cycles, 39 us) and delays the entries behind it by
at most that walk.

The queue registers the microsecond count at its input and compares the
next head's deadline a cycle ahead, so its EBRs are read at the read
pointer and no path from the count or the pop reaches an EBR clock
enable. An expiry therefore comes at most one state_clk cycle later than
in release 1.1.

Resets during a walk
~~~~~~~~~~~~~~~~~~~~

A state-domain reset ends every walk with the rest of the state domain.
The walker's contexts, the completion entries, the open blocks and the
timer reservations are emptied with the pool and the timers, no completion
is written, and the table sweep clears every slot. The formatter drops
every block, and the output queues are flushed from their state side as
in release 1.1. The gap timer clears the valid bits of its fills after the
reset and refuses pushes and reservations for the 2,048 cycles that this
takes, far inside the table sweep.

A tx_clk reset flushes every output queue from its read side, open blocks
included, and the records already written into a block are lost like any
queued record. ``block_open`` stays low, so the walker's fills wait,
until both sides have acknowledged the flush. The formatter moves the open
block, with the places that the walk has not yet used, to the new tail,
ahead of any later record of the shard, so the rest of the run follows the
shard's reset notice, as the rest of a release 1.1 run did. The walk then
completes as usual and no block stays open.

In both cases the counts that cross between the sides (see Crossings) are
held through the reset, so no step is lost or repeated, and only the
power-up reset zeroes both sides.

Sizes
-----

SRAM bandwidth
~~~~~~~~~~~~~~

The SRAM takes one command a cycle at 90 MHz, and at 8 M messages/s the
engine has 11.25 state_clk cycles a message. A message reads beats 0 and 1
of its home slot and of the slot after it, and a message that changes its
slot writes both beats back, so it costs about six beats. The bus is left
idle for one cycle between a write beat and a following read, and for one
cycle between a read and a following write beat (see I/O timing, SRAM,
for why each is spent). The two beats
of a write-back are issued back to back, so a written message pays at most
two idle cycles.

.. list-table::
   :header-rows: 1

   * - Bus use
     - Cycles a message
   * - Issue reads, two slots of two beats
     - 4
   * - Write-back, two beats
     - 2
   * - Idle cycle after the write-back, before the next read
     - 1
   * - Idle cycle before the write-back, after a read
     - 1
   * - Probe streams, beat 1 reads of keys found by a stream, and gap-timer
       expiries
     - about 0.3
   * - Total of release 1.1
     - about 8.3
   * - Completion write of release 1.2, two beats and up to two idle
       cycles, for a share ``w`` of messages that request a walk
     - 4 ``w``
   * - Total of release 1.2
     - about 8.3 + 4 ``w``
   * - Available at 8 M messages/s
     - 11.25

The probe streams come from the 5.7% of stored keys that lie two or more
slots from home. A stream reads about nine slots past the end of its scan
before the scan stops it, about 1 M beats/s in all. A gap-timer expiry
reads and writes its slot like a message. A follower of an operation on
the same key reads nothing, which leaves the most room in bursts of one
instrument. The A/B copy of a message is dropped in the merger and costs
no SRAM time.

Snapshot messages are part of the 8 M messages/s, not added to it. At the
assumed snapshot rate 200,000 snapshots/s reach the engine. A snapshot that
is discarded reads like an update and writes nothing, so it pays no idle
cycle, and a snapshot that is taken costs the beats of an update.

The requirements count four beats a message at 70% efficiency. Against the
six beats and two idle cycles above, the bus is busy for about 74% of its
cycles at 8 M messages/s, and the engine's rate is therefore measured, not
derived from the bus alone (see the run records Full-load rate run and
Engine margin above 8 M updates/s). An idle cycle holds a write-back back by one cycle at most, and a decided
operation stays in the ring until its write is issued. The argument of
Recent decisions rests on ring membership, not on when the write reaches
the bus, so the table of 8 decisions still covers every write that an
idle cycle delays. Write-backs are not grouped, because
the decision sequencer, at about 8.4 cycles a decision, and the ring of 8
operations limit the engine before the bus does. The table sweep writes
all 2^20 beats in 11.7 ms with no idle cycle, because it issues no read.

In release 1.2 every walk writes its slot a second time, through its
completion. The budget therefore holds while ``w`` stays below
(11.25 - 8.3) / 4 = 0.74 walks a message. Only an operation that meets a
pending list requests a walk: an update that fills part of a gap, a live
expiry, a list cap, a taken snapshot with a list and a lost beat 1. The
completion's two beats are issued back to back like a write-back, so it
pays at most the same two idle cycles.

Pool, caps and timers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - What it allows
   * - Pending pool
     - 2,048 records
     - about 10 instruments with a full list at once, because a list holds
       at most LIST_CAP - 1 = 199 records between operations
   * - List cap
     - LIST_CAP = 200 at reset, at most 253
     - one operation sends at most C + 3 records (C at most 253), which
       fits the 256-record output queue
   * - Gap-timer queue
     - 1,024 entries
     - at a gap timeout of 1,000 us, about 1 M pushes/s before reason 5
       declares gaps early
   * - Output queue
     - 256 records a shard
     - drains in 77.5 us at 3.3 M records/s, the longest engine stall

A shard frame of 40 records is 1,494 bytes, 1,514 byte times with preamble
and gap, so one shard carries 3.30 M records/s. The four shards carry at
most 4 M unique updates/s, 1.15 Gb/s of records, so a queue fills only
when one shard takes well above its share.

Pool ports
^^^^^^^^^^

In release 1.2 the sequencer, the walker and the pool sweep share the
pool's ports as below. The sweep reads the owner table, never a word, so it
takes no cycle of the word read port.

.. list-table::
   :header-rows: 1

   * - Port
     - Taken by, in order of priority
     - Worst case
   * - Word read
     - sequencer, walker contexts in turn
     - An insert or lookup reads the tail, the head and a free word in its
       first 3 cycles and one word inside the list every 6 cycles after
       that, and an insert lasts at least 10 cycles. Each context reads at
       most one word every 6 cycles and waits at most 14 (see Walker rate).
   * - Link write
     - sequencer, sweep, walker
     - An insert writes 2 links and lasts at least 10 cycles, and a walk
       writes 1, its chain. The walker's chain write yields to the
       sequencer's link writes and free-list windows and to the sweep, so
       the sweep waits only for the sequencer.
   * - Owner-table write
     - sequencer, sweep, walker
     - The sequencer writes an entry for each word it takes, in the cycle
       of its link write, the sweep one for each word it frees and the
       walker one for each word it walks. A walker clear waits at most one
       cycle for each word that the sweep frees.
   * - Free-list head
     - sequencer, sweep, walker
     - The sequencer takes words one at a time. The sweep's splice goes
       ahead of the walker's, which waits a cycle.

Pool sweep
^^^^^^^^^^

A recovery past an unreadable beat 0 cannot find the former owner's list, so
the pool finds its words by owner. An owner table beside the pool holds, for
every word, the slot that took it, the record's line, a 13-bit request
stamp, an allocated bit and an even parity bit, 36 bits in all. It is
written whenever the sequencer takes or frees a word, in the cycle of that
word's link write. The table is split into banks of even and odd words,
1,024 x 36 each in two DP16KD, so it costs 4 EBRs and the sweep reads two
words a cycle. The pool grows from 38 to 42 EBRs, and the sum of the unit
figures below from 151 to 155 of 208.

Every request that is taken advances the stamp, and every word taken
afterwards carries the new stamp. The sweep frees a word that is allocated,
belongs to the lost slot, passes its parity check and carries neither the
sweep's own stamp nor the current one. The current stamp differs from the
sweep's own only while a second request waits. A word taken for the slot's
new owner after the request is therefore never freed, wherever the walk
stands, and no restamping pass is needed. A word whose stamp has come round
again after 8,192 requests is kept, which costs that word only. It would
have to wait through 8,192 losses in beat 0 of other slots, at least 93 ms
of back-to-back sweeps. A word whose entry fails its parity is kept as
well.

A freed word is linked into a chain through its own link group, written with
fresh check bits, in a cycle when the sequencer writes no link. The record
groups are left as they are, because only the link group is checked when a
free word is taken again. Once the walk ends, the chain is put in front of
the free list in one cycle in which the sequencer is not taking, freeing or
reading a free word, and POOL_IN_USE drops by its length. Each freed word
pulses its line once. The top level adds that pulse to the engine's own
discard for GAP_DISCARDS as an amount of up to 2, because both can count on
one line in the same cycle.

The walk takes 1,024 cycles for its rows, one more for each row in which both
words are freed and 4 to fill its pipeline. It waits in any cycle in which
the sequencer writes a link. The sequencer writes at most one link in 5
cycles, two for an insert that lasts at least 10 cycles and one for each
released word, which takes 6. With N words freed the sweep therefore ends
within (1,028 + N / 2) x 5 / 4 cycles, plus up to 10 cycles for the chain to
reach the free list. For the largest list, LIST_CAP - 1 = 252 words, that is
1,453 cycles against the limit of 2,048 + 64 = 2,112 cycles, and the limit
holds up to about 1,300 words. In ``tb_pool_sweep`` of release 1.1 a sweep
of 20 words with traffic on other lists took 1,043 cycles, and two requests
back to back took 2,091 cycles together.

In release 1.2 the sequencer frees no word, and the walker's chain
writes and splices yield to the sweep (see Chain frees). A walk that freed
its words one by one and held the sweep would make it wait once a word,
and four runs of 199 words would add 796 cycles (design review W5). The
sweep therefore still waits only for the sequencer's link writes, and the
bound of release 1.1 stands: (1,028 + N / 2) x 5 / 4 cycles plus 10 for
the chain, 1,453 cycles for 252 words against the limit of 2,112.

``tb_walker`` measures the sweep beside walks on commit f32ca86. These are
testbench figures, with the testbench's own traffic, not a worst case.

.. list-table::
   :header-rows: 1

   * - Case in ``tb_walker``
     - Words swept ``N``
     - Cycles
     - Bound
   * - sweep during back-to-back runs of LIST_CAP - 1 words, four walks
       ending during the sweep
     - 199
     - 1,093
     - 1,419
   * - sweep during back-to-back short walks, 78 chain frees during the
       sweep
     - 60
     - 1,057
     - 1,333

One request can wait while a sweep runs. A third request in that time is
refused and counted nowhere, and its list stays in the pool until a
state-domain reset (see Known issues). A state-domain reset ends a sweep,
because it empties the pool.

Memory and logic
~~~~~~~~~~~~~~~~

The estimate of the requirements, the memory that the formats fix and the
figures of each unit placed and routed alone are compared below. The run
records in ``runs/`` give the details.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs each, estimate
     - EBRs each, estimate
     - EBRs each, from the formats
     - Out of context, each
   * - Receive MAC and filter
     - 4
     - 2,400
     - 4
     - none fixed
     - 1,589 LUT4 and no EBR for MAC and decoder together (``runs/rx-ooc.md``)
   * - Decoder
     - 4
     - 2,200
     - 2
     - none fixed
     - 1,589 LUT4 and no EBR for MAC and decoder together (``runs/rx-ooc.md``)
   * - Reorder buffer
     - 4
     - 300
     - 16
     - 16 (1,024 x 288 as 1,024 x 18)
     - 3,256 logic cells and 23 EBRs, seven of them the 1,024-entry
       descriptor queue, arrival stamps and arrival-order table, at commit
       927b81b (``runs/reorder-ooc.md``)
   * - Merger
     - 1
     - 2,300
     - 0
     - 0
     - 4,945 logic cells and no EBR (``runs/merge-ooc.md``)
   * - State engine and SRAM PHY
     - 1
     - 6,500
     - 8
     - 8 (shard table)
     - 16,167 logic cells and 50 EBRs with the pool and timers inside, at
       commit 5a581ea (``runs/engine-ooc.md``)
   * - Pool and gap timers
     - 1
     - 4,500
     - 38
     - 42 (38 pool, 4 timers)
     - 3,907 logic cells and 41 EBRs, pool and timers together, with the
       earlier 3-EBR timer queue (``runs/pool-ooc.md``)
   * - Formatter and transmit MAC
     - 4
     - 2,600
     - 4
     - 4 (512 x 144 as 512 x 36)
     - about 1,180 LUT4 sites and 4 EBRs a shard (``runs/output-ooc.md``)
   * - Infrastructure
     - 1
     - 3,000
     - 4
     - none fixed
     - 3,580 LUT4, 630 carry cells and 1 EBR for host, time base and counter banks (``runs/infra-ooc.md``)
   * - Total
     -
     - 46,300 of 83,640 (55%)
     - 154 of 208
     - 130 fixed, 158 with the estimates for the rest
     - 156 EBRs, 54,121 logic cells (LUT4 and carry) and 39,443
       flip-flops in the full design (run 16, release 1.1, commit
       ce73c85)

The four EBRs of the gap-timer queue are inside the four that the budget
carries above the estimate (158 of 208). The receive line uses no EBR and
the infrastructure one. The full design of release 1.1, placed and routed
in run 16 (commit ce73c85, the release run), uses 156 of 208 EBRs: the
1,024-entry descriptor tables add five EBRs to each reorder buffer (see
Reorder-buffer occupancy), and the pool's owner table for the sweep adds
four (see Pool sweep). Synthesized alone on afd78e0, the RTL of
release 1.1, the engine with the pool and timers takes 14,123 LUT4 and 54
EBRs, and the pool alone 4,018 LUT4 and 42 EBRs (``runs/unit-size.md``).
No multipliers are used. Venue
Y's seconds are scaled to nanoseconds by shifts and adds. The reorder
buffer is far above its estimate because of its resequencing state (16
held packets with 32-bit compares and stamps, the arrival-order bookkeeping
that frees space in ring order and the skip search), about 12,000 cells
more for four lines, and the
merger doubles its estimate because it evaluates all four lines at once to
meet 90 MHz. The receive line, the pool and the output path are below their
estimates. The state engine, about 12,300 cells without the pool and
timers, is about twice its estimate, mostly for the table of recent
decisions, the per-operation scan state and its pipeline registers.

Release 1.2 adds eight EBRs to the gap timer, which takes 12 (see Gap-timer
entries), and none elsewhere. The queue of 2,048 places was not
synthesized alone. The units that it changes were placed and routed alone
on seeds 1 to 4 as below, the gap timer with 1,024 places.

.. list-table::
   :header-rows: 1

   * - Unit, commit
     - Release 1.1
     - Release 1.2
     - Fmax on seeds 1 to 4 (MHz)
   * - Pool with the walker, f32ca86
     - 3,937 LUT4
     - 5,891 LUT4 and 112 LUT-RAM blocks
     - 129.6, 131.0, 138.0, 125.7
   * - Gap timer, 4b6fbd2
     - 18 LUT4, 4 EBRs
     - 243 LUT4 before the retiming of 4b6fbd2, which adds about 150 LUT4
       and 180 flip-flops, 6 EBRs
     - 139.5, 131.7, 136.2, 136.9
   * - Formatter, 91c4685
     - 1,906 LUT4, 2,471 flip-flops, 16 EBRs
     - 3,644 LUT4, 4,035 flip-flops, 16 EBRs
     - 130.3, 134.2, 132.7, 128.7 state_clk, and 175.0, 172.9, 178.1,
       177.0 tx_clk

The first integration of release 1.2 (run 17, commit af335fb,
``runs/pnr-17.md``) takes 61,879 of 83,640 logic cells (73%) and 158 of
208 EBRs, and meets neither state_clk nor tx_clk on any seed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - rx_clk[0:3]
     - 125 MHz, +-100 ppm (assumed)
     - PHY RXC on a PCLKT pin of the PHY's bank
     - RGMII capture, receive MAC, decoder, reorder-buffer write side
   * - tx_clk
     - 125 MHz
     - PLL T from the 25 MHz oscillator, +-50 ppm (assumed)
     - transmit MACs, output-queue read side, local time, PPS capture
   * - state_clk
     - 90 MHz
     - PLL S, VCO 720 MHz
     - reorder-buffer read side, merger, engine, pool, gap timers,
       formatter, microsecond count
   * - sram_clk
     - 90 MHz, phase set by the SRAM I/O budget
     - PLL S
     - forwarded to the SRAM through an ODDRX1F, no fabric logic
   * - reg_clk
     - 30 MHz
     - PLL S
     - SPI slave, register file, MDIO master

The EHXPLLL VCO runs from 400 to 800 MHz. The smallest common multiple of
90 and 125 MHz is 2,250 MHz, so the two frequencies need two PLLs. state_clk
and sram_clk come from one VCO and are timed as related clocks. All other
pairs are asynchronous.

Clock sources and PLLs
~~~~~~~~~~~~~~~~~~~~~~

The 25 MHz oscillator enters on ``osc_25m`` (pin C2, ULC_GPLL0T_IN in bank
7) and is the reference of both PLLs. Each receive clock enters on the
PCLKT pin of its PHY's bank and drives its domain through a primary clock
with no PLL. The LPF gives these five input clocks their frequencies, and
nextpnr derives the PLL outputs from the settings below, which are made in
``gmd_clocks``. Both PLLs feed back from CLKOP.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV, CLKFB_DIV
     - VCO
     - Output
     - Clock
     - Divider
     - Frequency
     - Phase (CPHASE, FPHASE)
   * - T
     - 1, 5
     - 625 MHz
     - CLKOP
     - tx_clk
     - 5
     - 125 MHz
     - 0 (4, 0)
   * - S
     - 5, 18
     - 720 MHz
     - CLKOP
     - state_clk
     - 8
     - 90 MHz
     - 0 (7, 0)
   * - S
     -
     -
     - CLKOS
     - sram_clk
     - 8
     - 90 MHz
     - 225 degrees, 6.94 ns (12, 0)
   * - S
     -
     -
     - CLKOS2
     - reg_clk
     - 24
     - 30 MHz
     - 0 (23, 0)

The phase detector runs at 25 MHz in PLL T and at 5 MHz in PLL S. A
phase of 0 is a CPHASE of the divider less one. The sram_clk phase is the
parameter SRAM_PHASE_DEGREES of ``gmd_clocks``, set to 225 in ``gmd_top``
and rounded to 1/64 of the period (one FPHASE step, 174 ps). 225 degrees
is exactly 5 VCO cycles. It is chosen by the SRAM budget (see I/O timing).

The two lock flags are STATUS bits 2 and 3, and ``led[0]`` is lit while
both are set. A PLL that loses lock asserts the power-up reset (see Resets), so the whole
design restarts as after configuration, the SRAM and shard-table sweeps
included.

Crossings
~~~~~~~~~

nextpnr ignores set_false_path, so every crossing below is made safe by
its structure, and its routed delay is held to the bound in the last
column. ``scripts/release/crossings.py`` keeps the same rows in
``scripts/release/crossings.csv``. It fails when a flip-flop or block RAM
input of the synthesized netlist takes data from another clock and matches
no row, or is not the first stage that its row names, and when the routed
log reports a path of a clock pair above its bound.

A bound is one destination clock period for a single-bit synchronizer or a
reset release, the shorter of the two periods for a Gray-coded pointer, so
that two codes never overlap at the first stage, and two destination
periods for a word held stable by a handshake or a memory read after its
pointer has crossed. An output port is bounded by its launch period, and
its board timing is in the interface budgets.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 38 12

   * - From
     - To
     - Signal
     - Structure
     - Bound (ns)
   * - rx_clk[i]
     - state_clk
     - reorder-buffer commit pointer
     - binary word, held still from two clocks before the closed flag
       rises and read only in a flush after that flag has crossed,
       two-flop (``u_reorder.commit_sync``)
     - 8.0
   * - rx_clk[i]
     - state_clk
     - descriptor-queue write pointer
     - Gray code, two-flop (``descriptor_queue.write_pointer_sync``)
     - 8.0
   * - rx_clk[i]
     - state_clk
     - descriptor-queue write side closed
     - level, two-flop (``descriptor_queue.closed_sync``)
     - 11.1
   * - rx_clk[i]
     - state_clk
     - records and descriptors
     - dual-clock EBR, read only after the descriptor queue's write
       pointer has crossed
     - 22.2
   * - state_clk
     - rx_clk[i]
     - reorder-buffer free space
     - Gray read pointer, two-flop (``u_reorder.free_sync``)
     - 8.0
   * - state_clk
     - rx_clk[i]
     - descriptor-queue read pointer
     - Gray code, two-flop (``descriptor_queue.read_pointer_sync``)
     - 8.0
   * - state_clk
     - rx_clk[i]
     - descriptor-queue flush request and done
     - four-phase handshake of two levels, each two-flop
       (``request_sync``, ``done_sync``)
     - 8.0
   * - state_clk
     - tx_clk
     - output-queue write pointer, in release 1.2 the count of published
       entries, void places not counted
     - Gray code, two-flop (``fifo.write_pointer_sync``)
     - 8.0
   * - state_clk
     - tx_clk
     - output-queue count of published record entries (release 1.2)
     - Gray code, two-flop (``fifo.real_pointer_sync``)
     - 8.0
   * - state_clk
     - tx_clk
     - output-queue tail in a flush (release 1.2)
     - held word, read only after the closed level has crossed
       (``fifo.tail_sync``)
     - 16.0
   * - state_clk
     - tx_clk
     - output-queue skip entries ahead (release 1.2)
     - level, two-flop, raised four clocks before a skip entry is
       published (``fifo.live_sync``)
     - 8.0
   * - state_clk
     - tx_clk
     - output-queue write side closed
     - level, two-flop (``fifo.closed_sync``)
     - 8.0
   * - state_clk
     - tx_clk
     - released records and notices
     - four dual-clock EBR queues, read only after the write pointer has
       crossed
     - 16.0
   * - state_clk
     - tx_clk
     - local-time snapshot request
     - toggle, two-flop (``u_time_snapshot.request_sync``)
     - 8.0
   * - tx_clk
     - state_clk
     - output-queue free space (``free_records``)
     - Gray read pointer, two-flop (``fifo.read_pointer_sync``)
     - 8.0
   * - tx_clk
     - state_clk
     - output-queue total of entries jumped over at skip entries (release
       1.2)
     - word held stable by a toggle handshake (``fifo.jump_link``, a
       ``gmd_word_link``), request and acknowledge two-flop
     - request 11.1, held word 22.2, acknowledge 8.0
   * - tx_clk
     - state_clk
     - output-queue MAC with nothing published (release 1.2)
     - level, two-flop (``fifo.starved_sync``)
     - 11.1
   * - tx_clk
     - state_clk
     - output-queue flush request and done
     - four-phase handshake of two levels, each two-flop
       (``request_sync``, ``done_sync``)
     - 11.1
   * - tx_clk
     - state_clk
     - local-time snapshot acknowledge
     - toggle, two-flop (``u_time_snapshot.seen_sync``)
     - 11.1
   * - tx_clk
     - state_clk
     - local time and its valid flag
     - held word, copied after the acknowledge has crossed, at least once
       a microsecond
     - 22.2
   * - reg_clk
     - rx_clk[i], state_clk, tx_clk
     - configuration and shard-table writes
     - toggle request, two-flop (``link.request_sync``), with the word
       held stable until acknowledged and reloaded whole when the domain
       leaves reset
     - request 8.0 (rx_clk, tx_clk) or 11.1 (state_clk), held word 16.0 or
       22.2
   * - reg_clk
     - every domain
     - counter snapshot request
     - two-flop (``counters.request_sync``)
     - 8.0
   * - every domain
     - reg_clk
     - configuration, shard-table and snapshot acknowledges
     - two-flop (``link.seen_sync``, ``registers.acknowledge_sync``),
       time-out to a stale flag
     - 33.3
   * - every domain
     - reg_clk
     - counters
     - held snapshot, read after the acknowledge has crossed
     - 66.7
   * - tx_clk
     - reg_clk
     - PPS_STEP and PPS_COUNT
     - held words, copied after their flag has crossed
     - 66.7
   * - every domain
     - reg_clk
     - STATUS bits and domain-reset status
     - two-flop each, every bit independent (``status_sync``,
       ``in_reset_sync``)
     - 33.3
   * - rx_clk[i]
     - reg_clk
     - receive-clock presence
     - divided RXC toggle, two-flop (``rx_divided_sync``)
     - 33.3
   * - reg_clk
     - every domain
     - power-up reset and DOMAIN_RESET
     - asynchronous assert, release through the domain's own
       synchronizer chain
     - 8.0
   * - reg_clk
     - tx_clk
     - power-up reset of the owed reset notice (``u_tx_mac``)
     - released while tx_rst still holds both flops
     - 8.0
   * - pins
     - reg_clk
     - board reset and PLL locks
     - ``power_on_sync`` chain, the power-up count held at zero while it
       releases
     - 33.3
   * - pins
     - reg_clk
     - SPI SCLK, MOSI, CS_n and MDIO in
     - two-flop (``spi.pin_sync``, ``mdio.mdio_sync``), SCLK oversampled
     - 33.3
   * - pins
     - tx_clk
     - PPS
     - two-flop and edge detect (``u_timebase.pps_sync``)
     - 8.0
   * - pins
     - rx_clk[i]
     - RGMII receive data
     - IDDRX1F capture, in the RGMII budget
     - 8.0
   * - sram_clk
     - state_clk
     - SRAM read data
     - related clocks from one VCO, captured on state_clk in the I/O
       cells, margins in the I/O budget kept with ``gmd_sram_phy``
     - 11.1
   * - state_clk, tx_clk, reg_clk
     - pins
     - SRAM, RGMII, SPI, MDIO and status outputs
     - output ports, in the interface budgets
     - 11.1, 8.0, 33.3

In release 1.2 a skip entry makes the transmit side jump over up to 512
entries, but void places are never counted on either side. The write
pointer and the count of published record entries therefore move one step
at a time and cross as Gray codes, and the transmit side's read pointer
goes back as a Gray code too. The entries that the transmit side jumps
over return separately, as a running total in a word held stable by a
handshake: the source loads the word and flips a request, the destination
copies it once the request has crossed and flips an acknowledge, and the
source loads its next value only after the acknowledge has crossed back.
A handshake takes about 3 tx_clk and 3 state_clk cycles (57 ns), so the
total seen on the state side is at most two handshakes old, 115 ns, which
only delays freed room. A held word for every publication would have
added about 80 ns to the latency spread, so the published counts do not
use one. In a flush the transmit side reads the tail of the queue, a held
word, only after the closed level has crossed. A level tells the transmit
side that skip entries may follow, and another tells the state side that
a MAC has nothing published, for RESERVED_WAITS. The flush handshake and
the closed levels are those of release 1.1, and ``crossings.csv`` holds
the new rows together with the release 1.2 formatter.

The figures below are those of the release run (run 14, commit 89d62f4,
seed 2, ``runs/pnr-14.md``), read by the crossing check of commit 514a76c,
and every clock pair met its bound. nextpnr reports only the worst path of
each clock pair, so each figure below bounds every crossing of its pair.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst routed path, run 14 (ns)
     - Row of that path
     - Bound (ns)
   * - rx_clk[i]
     - state_clk
     - 1.13 to 1.23
     - commit pointer, descriptor write pointer
     - 8.0
   * - state_clk
     - rx_clk[i]
     - 1.13 to 1.18
     - free space, descriptor read pointer
     - 8.0
   * - state_clk
     - tx_clk
     - 1.16
     - output-queue write pointer
     - 8.0
   * - tx_clk
     - state_clk
     - 1.32
     - local time
     - 22.2
   * - rx_clk[i]
     - reg_clk
     - 0.94 to 1.89
     - delivery acknowledge, counter acknowledge, clock presence, reset status
     - 33.3
   * - state_clk
     - reg_clk
     - 1.91
     - reset status
     - 33.3
   * - tx_clk
     - reg_clk
     - 2.95
     - reset status
     - 33.3
   * - reg_clk
     - rx_clk[i]
     - 3.42 to 5.09
     - reset release, held configuration word
     - 8.0, 16.0
   * - reg_clk
     - state_clk
     - 4.81
     - reset release
     - 8.0
   * - reg_clk
     - tx_clk
     - 5.27
     - owed reset notice
     - 8.0
   * - pins
     - reg_clk
     - 3.55
     - MDIO in
     - 33.3
   * - pins
     - tx_clk
     - 3.51
     - PPS
     - 8.0
   * - state_clk
     - pins
     - 8.32
     - status LED output
     - 11.1
   * - tx_clk
     - pins
     - 2.08
     - LED output
     - 8.0
   * - reg_clk
     - pins
     - 8.43
     - ``irq_n`` output
     - 33.3

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously. The power-up reset comes from the board reset pin and the
PLL locks and resets every domain together. DOMAIN_RESET pulses the reset
of one domain for 1 us. A receive clock with no edge for 1 us holds its
receive domain in reset until the clock returns.

.. list-table::
   :header-rows: 1

   * - Domain
     - What a reset of this domain alone does
   * - rx_clk[i]
     - The MAC and decoder restart and the packet being received is
       dropped. The reorder buffer's write port closes and requests a flush.
       The line's packet sequence is learned again from the next packet.
       The line's receive counters clear. The other lines, the merge and
       the engine run on, and the merge sees the line as silent.
   * - state_clk
     - The SRAM table is cleared by a sweep (11.7 ms), during which no
       record is taken. The pool and gap timers are emptied. Every reorder
       buffer and output queue is flushed from its state side. Merge state
       and state-domain counters clear. After the sweep every shard starts
       with a reset notice. The shard table keeps its entries.
   * - tx_clk
     - The transmit MACs restart and every output queue is flushed from its
       read side. Shard packet sequence numbers restart at 0 and each
       shard sends a reset notice first. Local time is invalid until
       TIME_SECONDS is written again and loaded by a PPS edge (erratum E9).
       The microsecond count and the gap timers are not affected.
   * - reg_clk
     - The SPI slave and the register handshakes restart. Every value
       already delivered stays in force, and the register file keeps its
       shadow.

No pointer that another domain reads is zeroed by a reset of one domain.
The side in reset closes its port and requests a flush. The reader then
steps its pointer one count a clock up to the synchronized write pointer,
so the Gray code never changes more than one bit at a time, and neither
port reopens until both sides have acknowledged the flush. The write
pointer is held through a reset of either side. Only the power-up reset
zeroes both pointers. No port accepts a transfer while the logic behind it
is in reset or flushing, and a transfer offered in the first cycle after
the port reopens is taken normally.

A state_clk reset can flush a shard queue while its MAC is sending a
frame. The MAC notices the missing entry at its next load and ends the
frame there with TX_ER, as *Interface*, section Ports, gives it. Such a
frame is counted in SHARD_ABORTS and never in SHARD_FRAMES, and the next
whole frame of the shard carries a shard packet sequence number one higher
than a receiver expects.

The SRAM holds random data after power-up, so the sweep also runs after
configuration, together with the shard-table sweep. STATUS bit 1 is set
while either sweep runs.

Reset sources and release order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gmd_resets`` makes every reset from the sources below. Each one asserts
its resets at once and releases them through a two-flop synchronizer on
the domain's own clock.

.. list-table::
   :header-rows: 1

   * - Source
     - Resets
     - Released
   * - ``board_reset_n`` low, or either PLL not locked
     - the power-up reset: every domain, the shard table, both pointers
       of every dual-clock queue and the PHYs (``phy_reset_n``)
     - 259 reg_clk cycles (8.6 us) after the last cause ends
   * - a DOMAIN_RESET bit
     - that receive, state or transmit domain
     - 1 us after the write, counted on reg_clk
   * - a receive clock with no edge for 1 us
     - that receive domain
     - once an edge of the clock divided by 16 is seen again

While the power-up reset is held, the register file writes the reset
value of each of its 256 shadow slots, and the reset ends only once the
last slot is written. The register bus therefore takes an access from the
first reg_clk cycle after its reset. When the power-up reset ends, tx_clk
leaves reset after 2 of its cycles (16 ns), state_clk after 2 (22 ns) and
reg_clk after 2 (67 ns). A receive
domain leaves reset the same way, but only once its clock has been seen,
so a line whose PHY sends no clock stays in reset. The order between domains
is not fixed, and nothing depends on it, because a port between two
domains opens only when both sides have left reset and finished any
flush. Once state_clk leaves reset, the SRAM sweep (11.7 ms) runs before
the merger takes its first record. After the power-up reset the shard
table sweep (65,536 state_clk cycles, 0.73 ms) runs at the same time.

reg_clk has no reset of its own. ``reg_rst`` is the power-up reset
synchronized to reg_clk, and no register resets reg_clk alone, so the
reg_clk row of the table above is seen only as part of a power-up reset.

Latency
-------

Latency is measured from the last byte of a message's packet at the
receive pins to the first byte of its record at the transmit pins, less
three waits that depend on traffic:

* the merge hold, which is the record's ``hold`` field (state_clk cycles
  from its packet's stamp in the reorder buffer to acceptance by the
  engine)
* the pending wait of a deferred record, from its acceptance to the
  acceptance of the operation that releases it (the update that fills its
  gap, or a gap-timer expiry)
* output queueing, from the moment the record is written into its place
  in the shard's queue, published or not, to the start of the frame that
  carries the record, plus 288 ns for every record ahead of it in that
  frame

A record that the engine writes after its release time (its operation's
acceptance plus RELEASE_DELAY) therefore counts the delay in its latency.
This is the definition of release 1.2. Release 1.1 took output queueing
from the release time, so a record held in the engine behind another
operation counted as queued. The rate sessions report the latency both
ways, and the 1.2 definition is judged against the limits. A deferred
record stays in the pending list until the walker takes it, so its pending
wait also includes the time from the opening of its block to its write,
and a stall of the operation that releases it counts as for a record
released on arrival.

What remains must be at most 2 us and vary by no more than 100 ns. It is
made of fixed pipeline stages and the frame header.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - Variation
   * - FCS check and commit on rx_clk
     - 100 ns
     - none
   * - Commit into state_clk, packet stamped
     - 80 ns
     - one state_clk cycle, 11.1 ns
   * - Merge hold quantized to state_clk cycles
     - excluded
     - one state_clk cycle, 11.1 ns
   * - Engine, acceptance to release (RELEASE_DELAY, 100 cycles as built)
     - 1,111 ns
     - none while the delay covers the operation (see Fixed release delay)
   * - Formatter and output queue into tx_clk
     - 100 ns
     - one tx_clk cycle, 8 ns
   * - Preamble, Ethernet, IPv4, UDP and shard headers (58 bytes)
     - 464 ns
     - none
   * - Total
     - 1,855 ns
     - 30 ns

The output unit testbench measures 78.3 to 85.5 ns from the formatter's
acceptance of a record to the first preamble nibble of its frame, with
state_clk at 11.111 ns and tx_clk at 8 ns. One tx_clk cycle of that
(8 ns) is the flip-flop stage at the MAC's queue input, which keeps the
route from the queue, placed by its block RAM, off the MAC's logic.

The long Verilator run at 8 M messages/s reports the measured latency and
spread of every record, with the engine wait taken out and left in. The
crossing of the published counts in release 1.2 (see Crossings) lies
between a record's write and the start of its frame, so it counts as
output queueing and adds nothing to the budget above.

Wait for the engine
~~~~~~~~~~~~~~~~~~~

The engine serializes the messages of one packet. A full packet of 36
messages commits at once, and the engine takes at most one decision every
8 state_clk cycles (88.9 ns), so the 36th message enters the engine
35 x 88.9 ns = 3.1 us after the first. The literal reading of the
requirement (latency and spread with that wait included) cannot be met by
an engine that decides one message at a time. It gives about 5 us for the
last message of a full packet and a spread of at least 3.1 us inside one
packet, and it stays a known issue. The wait is therefore meant to be
taken out with the merge hold. The A/B copy drop in the merger keeps the B
copy out of the engine, so the wait is not doubled.

The later messages of a packet spend most of this wait behind earlier
ones, before they reach the head of the reorder buffer. ``hold`` counts
from the packet's stamp, so it includes that part of the wait as well, and
the latency less ``hold`` is the same for every message of the packet.

The fixed release delay keeps the spread independent of the probe count. A
key found at its home slot and one found at probe 31 leave the engine at
the same cycle, because the release waits for RELEASE_DELAY cycles from
acceptance. Only the cases that section Fixed release delay lists leave
later.

Counters
--------

Counters are kept in the domain of their event, 32 bits wide, and wrap.
The host reads them through a snapshot, which copies every bank into the
register file. The list with addresses is in *Data formats and unit
interfaces*, section Counters.

A message is counted in when the merger takes it from the reorder buffer,
and counted once more as out, duplicate, refused or gap-timeout discard,
all in the state domain. Per line, when no record is in the engine or
the pool (POOL_IN_USE reads 0),

``MESSAGES_IN = MESSAGES_OUT + DUPLICATES + REFUSALS + GAP_DISCARDS``

Deferred records count in MESSAGES_OUT on their own line. Snapshot records
count like updates: in MESSAGES_IN when taken, then in MESSAGES_OUT when
sent or in GAP_DISCARDS when discarded. Heartbeats are
counted in HEARTBEATS and not in MESSAGES_IN. LATE counts records marked
late, each of which is also counted once in DUPLICATES or GAP_DISCARDS.
The frame counters of the receive domains (FRAMES, FCS_ERRORS, FILTERED,
MALFORMED, RX_OVERSIZE, RX_PREAMBLE_ERRORS, PACKET_GAPS, OVERFLOW_DROPS,
SNAPSHOT_MESSAGES) are not part of the identity. A state-domain reset
clears every term together, so the identity holds again from the first
message after the sweep.

The receive MAC takes frames of up to 16,384 bytes from destination MAC to
FCS, above the longest frame that the venue layouts can fill (16,378
bytes), and counts a longer frame in RX_OVERSIZE at its end. Every byte ahead of the SFD must be 0x55, and a frame whose
preamble breaks this rule is counted in RX_PREAMBLE_ERRORS at the first
wrong byte. Each frame is counted in exactly one of FRAMES, FCS_ERRORS,
FILTERED, MALFORMED, RX_OVERSIZE and RX_PREAMBLE_ERRORS. The order of the
checks is in *Interface*, section Counters. FRAMES is counted at the
decoder's packet end, because the payload rules can still find the frame
malformed.

Time base
---------

Local time counts nanoseconds on tx_clk, 8 ns a cycle. The rules are in
*Processing rules*, section Time base. After power-up or a tx_clk reset,
local time is invalid until you write the whole second into TIME_SECONDS
and a PPS edge loads it. The write arms the load (STATUS bit 14). The next
PPS edge sets local time to ``TIME_SECONDS x 10^9``, marks it valid and
clears the arm. Write TIME_SECONDS with the number of the second that the
next edge starts, well inside the second, because an edge that arrives
while the write is being delivered may or may not take it.

Once local time is valid, each PPS edge within 60 us of a whole second
sets local time to that second and PPS_STEP records the step. An edge
farther off marks local time invalid and becomes a candidate, which a
second edge 1 s +- 60 us later confirms. Without an edge for 1.6 s,
local time is invalid until an edge inside the window or a confirmed
candidate. The 60 us window is above the 50 us that the assumed
oscillator drifts in one second. While local time is invalid, the merge
works on the watermark timeouts alone, which limits a line that waits for a
silent venue (see Known issues).

The state domain keeps its own microsecond count (90 state_clk cycles),
which is used by every timer. It is reset only with the state domain and
never stepped by PPS. Local time reaches the state domain as a snapshot
with its valid flag at least once a microsecond.

Host interface
--------------

SPI
~~~

The board controller is the SPI master. The frame format (mode 0, a
16-bit command word with the read bit and a 15-bit word address, 32 data
bits, 8 turnaround bits before read data) is in *Data formats and unit
interfaces*, section SPI protocol. The slave samples SCLK, MOSI and CS_n
through two-flop synchronizers on reg_clk (33.3 ns), which gives the
timing below.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - SCLK frequency
     -
     - 7.5 MHz
   * - SCLK high and low time
     - 66.7 ns
     -
   * - CS_n falling to first SCLK rising edge
     - 100 ns
     -
   * - Last SCLK falling edge to CS_n rising
     - 100 ns
     -
   * - CS_n high between transactions
     - 200 ns
     -
   * - MOSI stable around SCLK rising edge (before, after)
     - 10 ns, 45 ns
     -
   * - MISO change after SCLK rising edge
     - 66.7 ns
     - 110 ns

The slave launches each MISO bit from the rising SCLK edge that ends the
previous bit, as soon as it has seen that edge through the synchronizer
(erratum E1 below). At 7.5 MHz that places the change close to the falling
edge and leaves at least 23 ns of setup before the next rising edge. A
slave that waited for the falling edge itself would change MISO up to
167 ns after the rising edge, later than the next rising edge. The 8
turnaround bits give the register file 32 reg_clk cycles at 7.5 MHz to
fetch the word before its first bit is launched.

MDIO
~~~~

The MDIO master serves the eight PHYs on one shared MDC and MDIO pair with
clause 22 frames. MDC is reg_clk divided by 16, 1.875 MHz, inside the
2.5 MHz limit. You start a transaction by writing MDIO_COMMAND with bit 31
set, and you poll MDIO_STATUS until bit 31 clears. A read returns its data
in MDIO_STATUS bits 15:0. The PHY addresses are set by the board straps.
Read data pass a two-flop synchronizer and are sampled as MDC rises,
which leaves the PHY more than the 300 ns that clause 22 allows after the
previous rising edge.

I/O timing
----------

Every external interface has a budget below, taken at the FPGA pins. The
device figures come from the Project Trellis timing database for speed
grade 8, which is the model that nextpnr uses, and from the routed design
of the I/O delay run (``runs/io-delays.md``, commit 238fbe5, seed 2).
nextpnr times no path that starts or ends at a pin, and it models the
global clock network with no delay (0 ns from every DCCA to every I/O
register in that run), so clock insertion cannot be read from the tool.
Where the insertion matters, the budget takes the interface figure of the
*ECP5 and ECP5-5G Family Data Sheet*, section External Switching
Characteristics. That table was not
available to read, so those figures are marked assumed and must be
replaced by the speed grade 8 values. Every figure of the PHYs, the SRAM,
the board controller and the board is assumed as well, because no part
or layout is named.

The LPF sets no DRIVE or SLEWRATE, so every output keeps the device's
default drive and slew rate (SLOW in the Trellis bit database). The
Trellis timing database gives one delay for each I/O standard and does
not distinguish the slew rate, so a slow edge on the board is not in
these budgets. Clock and data of one interface share the setting, which
keeps the RGMII transmit skew independent of it.

RGMII receive
~~~~~~~~~~~~~

The PHY adds its internal receive delay (RGMII-ID), so RXD and RX_CTL are
centred on RXC at the pins. RXC enters on a PCLKT pin and drives the
IDDRX1F registers of its line through a primary clock. Each data pin
passes a DELAYG of 39 taps, the delay that nextpnr writes for the mode
SCLK_CENTERED. This is the receive centered interface that the *ECP5 and
ECP5-5G High-Speed I/O Interface* technical note calls
GDDRX1_RX.SCLK.Centered, where the fixed delay matches the data path to
the clock insertion. Both edges are captured, and each edge has the
budget below.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Data valid around RXC at the PHY pins (TsetupT, TholdT)
     - 1.2
     - 1.2
     - *RGMII* specification 2.0, timing table, for a PHY with internal
       delay (assumed for the board's PHY)
   * - Board skew between RXC and RXD or RX_CTL
     - -0.1
     - -0.1
     - assumed
   * - FPGA setup and hold at the pins, GDDRX1_RX.SCLK.Centered
     - -0.6
     - -0.6
     - assumed (data sheet, External Switching Characteristics, tSU and
       tHO of GDDRX1_RX.SCLK.Centered)
   * - Margin
     - 0.5
     - 0.5
     -

The I/O register alone needs 0.305 ns of setup and 0.197 ns of hold
(Trellis database, IOLOGIC in mode IDDRX1F), a window of 0.50 ns. The
assumed 1.2 ns at the pins leaves 0.7 ns of that for the DELAYG delay and
the clock insertion to differ from their nominal match. The route from the
PCLKT pad to its DCCA is 0.25 ns in the I/O delay run.

The DELAYG is set as DEL_MODE USER_DEFINED with DEL_VALUE 39, not as
SCLK_CENTERED. nextpnr uses the mode only when the cell has no DEL_VALUE,
and read_slang passes the default DEL_VALUE of 0 with every DELAYG, so
the earlier setting (SCLK_CENTERED with DEL_VALUE 0) put 0 taps in the
bitstream. The data then reached the IDDRX1F with no delay to match the
clock insertion, which moves the capture window later by that insertion
and takes it from the hold side of the budget. Every placement up to
run 13 and the I/O delay run carries 0 taps. The simulation model of
DELAYG delays the data by 25 ps a tap (0.98 ns), less than the quarter
period (2 ns) by which the testbench moves the data ahead of each RXC
edge.

RGMII transmit
~~~~~~~~~~~~~~

TXC, TX_CTL and TXD leave through ODDRX1F registers on tx_clk, in the
same bank, with TXC driven 1 on the rising half and 0 on the falling
half. They are therefore edge-aligned at the pins, and the PHY adds its
internal transmit delay (RGMII-ID). No DELAYG is used on the outputs.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - Skew that the PHY accepts between TXC and TXD or TX_CTL (TskewT)
     - 0.5
     - *RGMII* specification 2.0, timing table (assumed for the board's
       PHY)
   * - Output skew between TXC and a data pin of one bank
     - -0.3
     - assumed (data sheet, External Switching Characteristics, tDIA and
       tDIB of GDDRX1_TX.SCLK.Aligned, the transmit aligned interface of
       the technical note). The Trellis database gives 0.739 to 0.743 ns
       for ODDRX1F and 1.736 to 1.766 ns for the LVCMOS25 output, 0.03 ns
       apart, with no clock skew
   * - Board skew between TXC and TXD or TX_CTL
     - -0.1
     - assumed
   * - Margin
     - 0.1
     -

The margin is small, and it rests on two assumed figures. A DELAYG in
the output path could trim the skew once the board and the data sheet
figures are known. The settings follow this budget.

SRAM
~~~~

The part is a 1M x 72 pipelined SRAM with no bus turnaround (NoBL). A
command is sampled on a rising sram_clk edge ``n``. Read data are driven
tCO after edge ``n + 1`` and held until tDOH after edge ``n + 2``, and
write data are sampled at edge ``n + 2``. Every output leaves an ODDRX1F
in its I/O cell, ``sram_clk`` included, the DQ enable leaves the tristate
register of each pin's I/O logic, and read data are captured by an
IDDRX1F on state_clk, so the launch and capture registers all sit at the
pins. The budget is measured from a state_clk edge ``k`` at the I/O cells,
and the clock insertion cancels except for the skew between state_clk and
sram_clk there. A command launched at edge ``k`` is sampled by the SRAM at
``k`` plus the sram_clk phase, its write data leave at edge ``k + 2`` and
its read data are captured at edge ``k + 3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - state_clk period ``T``
     - 11.11
     -
   * - sram_clk after state_clk (225 degrees, ``P``)
     - 6.94
     - ``gmd_top`` (see Clock sources and PLLs)
   * - FPGA output, ODDRX1F to LVCMOS33 pad (``tOUT``)
     - 2.66 to 3.04
     - Trellis database, ODDRX1F 0.739 to 0.743 and LVCMOS33 output 1.819
       to 2.193, with the 0.100 ns route between them
   * - FPGA input, LVCMOS33 pad to IDDRX1F (``tIN``)
     - 0.97 to 1.02
     - Trellis database, LVCMOS33 input 0.921 to 0.970, with the 0.050 ns
       route
   * - IDDRX1F setup and hold
     - 0.31, 0.20
     - Trellis database
   * - Skew between state_clk and sram_clk at the I/O cells
     - 0.3
     - assumed (PLL output phase error and global skew, not modelled)
   * - Output skew between SRAM pins, FPGA and board
     - 0.5
     - assumed
   * - Board flight time, one way
     - 0.3 to 0.5
     - assumed
   * - SRAM setup ``tS`` and hold ``tH``
     - 1.4, 0.4
     - assumed
   * - SRAM clock to data ``tCO`` and data hold ``tDOH``
     - 3.2, 1.3
     - assumed
   * - SRAM clock to low impedance ``tCLZ`` and to high impedance ``tCHZ``
     - 1.0, 3.0
     - assumed
   * - DQ enable, tristate register in the I/O logic to pad (``tEN``)
     - 2.93 to 3.35
     - Trellis database, TSREG clock to output 0.763 and LVCMOS33 enable
       2.113 to 2.542, with the route from the register to the pad's
       tristate input, 0.050 to 0.050 ns

.. list-table::
   :header-rows: 1

   * - Path
     - Calculation
     - Margin (ns)
   * - Address, control and write data, setup at the SRAM
     - ``P - 0.5 - 0.3 - tS``
     - 4.74
   * - Address, control and write data, hold at the SRAM
     - ``T - P - 0.5 - 0.3 - tH``
     - 2.97
   * - Read data, setup at edge ``k + 3``
     - ``3T - (P + T + tOUT + 0.5 + tCO + 0.5 + tIN) - 0.31 - 0.3``, at
       the longest delays
     - 6.41
   * - Read data, hold at edge ``k + 3``
     - ``(P + 2T + tOUT + 0.3 + tDOH + 0.3 + tIN) - 3T - 0.20 - 0.3``, at
       the shortest delays
     - 0.86
   * - First write beat after a read or an idle cycle, setup at the SRAM
     - ``P + tOUT(min) - tEN(max) - 0.5 - 0.3 - tS``
     - 4.05
   * - Read followed at once by a write, SRAM released before the FPGA
       drives
     - ``(3T + tEN(min)) - (P + 2T + tOUT(max) + 0.5 + tCHZ)``
     - 0.56
   * - Read, idle cycle, write, SRAM released before the FPGA drives
     - the row above plus ``T``
     - 11.67
   * - Write followed at once by a read, FPGA released before the SRAM
       drives
     - ``(P + 2T + tOUT(min) + 0.3 + tCLZ) - (3T + tEN(max))``
     - -3.56
   * - Write, idle cycle, read, FPGA released before the SRAM drives
     - the row above plus ``T``
     - 7.55

``scripts/release/sram_budget.py`` works these rows out from the routed
delays that ``scripts/io_delays.py`` prints into a nextpnr log, and the
release item ``sram-budget`` runs it on the committed seed. The margins
above are its output for the I/O delay run of release 1.1; the read setup
and hold were 6.42 and 0.87 ns in earlier editions of this table, worked
out by hand with rounded figures.

The DQ enable of each pin is a register in the pin's I/O logic
(``tristate_copy`` in ``gmd_sram_phy``). nextpnr packs a flip-flop marked
``syn_useioff`` into the tristate register (TSREG) beside the ODDRX1F and
IDDRX1F only when it drives the pad's tristate input directly and shares
their clock and reset. The PHY therefore instantiates the BB buffer, since
a behavioural tristate puts an inverter between the register and the pad,
and the register has no reset, like the DDR registers. It is set at
configuration and follows the write pipeline, which is reset.
``scripts/check_tristate.py`` fails the build unless all 72 enables are
packed this way (``make pack`` and ``make pnr`` run it).

The routed figures in this table (0.100 ns from each ODDRX1F to its pad,
0.050 ns from each pad to its IDDRX1F and from each tristate register to
its pad) are those of seed 2 of the release 1.1 run on commit ce73c85,
read by ``scripts/release/sram_budget.py`` from nextpnr's ``io_delays``
lines, and every margin below was computed by it from them (see
``runs/release.md``). They equal those of the I/O delay run on e4639cc.

With ``tEN`` inside the I/O cell, the first write beat after a read or an
idle cycle meets its setup with 4.05 ns, where the fabric enable of
release 1.0 missed it by 4.83 ns. The controller never issues a read in
the cycle after a write beat, because back to back the FPGA would still
drive DQ when the SRAM starts (-3.56 ns). It also leaves a cycle idle
between a read and a following write beat, which raises that margin from
0.56 ns to 11.67 ns. Back to back the read-to-write margin is above the
0.5 ns at which the idle cycle becomes required, but only by 0.06 ns, and
it rests on the assumed ``tCHZ`` and skew, so the idle cycle is kept. You
can drop it by clearing ``READ_WRITE_IDLE`` in ``gmd_engine`` and in the
SRAM model together. The SRAM model in ``tb/sim`` fails a
read command at the edge after a write command, and a write command at the
edge after a read while its ``READ_WRITE_IDLE`` parameter is set.

The smallest margin that is met with both idle cycles is the read hold
(0.86 ns). A phase one VCO step later (270 degrees) would raise it to
2.25 ns and lower the address hold to 1.58 ns.

SPI
~~~

The budget is at the fastest SCLK that section SPI allows, 7.5 MHz. The
slave oversamples the pins on reg_clk, so both directions are decided by
whole reg_clk cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - SCLK period
     - 133.3
     - section SPI
   * - MISO change after the SCLK rising edge, latest (three reg_clk
       cycles and the output path)
     - -105.7
     - section SPI, with 5.7 ns for the output path (flip-flop 0.395,
       route 3.120 in the I/O delay run, LVCMOS33 output 2.193)
   * - Board flight, both ways
     - -1.0
     - assumed
   * - Master setup for MISO
     - -10.0
     - assumed
   * - MISO setup margin
     - 16.6
     -
   * - MISO change after the SCLK rising edge, earliest, less a master
       hold of 10 ns (assumed)
     - 56.7
     -
   * - MOSI set up before SCLK rises, half a period less a master
       clock-to-out of 10 ns (assumed), less the 10 ns that section SPI
       asks
     - 46.7
     -
   * - MOSI held after SCLK rises, half a period less the 45 ns that
       section SPI asks
     - 21.7
     -

MDIO
~~~~

MDC is reg_clk divided by 16, a period of 533.3 ns. The master moves
MDIO at the start of the low half of MDC and samples read data as MDC
rises, through a two-flop synchronizer. The setup, hold and output delay
that the PHY needs or gives are those of IEEE 802.3 clause 22 (10 ns,
10 ns and 0 to 300 ns).

.. list-table::
   :header-rows: 1

   * - Path
     - Calculation
     - Margin (ns)
   * - MDIO to the PHY, setup and hold
     - half an MDC period, less the 0.03 ns between the MDC output (4.04
       ns) and the MDIO output (4.01 ns), less 10 ns
     - 256.6
   * - MDIO from the PHY, setup
     - MDC period, less up to 100 ns for the synchronizer to sample the
       pin before the edge, less 300 ns of PHY output delay, less the MDC
       output (4.04 ns), the MDIO input (4.54 ns) and 2 ns of board flight
       (assumed)
     - 122.7
   * - MDIO from the PHY, hold
     - the pin is sampled at least two reg_clk cycles before MDC rises,
       and the PHY changes the bit no earlier than that edge
     - 66.7

PPS
~~~

The PPS pin passes a two-flop synchronizer on tx_clk. The time base adds
back a fixed latency of four tx_clk cycles (EDGE_LATENCY_CYCLES), so local
time reads the whole second at the pin edge to within one tx_clk cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - PPS high time
     - 100
     - section Port timing of *Interface*
   * - High time that the synchronizer needs to see the edge
     - -16
     - two tx_clk cycles
   * - Margin
     - 84
     -
   * - Error of local time at the edge, sampling and input path
     - 4.6 to 12.6
     - one tx_clk cycle, and the input path to the synchronizer (LVCMOS33
       input 0.970 and route 3.632 in the I/O delay run)

The error is far below the 60 us window of the PPS checks.

Pins and banks
--------------

The CABGA554 package of the LFE5U-85F has 259 user I/Os. The Trellis
package database (``iodb.json`` of the LFE5U-85F) gives the banks below,
and ``scripts/pinplan.py`` places the ports in them. Every used pin of a
bank runs at the bank's standard, which ``make pincheck`` checks.

.. list-table::
   :header-rows: 1
   :widths: 6 8 8 8 10 30 8 22

   * - Bank
     - Side
     - User I/Os
     - VCCIO
     - Standard
     - Use
     - Pins used
     - Free pins
   * - 0
     - top
     - 32
     - 3.3 V
     - LVCMOS33
     - SRAM DQ[31:0]
     - 32
     - none
   * - 1
     - top
     - 40
     - 3.3 V
     - LVCMOS33
     - SRAM DQ[71:32]
     - 40
     - none
   * - 2
     - right
     - 32
     - 2.5 V
     - LVCMOS25
     - MDC, MDIO, eight PHY resets, board reset, interrupt, LEDs
     - 15
     - 17: C25 and C26 (URC_GPLL0T_IN and URC_GPLL0C_IN), F23, H21, H22
       (VREF1_2), H23, J21, J23, K21, K22 (GR_PCLK2_1), K23 (PCLKT2_1),
       L22, L23 (PCLKC2_1), M21 (GR_PCLK2_0), M23, N21 (PCLKT2_0), N22
       (PCLKC2_0)
   * - 3
     - right
     - 48
     - 2.5 V
     - LVCMOS25
     - PHYs of lines 2 and 3 and shards 2 and 3, RXC on PCLKT3_0 and
       PCLKT3_1
     - 48
     - none
   * - 4
     - bottom
     - 14
     - 3.3 V
     - LVCMOS33
     - SRAM byte writes, CE2, CE3_n, ZZ, MODE
     - 12
     - 2: AA26, AB26
   * - 6
     - left
     - 48
     - 2.5 V
     - LVCMOS25
     - PHYs of lines 0 and 1 and shards 0 and 1, RXC on PCLKT6_0 and
       PCLKT6_1
     - 48
     - none
   * - 7
     - left
     - 32
     - 3.3 V
     - LVCMOS33
     - SRAM address, clock and control, oscillator on ULC_GPLL0T_IN, SPI,
       PPS
     - 32
     - none
   * - 8
     - bottom
     - 13
     - 3.3 V
     - configuration
     - configuration flash
     - 0 after configuration
     - the 13 sysCONFIG pins, not used by the design

The free pins of bank 2 include a PLL input pair and two primary-clock
inputs, so a spare clock can still be brought in at 2.5 V. Bank 8 runs at
the flash's 3.3 V (assumed) and is not in the LPF.

The board puts the PHYs at 2.5 V on the left and right sides and the SRAM
at 3.3 V on the bottom. The bottom edge has only banks 4 and 8, 27 pins,
and bank 8 carries the configuration flash. The SRAM needs 110 pins (72
data, 20 address, clock, 5 controls in bank 7, 8 byte writes and 4 static
controls in bank 4). The 72 data pins fill banks 0 and 1 exactly (32 +
40), and the 26 address, clock and control pins go to bank 7 beside the
oscillator, SPI and PPS. The board's SRAM constraint is therefore met in
voltage (every SRAM bank at 3.3 V), not in side.

Each PHY brings its full RGMII interface, 12 pins, so the eight PHYs take
96 pins and with MDC, MDIO and eight resets 106. Lines and shards are
placed so that each receive clock lands on a PCLKT pin of its own bank,
two in bank 6 and two in bank 3. Altogether 227 of the 259 user I/Os are
used, as the requirements count, with four more pins on the SRAM and four
fewer on the rest (11: oscillator, PPS, four SPI pins, board reset,
interrupt and three LEDs). The pin of every port is in *Interface*.

Floorplan
---------

The floorplan is applied by ``scripts/floorplan.py``, a script that
nextpnr-ecp5 runs before placement. It constrains the fabric cells of the
receive lines to regions beside their PHY banks, because each line's capture,
MAC, decoder and reorder-buffer write side run on that PHY's receive clock.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x, y)
     - Cells
     - EBR sites
   * - left lines
     - 1 to 50, 28 to 94
     - lines 0 and 1
     - rows 46, 70 and 82, 21 a row
   * - right lines
     - 76 to 125, 28 to 94
     - lines 2 and 3
     - rows 46, 70 and 82, 20 a row

The regions span rows 28 to 94, which cover the I/O rows of banks 6 and 3
and the three EBR rows that hold the lines' reorder buffers (16 EBRs a
line, 32 a side). Their inner edges at x = 50 and x = 76 leave the centre
columns to the merger and the engine. The SRAM PHY needs no region,
because its registers are in the I/O cells at the pins. Only the DQ
enable flip-flop is in the fabric (see I/O timing, SRAM).

The engine, merger, formatter, TX MACs and host are not constrained. Regions
for the engine along the top and for the merger and formatter in the centre
made the static placer's legaliser run for over 25 minutes, and the heap
placer failed to place a carry chain, so they were removed. Boxes of 22 by
24 tiles for each output shard beside its transmit pins fared the same. The
strict legaliser searches for a free bel at random around the cell's
analytic position, so a cell left far from its small box probably takes
thousands of tries (read from the placer's source, not measured). With the boxes inside the line regions
it had not finished after 38 minutes on seeds 1 and 2 (run 10), and with
the boxes cut out of the line regions it had not finished after 8 and 18
minutes (run 11), where it otherwise takes a few minutes. The placement pictures of each full run are in the run records.

.. figure:: ../runs/pnr-14-placement.png

   Placement of run 14, the release run (commit 89d62f4, seed 2). Lines 0
   to 3 are red, green, yellow and blue, the merger orange, the engine
   purple, the formatter cyan, the transmit MACs magenta, the host lime,
   the SRAM PHY pink, the time base teal and other cells grey.

In the release run the placer put the engine along the top edge, beside
the SRAM data pins in banks 0 and 1, without a region. The lines stay
inside their regions, and the merger and transmit MACs fill the centre.
Each run record in ``runs/`` keeps its own picture.

Configuration flash
-------------------

The board falls back to a golden image when an upgrade fails to
configure. The ECP5 dual-boot scheme does this without any logic in the
design (*ECP5 and ECP5-5G sysCONFIG Usage Guide*, dual-boot section). The
device loads the primary image from flash address 0. If that image fails
to configure (for example a CRC error or an erased slot), it reads the
jump table in the last 256 bytes of the flash and loads the golden image
from the address there.

.. list-table::
   :header-rows: 1

   * - Flash address
     - Contents
     - Written by
   * - 0x000000 to 0x1FFFFF
     - primary image, the field upgrade of this design
     - every upgrade
   * - 0x200000 to 0x3FFFFF
     - golden image
     - once, at manufacture
   * - 0x400000 to 0xFFEFFF
     - unused
     -
   * - 0xFFF000 to 0xFFFFFF
     - sector with the jump table to 0x200000
     - once, at manufacture

The flash is a 128 Mbit part (assumed). An uncompressed
LFE5U-85F image is 1,927,725 bytes, so it fits the 2 MB primary slot
without compression. An upgrade must erase and write only the 32 sectors of
64 KB from 0x000000, because the golden image and the jump-table sector
must never be touched.

You pack the upgrade image with:

``ecppack --compress --freq 38.8 gmd_top.config gmd_top.bit``

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
     - Used
   * - ``--compress``
     - compresses the frame data, which shortens the load and leaves more
       of the slot free
     - yes
   * - ``--freq``
     - sets the master SPI clock that the device switches to once it has
       read this setting from the image. Accepted values are 2.4, 4.8,
       9.7, 19.4, 38.8 and 62.0 MHz
     - 38.8 (flash rating assumed)
   * - ``--spimode``
     - switches the load to dual or quad SPI read (``dual-spi``,
       ``qspi``) or fast read
     - no. Quad read needs the flash's quad-enable bit, and standard read
       works on every flash
   * - ``--bootaddr``
     - sets the next boot address and enables multi-boot, so that a
       PROGRAMN pulse or refresh loads the image at that address
     - no. Dual-boot fallback uses the jump table, not the primary
       image's boot address
   * - ``--background``
     - enables background reconfiguration
     - no

The golden image and the jump table are written at manufacture, from the
file that ``make flash`` builds (see Manufacturing flash map).

What was checked: the installed ecppack (Project Trellis 1.4) accepts the
options above and rejects an unknown ``--freq`` or ``--spimode`` value. A
small test design for the LFE5U-85F packed to 1,927,725 bytes plain and
280,377 bytes with ``--compress``. An ``ecpmulti`` file for a 128 Mbit
flash, with two images and ``--golden`` at 0x200000, placed the first
image at 0, the golden image at 0x200000, and in the last 256 bytes a
jump table that issues an SPI read (0x03) at 0x200000. With a single
image and ``--golden``, the installed ``ecpmulti`` stops with an internal
error, because it wants at least one ``--address``. What was not
checked: the fallback on a board, the jump-table format against the
vendor's deployment tool, and whether the golden image needs its own
options. These need a board and stay open.

Manufacturing flash map
~~~~~~~~~~~~~~~~~~~~~~~

``make flash`` builds the image that is programmed into the flash at
manufacture, and the file that a field upgrade writes. It takes the
committed seed's bitstream from ``make pnr``
(``build/pnr/seed<N>/gmd_top.bit``) and uses it as both the golden image
and the upgrade image. ``scripts/release/flash_map.py`` lays out the
images itself and does not call ``ecpmulti``. The installed ``ecpmulti``
repacks each input with its own options, and the run 9 bitstream repacked
that way takes 2,231,383 bytes, so ``ecpmulti`` cannot place the golden
image at 0x200000 and stops with an address error.

The flash is taken to be a 128 Mbit SPI NOR part (assumed) with 64 KB
erase sectors and 4 KB subsectors, 256 sectors in all. Each image is
placed 256 bytes after the start of its slot, behind 0xFF bytes, as
``ecpmulti`` places its images, because the first bytes read from some
flashes after power-up are not reliable.

.. list-table::
   :header-rows: 1

   * - Address
     - Length
     - Sectors
     - Contents
   * - 0x000000
     - 2 MB
     - 0 to 31
     - upgrade image (256 bytes of 0xFF, then the bitstream)
   * - 0x200000
     - 2 MB
     - 32 to 63
     - golden image, laid out the same way
   * - 0xFFF000
     - 4 KB
     - part of 255
     - jump table in the last 256 bytes, from 0xFFFF00

The jump table is a short bitstream: 16 bytes of 0xFF, the preamble
(FF FF BD B3), four 0xFF bytes, a write of 0 to control register 0 (0x22),
and the jump command (0x7E) followed by a standard SPI read (0x03) of the
24-bit address 0x200000. The rest of the 256 bytes is 0xFF. The CI test of
the script compares these bytes with the table that the installed
``ecpmulti`` writes for the same golden address.

The slot size follows from the largest image. An LFE5U-85F bitstream
without compression is 1,927,725 bytes, so with its lead-in it needs 30
sectors and fits the 32-sector slot whether or not it is compressed. The
compressed bitstream of the release run (run 14, commit 89d62f4, seed 2)
is 1,540,366 bytes, 1,540,622 with the lead-in, so an upgrade erases and
writes sectors 0 to 23 and leaves 8 sectors (512 KB) of its slot free.

The script fails, and prints each reason, when any of these holds:

* the bitstream is missing, has no ECP5 preamble in its first 4 KB, or
  does not carry the LFE5U-85F IDCODE (0x41113043),
* a slot lies outside the flash or overlaps another slot or the
  jump-table sector,
* an image is larger than its 2 MB slot,
* the sectors that the upgrade erases reach outside sectors 0 to 31,
* the golden image is not found at its slot, or the jump table is not in
  the last 256 bytes,
* the flash after a simulated upgrade (its sectors erased, then written)
  differs from the manufacturing image anywhere from 0x200000 up.

.. list-table::
   :header-rows: 1

   * - File in ``build/flash/``
     - Contents
   * - ``gmd_flash.bin``
     - the whole 16 MB flash for the programmer, 0xFF where unused
   * - ``gmd_upgrade.bin``
     - the upgrade slot's contents, padded with 0xFF to whole sectors, to
       be written from address 0 after erasing those sectors
   * - ``flash_map.txt``
     - the three regions with the bytes that each one uses

The script takes the bitstream as ``scripts/pnr.sh`` packs it
(``--compress --spimode qspi --freq 38.8``), which differs from the
packing command given above in ``--spimode``. Which of the two the board
needs, and whether the golden image should be packed without quad read
because the jump table reads it with the standard read command, is not
checked and needs a board.

Model checking
--------------

The state engine reads a slot and writes it back several cycles later
while other operations on the same slot are in flight, and the
per-instrument sequence rules decide what leaves and when. Both are
checked with rumur at the smallest size at which requests collide, and
``make model`` runs them outside CI.

.. list-table::
   :header-rows: 1

   * - Model
     - What it covers
     - Checks
   * - ``model/murphi/protocol.m``
     - one instrument on the A and B lines of a venue, absent or in the
       table at the start, four updates and one snapshot message with any
       ``S`` and a stamp up to one update later, LIST_CAP 3, a pool of 2, a timer queue of 2 and recovery
       enabled: in order, duplicates, gaps, late records, timer expiry,
       list cap, pool full, a full timer queue, and every row of the
       snapshot table
     - no update twice, consecutive sequences except after a notice,
       deferred records right after their fill, the per-line accounting
       identity, no record left pending once the lines stop, the recovery
       flag set exactly while content is lost, a snapshot that is new
       enough never discarded while content is lost, the snapshot right
       after its notice and continuing the sequence, a flush freeing only
       what the notice covers
   * - ``model/murphi/pipeline.m``
     - the engine pipeline cycle by cycle with a ring of 4, 3 recent
       decisions, a 2-cycle SRAM latency, five keys over five slots (three
       sharing a home slot) with a probe limit of 4, four messages (one of
       them may be a snapshot of key 1 or 4) and gap-timer expiries: the
       issue, scan and stream, reads dropped past the end of a scan, scans
       sent back to the stream, followers, writes first on the bus, the
       pool, the recovery flag in beat 0, the snapshot's flush, and only
       the stalls and bypasses listed under Pipeline
     - slot ownership, every decision seeing the newest content of each
       slot it looks at (against a ghost copy of the table), operations on
       a slot taking effect in acceptance order, a refusal only when every
       probe slot holds another key, no deadlock, the ring draining once
       the inputs stop, every snapshot judging the newest recovery flag
       and a snapshot discarded as not found only when its key is in no
       slot

Both models pass, the protocol model with erratum E10 applied, and
``make model`` writes their state counts and run times to
``model/murphi/RESULTS``. The pipeline model passes with 3 recent
decisions for its ring of 4 and fails with 2, so a table one entry smaller
than the ring is enough there and one entry smaller than that is not. The design's 8 for a ring of
8 keeps one entry spare. The model also passes without follower marking,
because the lookup by key finds the decision ahead on the same key, so
followers save SRAM reads but are not needed for correctness at this size.
Both models were also run with planted faults, and each fault was caught.
With snapshot recovery added, both models pass and found no fault in the
rules. The protocol model showed that a pending run, or a reason-5 notice,
behind a snapshot needs a venue whose snapshots lag their stamp (see
Snapshot operation). The run record ``runs/murphi.md`` gives the figures,
the decisions the models take where the rules are open, and what each
model leaves out (shard moves, ECC, the hash stages, the 13-bit timer tag,
the SNAPSHOT_RECOVERY register, the pool sweep and the design's full sizes
among them), which the engine testbench must cover. Six counterexamples
are kept as engine testbench cases in ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - What it shows
   * - ``murphi-late-copy-of-pending.txt``
     - protocol model, rules as first written
     - a late B copy of a pending update must count as a duplicate, not a
       gap discard (erratum E10)
   * - ``murphi-expiry-during-update.txt``
     - earlier pipeline model (in-flight table), expiry issued without the
       in-flight compare
     - an expiry and an update on one slot take effect in either order and
       lose nothing
   * - ``murphi-probe-collision.txt``
     - earlier pipeline model (in-flight table), stall on an undecided
       entry removed
     - back-to-back inserts on colliding keys each find their own slot
   * - ``murphi-snapshot-behind-gap.txt``
     - pipeline model, snapshot decided without the table of recent
       decisions, and table entries without the recovery flag
     - a snapshot right behind the update or expiry that sets its flag is
       taken (design review S1)
   * - ``murphi-snapshot-after-late-notice.txt``
     - protocol model, late notice without the recovery flag
     - a late notice sets the flag, so the next snapshot is taken (design
       review S4)
   * - ``murphi-snapshot-flush.txt``
     - protocol model, flush past ``S``, ``E`` not moved, no pending run
     - a flush frees only what the snapshot covers, and the run behind it
       follows

The pipeline model of release 1.2 keeps the pipeline above and adds two
walker contexts, one a shard, with walks of any length started by a fill,
an expiry, a full timer queue and a snapshot flush. It takes the
completions first on the SRAM write path but after every write-back of
their slot, the completion entries with their hold, the wait of a context
for its held entry and the re-read that releases it (V1), the same-key
wait, the walk-open slot at the end of a scan and one double-bit error in
beat 0. It checks slot ownership, the data every decision sees, the order
of each key's records in its shard and that the ring drains and every
walk completes once the inputs stop. On commit 29725d3 ``make model``
passes the pipeline model in 1,283,820 states and 150.0 s and the
protocol model in 2,049,974 states and 45.1 s, with 3 verifier threads.

``make model-planted`` ran its 97 entries in 33 min 23 s, and every one
gave its expected verdict. Ten planted bugs of release 1.2 are caught:

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Caught by
     - States
   * - completion written into the shared table of recent decisions (W1)
     - two keys in one slot
     - 139,988
   * - no same-key wait (W2)
     - stale slot content
     - 4,520
   * - walk-open slot not taken at the end of a scan (W3)
     - completion over another key's slot
     - 15,209
   * - completion ahead of a write-back of its slot (V2)
     - completion overtakes a write-back
     - 9,805
   * - no re-read for a held entry (V1)
     - pipeline stuck
     - 53,396
   * - a context completes over its held entry
     - stale slot content
     - 232,048
   * - completion entry released at once
     - records out of sequence
     - 18,543
   * - table entries of the slot not rewritten by the completion
     - stale slot content
     - 5,231
   * - re-read keeps the read that returns in its cycle
     - beat 0 out of probe order
     - 141,805
   * - a walk requested while its context is busy
     - SRAM behind the ghost
     - 9,839

Four covers are not reached, each for a reason that ``plant.py`` gives.
The model has a ring of 4, 3 recent decisions and two contexts over 5
slots and 5 keys, and it leaves out the walker's pool reads and chain
frees, the output blocks and skip entries, the gap-timer reservation with
its fill and void (every walk in the model empties its list), the
pool-full wait, the list cap, WALK_DROP, uncorrectable link words, the
pool sweep, shard moves, resets and the count of 8 decisions. The engine
and pool testbenches must cover these.

Its first two counterexamples gave the rules of V2 and V1, and the third
and fourth changed the rules again:

* Finding 3. Once a completion entry is released, the table of recent
  decisions can still hold the entry of the decision that requested the
  walk, with the list from before the walk, and the key's next update
  takes it and leaves out of sequence. The completion must therefore also
  replace or hide the table entries of its key and slot (see Completion).
  The engine hides them.
* Finding 4. A scan finds its own slot, beat 0 of that slot then takes a
  double-bit error, and an older operation in the ring is recovered into
  it. The younger operation then decides from its earlier read and writes
  over the recovered key. A found end slot that the table shows under
  another key must send the operation back to probe 0. This applies to
  release 1.1 too. The engine follows the rule (see Uncorrectable beats).

The model's counterexamples of release 1.2 are kept as seven more engine
testbench cases in ``tests/cases/``. The engine testbench runs each as a
test of its own with the case's sweep of offsets, and checks the slot in
the SRAM beside the shard records and counters. The results of each are in
the table.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
     - Engine testbench test
   * - ``murphi-completion-behind-write-back.txt``
     - a flush that sends nothing completes after its own write-back (V2)
     - ``flush_write_back``, passes since 61fb4cf, because the walker
       sets the recovery flag of a declaration by the venue of the list's
       head
   * - ``murphi-walks-back-to-back.txt``
     - two walks on one context within a few decisions never stop the
       engine (V1)
     - ``walks_back_to_back``, both parts, with the second fill 0 to 8
       cycles later, passes
   * - ``murphi-stale-walk-entry.txt``
     - an update after an expiry walk on an idle engine takes the
       completion's content, not the expiry's table entry (finding 3)
     - ``stale_walk_entry``, the update from 12 cycles before to 12 after
       the completion and 10,000 after, passes; the ``hide`` test runs the
       case at every ``d`` and fails on an engine copy without the hide
   * - ``murphi-found-slot-recovered.txt``
     - a found slot that another key was recovered into is scanned again
       (finding 4)
     - ``found_slot``, the error 2 to 13 cycles after the owner's read
       returns and before the scanner's read 32 cycles after it; the
       ``found`` test runs it with 16 other keys ahead of the snapshot,
       because with only the two inserts decided the table of 8 still
       shows the slot under its owner and no recovery takes place; both
       pass since 8732761, where ``found_slot`` reads SNAPSHOT_DISCARDS on
       the snapshot's line
   * - ``murphi-completion-pushes-insert.txt``
     - completions between two inserts on one home slot push no decision
       out of the table (W1)
     - ``pushes_insert``, G - F from 2 to 160 cycles in steps of 6, passes
   * - ``murphi-update-during-run.txt``
     - an update of an instrument whose run is walked waits for the
       completion (W2)
     - ``update_during_run``, the run of 100 and runs of 1 with the update
       1 to 12 cycles after the fill, passes
   * - ``murphi-unreadable-walk-slot.txt``
     - no key is recovered into a slot whose walk is open or whose
       completion came after the scan's read (W3)
     - ``unreadable_walk_slot``, the scan 0 to 1,200 cycles after the
       error and its read in each of the 12 cycles before the completion,
       passes

The test ``drop_write_back`` adds the V2 case with a drop: an update that
recovers its own slot after a lost beat 1 drops a one-word list behind 0
to 7 inserts, and 0 to 44 cycles before three completions of other shards
take the write path, and the slot must end with an empty list. It passes.
In the built engine the decision that requests a WALK_DROP writes nothing,
so the completion is the slot's only write, and a flush's walk waits for
its block, so neither case reaches the order that V2 forbids.

Known issues
------------

.. list-table::
   :header-rows: 1

   * - Issue
     - Reason
   * - Release 1.2 (walker, output-queue reservation, completion entries
       and gap-timer reservation) is not released: state_clk is not met
       and the latency spread exceeds 100 ns.
     - Every CI session matches the model (67 in the CI run of a clean
       clone of bc5ae99). Three place-and-route runs of fixes (runs 18 to
       20, ``runs/pnr-18.md`` to ``runs/pnr-20.md``) reach 79.83 to 85.98
       MHz state_clk against 90, with about 10 ns of routing in each worst
       path. In the rate sessions on 198f9c9, records behind trains of
       pending-list inserts are written up to about 180 ns late, a cause
       that Fixed release delay does not list, so the spread of the
       release 1.2 definition is 184 and 198 ns. See Release runs beside
       the sequencer.
   * - In release 1.2 a same-key wait, a wait for a walker context and a
       pool-full wait hold the sequencer, so records of every shard behind
       them are written after their release time.
     - Decisions stay in acceptance order (design review W2). Each wait is
       counted, and the rate sessions report the lateness it causes. See
       Order of decisions.
   * - In release 1.2 a timer push or reservation is refused as full,
       where release 1.1 and the reference model take it, when the 2,048
       places of the timer queue are all taken.
     - Void entries keep their places until they reach the head. It needs
       more than 1,024 void entries behind the oldest entry while the
       queue is close to full, so more than 1,024 walks that empty their
       lists within one gap timeout. See Gap-timer entries.
   * - The literal latency reading (2 us and 100 ns with the engine wait
       included) is not met.
     - The engine decides one message at a time, 3.1 us for the 36
       messages of a full packet. See Wait for the engine.
   * - Two keys far from home close together leave later than the fixed
       delay.
     - One probe stream serves them in turn. See Fixed release delay.
   * - A third loss in beat 0 while one pool sweep runs and another waits
       leaves its list in the pool until a state-domain reset, and its
       records are in no counter.
     - The pool holds one waiting sweep request. See Pool sweep.
   * - The snapshot rate and cycle time are assumed.
     - No venue feed is named. See Snapshot recovery.
   * - A key whose slot is taken by another key's recovery restarts with
       FIRST but without a gap notice.
     - Its own state was lost in the same beat. See Uncorrectable beats.
   * - Flash fallback not tried on a board.
     - No board. See Configuration flash.
   * - The I/O budgets rest on assumed figures, and the RGMII transmit
       margin is 0.1 ns.
     - No board, PHY or SRAM is named, and the data sheet's interface
       figures were not read. See I/O timing.

Errata
------

The items below correct or complete *Data formats and unit interfaces* and
*Processing rules*. Until those chapters carry them, this table rules for
the items it lists. Each is marked where it applies, here or in *Interface*.

.. list-table::
   :header-rows: 1

   * - Erratum
     - Chapter and section
     - As written
     - Correction
   * - E1
     - Data formats, SPI protocol
     - MISO changes on the falling edge of SCLK.
     - MISO changes 66.7 to 110 ns after the rising edge that ends the
       previous bit. A change triggered by the falling edge seen through
       the synchronizer arrives after the next rising edge at 7.5 MHz.
       ``gmd_spi_slave`` works this way.
   * - E2
     - Processing rules, Merge, and Data formats, record field ``hold``
       and Unit interfaces
     - Hold and watermark timeout are counted from the cycle the record
       became the head of its line.
     - Adopted: both are counted from the state-domain time at which the
       record's packet became readable, which ``gmd_reorder`` passes to
       ``gmd_merger`` on ``head_stamp`` (39 bits a line, see Merge).
       *Processing rules* carries the change. The ``hold`` field and the
       reorder-buffer interface in *Data formats and unit interfaces* still
       read the old way, and this row rules for them.
   * - E3
     - Data formats, Register map, LIST_CAP, and Processing rules,
       Instrument state engine
     - No upper limit, and an operation waits for room for LIST_CAP + 3
       records.
     - Adopted: the register holds at most 253, and a larger write is
       stored as 253, because one operation needs room for LIST_CAP + 3
       records in a 256-record queue. A LIST_CAP of 0 or 1 declares every
       gap at the first update beyond it. *Interface* (LIST_CAP), Pool,
       caps and timers above, and the register map of *Data formats and
       unit interfaces* carry the rule.
   * - E4
     - Data formats, Register map, GAP_TIMEOUT_US
     - At most 500,000, with no behaviour for larger values.
     - A value above 500,000 is stored as 500,000, as the register file
       does.
   * - E5
     - Data formats, Register map, OFFSET_LO and OFFSET_HI
     - No rule for a 64-bit value written as two words or changed during a
       packet.
     - Adopted: OFFSET_LO is held in the register file until OFFSET_HI is
       written, and both words are then delivered together, so you write
       OFFSET_LO first. A reset of the line or of reg_clk between the two
       writes leaves the old offset in force. The decoder takes the offset
       and layout at the first payload byte of a packet and keeps them to
       the end of the packet. *Interface* (Line settings, Requests that
       meet) and *Data formats and unit interfaces* (Normalized timestamp,
       Register map) carry the rule.
   * - E6
     - Data formats, Register map, SHARD_DATA
     - The table resets to ``index[1:0]``, with no read value.
     - Adopted: a read of SHARD_DATA returns the last value written
       through it, not the table entry. Only the power-up reset sweeps the
       table, so the host's entries survive a state-domain reset, and the
       power-up sweep overwrites any host write to an entry it has not
       reached yet. *Interface* (STATUS, SHARD_DATA, Requests that meet),
       Shards and Resets above, and the register map of *Data formats and
       unit interfaces* carry the rule.
   * - E7
     - Data formats, Counters
     - The identity holds when the engine is drained.
     - Drained means that no record is in the engine pipeline or the pool
       (POOL_IN_USE reads 0).
   * - E8
     - Data formats, Register map, LINE_CONFIG
     - Bit 0 enables the line, with no further rule.
     - A disabled line filters every frame that passes the preamble,
       length and FCS checks, and counts it in FILTERED. For the merge it is
       a silent line. ``gmd_top`` works this way.
   * - E9
     - Data formats, Register map, TIME_SECONDS, and Processing rules, Time
       base
     - A write arms the load, and every delivered value is reloaded when a
       domain leaves reset.
     - The arm is an event, not a value. The reload after a tx_clk reset
       restores TIME_SECONDS but does not arm it, so a stale second is
       never loaded. You write TIME_SECONDS again after a tx_clk reset. The
       register file works this way.
   * - E10
     - Processing rules, Instrument state engine
     - The rows ``LATE, s = E`` and ``LATE, s > E`` come before
       ``s > E, s already pending``.
     - Check ``s > E, s already pending`` before the LATE rows. Otherwise
       a late A/B copy of a pending update counts in GAP_DISCARDS although
       its original is still to be released, which breaks the count of
       duplicates. The protocol model found it. Adopted: the processing
       rules have this order, and the engine asks the pool's read-only
       LOOKUP command before it decides a LATE update with ``s > E``.
   * - E11
     - Processing rules, Instrument state engine, row ``key not found,
       LATE``
     - Insert with ``E = s + 1``, send the late notice and discard, with no
       word on the last gap.
     - Also set the last gap to ``(s, 1)``, as the row ``LATE, s = E``
       does, so that the other copy of that update counts in GAP_DISCARDS.
       Any other insert sets the last gap length to 0. The protocol model
       takes this decision.
