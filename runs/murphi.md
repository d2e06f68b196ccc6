# Murphi models of the state engine

Two rumur models check the instrument state engine. The protocol model
(`model/murphi/protocol.m`) follows one instrument through the table of
*Processing rules*, *Instrument state engine*, with records arriving on the
A and B lines of one venue in any order, with loss and late marking. The
pipeline model (`model/murphi/pipeline.m`) runs the engine pipeline of the
specification, section State engine, one state_clk cycle per step: the ring
of operations, the issue reads, the scan, the stream, the table of recent
decisions, the write-back with bus priority, the pool and the gap-timer
expiries.

## Running the models

You run both with `make model`, which installs the rumur Debian package
first if it is missing. Each model is translated by rumur with 3 verifier
threads (`MODEL_THREADS` sets another number), compiled with `gcc -std=c11 -O2 -mcx16` and run under a 300 s
limit by `model/murphi/check.sh`, which writes one line per model to
`model/murphi/RESULTS`. A model is PASSED only when the verifier explores
the whole state space and prints `No error found`. A missing tool, a
rejected model, a compile error, a time-out or a log without a state count
gives FAILED. The verifier logs and any counterexample trace are placed in
`build/model/`.

`make model-planted` runs `model/murphi/plant.py`, which applies each
planted bug and each reachability cover to a copy of a model under
`build/model/planted/`, runs it, and checks the verdict and the message. It
ends with the line `N passed, N failed`. You can run single entries with
`python3 model/murphi/plant.py model/murphi DIR NAME...`.

Tools: rumur v2025.02.02-1 (Debian package), gcc 12.4.0.

## Results

The figures of release 1.1 are in section Snapshot recovery below. Those
of release 1.0 were:

| Model | Size | States | Time (s) | Result |
|---|---|---|---|---|
| pipeline | 5 keys, 5 slots, probe limit 4, ring of 4, 3 recent decisions, 4 messages, latency 2 | 566,513 | 54.4 | PASSED |
| protocol | 1 instrument, updates 1 to 5, LIST_CAP 3, pool of 2, timer queue of 2 | 1,746,496 | 34.9 | PASSED |

```
# Written by model/murphi/check.sh: model, verdict, states, seconds
pipeline PASSED 566513 54.4
protocol PASSED 1746496 34.9
```

These come from `make model` on the models of commit 2da0d1b, with a load
average near 20 on the shared machine. The pipeline run spent 30 s on the
state space and the rest on the liveness property. With six updates the
protocol model had 21,454,898 states and took 297 s with 15 verifier
threads, so it keeps five. The earlier pipeline model, which followed an
in-flight table with a stall on undecided entries, is replaced.

| Pipeline model | States | Time (s) | Verifier threads |
|---|---|---|---|
| in-flight table, 3 keys, 5 messages (before) | 1,701,694 | 41.2 | 15 |
| ring and recent decisions, 5 keys, 4 messages (now) | 566,513 | 54.4 | 3 |

## Protocol model

Each of the five updates is sent on both lines. The merger takes the copies
in any order, and at any point the lines can stop, which loses every copy
still on them. A copy lost early behaves as one that is never taken, so
this one rule covers every pattern of loss. A copy older than the newest
update already taken is always LATE, and any other copy may be LATE as well, because other
instruments can have moved the released timestamp past it. The merger drops
a copy when it matches the last record taken from the other line, and a
separate rule lets another instrument's record come between them. Every
push to the gap-timer queue may find the queue full, because the queue is
shared by all instruments.

| Check | How |
|---|---|
| no update released twice | error on a second release of a sequence |
| released sequences consecutive | every update and every gap notice must start at the sequence that follows the last output |
| deferred records follow their fill | a deferred release must come after an update or notice of the same operation |
| released on arrival in timestamp order | an update released on arrival is never older than the newest taken |
| per-line accounting | taken minus released, duplicates and gap discards equals the records the line has pending, after every step |
| duplicates counted as duplicates | a copy of a released or pending update must never count as a gap discard |
| unexpected message | an update that no row matches, a timer expiry for a key not in the table, a gap notice of length 0, or a declared gap with nothing pending is an error |
| no deadlock | from every state, a state is reachable in which nothing is pending or a copy is still on a line, so once the lines stop the timers alone drain the list |

The model leaves out refusals, shard moves, the 65,535 saturation of the gap
length, the 32-bit serial wrap and the 13-bit timer tag (tags hold the whole
expected sequence). Timestamps are represented by sequence order, and
heartbeats, the watermarks and the reorder buffer are replaced by the free
arrival order above.

## Pipeline model

Keys 1 to 3 hash to slot 0, in a table of 5 slots with wrap-around and a
probe limit of 4. Key 4 is already in slot 1 and key 5 in slot 3 when the
model starts, so a scan from slot 0 can pass all four probe slots and be
refused while slot 4 is free, and keys 1 to 3 race for slots 0 and 2. The
merger offers 4 messages on keys 1 to 4. The ring holds 4 operations, the
table of recent decisions 3, and a new message is a follower when its key
is in the ring or in the 2 newest recent decisions. Read data return 2
cycles after the command, enough for a stream read to be issued past the
end of a scan and for writes to land between the beat reads of one slot
(see the covers below). A pool command takes 2 cycles, the least that
holds the next decision for a cycle.

A slot holds its owner and the pending count (0 to 2) in beat 0 and the
expected sequence in beat 1. A message is compared with E only at its
decision, so the model chooses its kind there (s = E, s > E or s < E).
An in-order update releases the whole pending list, and a declared gap
moves E past it.

| Step | In the model |
|---|---|
| acceptance | one operation a cycle enters the ring, an expiry or a message, either first when both wait |
| issue | the oldest entry not yet issued reads beat 0 and beat 1 of its home slot and then of the next slot, four bus commands (an expiry reads its own slot only). Reads are never stopped for a decision |
| scan | a returned beat 0 is checked in probe order and used by a decision from the next cycle. Probes 0 and 1 come from the issue |
| stream | one entry at a time, the oldest that asks, reads beat 0 of one probe a cycle from probe 2 until its scan ends or probe 3 is read, then beat 1 of a slot found past probe 1 |
| reads past the end | a beat 0 that returns after its scan has ended is dropped |
| decide | the oldest undecided entry, once its issue reads are sent, its scan has ended and its beats are in (a follower at once). The shard queue can lack room in any cycle, which holds the decision, and a pool command holds the next decision until it ends |
| recent decisions | every decision but a refusal and a return to the stream is added. A message takes the newest entry for its key, an expiry the newest for its slot. An empty slot that the table shows taken sends the scan back to the stream from the next probe, with a new generation, or refuses it at probe 3. A follower without an entry for its key streams from probe 0 |
| write | the oldest decided entry writes both beats, first on the bus. The write of a pool operation waits for the pool. Entries leave the ring from its head once their write is issued |
| timers | a one-entry queue, pushed when a list becomes non-empty, with a deadline that can pass in any cycle. A push to the full queue declares the gap at once |

The checks compare every decision with a ghost copy of the table that is
updated at each decision, in acceptance order.

| Check | How |
|---|---|
| slot ownership | an insert into a slot that the ghost shows taken, or of a key that the ghost already holds, is an error. In both the ghost and the SRAM a key holds at most one slot |
| newest content | the content a decision uses, after the recent-decisions lookup, must equal the ghost's slot, and every slot its scan passed must hold another key in the ghost |
| acceptance order | only the oldest undecided entry is decided and writes go in ring order (both checked). After the last pending write of a slot, and whenever the ring is empty, the SRAM equals the ghost |
| refusal | a key is refused only if the ghost shows all 4 of its probe slots held by other keys |
| no deadlock | a cycle in which the shard queue has room, the ring is not empty and nothing moves is an error |
| drains | from every state, a state with an empty ring, no offer, no timer and an idle pool is reachable (liveness) |

The model leaves out the hash stages (the follower compare and the entry
into the ring happen in the acceptance cycle), the stream pick and the
readiness that the RTL takes a cycle ahead from flip-flops, the table
sweep, the quotient compare (keys are compared whole), uncorrectable
beats and lost slots, LIST_CAP, a full pool, counters, shard moves, record
content and the 13-bit timer tag (tags hold the whole E). It drops the
reads of an entry that leaves the ring, which assumes that every read
return is tagged with its entry and generation, so that a reused ring
entry never takes a return meant for the operation before it.

## Pipeline result

The model passes with 3 recent decisions for a ring of 4. With 2 it fails.
The shortest counterexample (single-threaded search, 216,424 states) has
four messages: a gap on key 4, the update of key 4 that fills it (a
follower), an insert of key 1 and a follower on key 1. The gap pushes a
timer, and its expiry enters the ring and reads slot 1 before the fill is
written. The two decisions on key 1 then push both decisions on key 4 out
of a table of 2, so the expiry takes its read as current and would declare
a gap that is already filled:

```
decision saw stale slot content
```

Between the read of an operation and its own decision there are at most
as many decisions as the other entries of the ring, so a table of one
entry fewer than the ring is enough, and one entry fewer than that is not.
The design's table of 8 for a ring of 8 keeps one entry spare. This was
checked for a ring of 4 only.

Without follower marking the model still passes (876,377 states), because
an operation on the same key finds the decision ahead of it by key in the
table. Follower marking saves SRAM reads and is not needed for
correctness at this size. A variant in which an entry leaves the ring as
soon as it is done, ahead of older entries, also passed on the first
version of this model (972,226 states). The model's writes wait at most a
few cycles, so this does not show that such freeing is safe in the
design, and the model keeps freeing from the head.

## Finding: late copy of a pending update

With the rows in the order of the rules as written, the protocol model
stops after 5,265 states:

```
copy of a released or pending update counted as a gap discard
Rule "merger takes a record", line: line_t_1, s: 1, late: false, crowded: false fired.
Rule "merger takes a record", line: line_t_1, s: 4, late: false, crowded: false fired.
Rule "merger takes a record", line: line_t_1, s: 2, late: true, crowded: false fired.
Rule "merger takes a record", line: line_t_0, s: 4, late: true, crowded: false fired.
```

Update 4 is pending behind the missing 3 (2 came late and was covered by a
late notice) when its copy from the other line arrives marked LATE. The
merger does not drop the copy, because the last record taken from the
other line is 2. The row `LATE, s > E` matches before
`s > E, s already pending`, so the copy counts in GAP_DISCARDS while the
original is still to be released. The accounting identity still holds, but
the A/B duplicate is not counted as a duplicate. The row
`s > E, s already pending` must be checked before the two LATE rows. The
model has this order and passes. `tests/cases/murphi-late-copy-of-pending.txt`
replays the same situation at the engine input, with update 3 pending
behind a lost 2 and a late copy of 3 after 4 has been taken.

## Decisions

These points are open in the rules or the pipeline description, and the
models take them as follows.

| Point | Decision in the models |
|---|---|
| row order for a late copy of a pending update | `s > E, s already pending` before the LATE rows (above) |
| last gap after an insert | a LATE insert sets the last gap to `(s, 1)`, like `LATE, s = E`, so its copy counts as a gap discard. Any other insert sets the length to 0 |
| expiry against a waiting message | either may enter the ring first, and the model checks both |
| follower compare | against every message in the ring, decided ones included, and the 2 newest recent decisions |
| decisions that write nothing | a duplicate and a stale expiry add an entry to the table of recent decisions and leave the ring without a write when they reach its head |
| returned data | a returned beat is scanned at the end of its cycle, and a decision can use it from the next cycle |
| issue reads | all of them are sent even when the scan has already ended, and the decision waits until they are |
| restarted scan | every read of the earlier scan still in flight is dropped, the one returning in the same cycle included |
| follower sent back to probe 0 | it reads beat 1 of the slot it finds through the stream, probe 0 included |
| pool | one pool command at a time. It holds the next decision until it ends, reads go on, and the operation's write waits for its end |
| freeing ring entries | from the head of the ring only |

The 13-bit timer tag is not modeled. With GAP_TIMEOUT_US at its maximum of
500,000, a stale entry can meet a new gap whose E has the same 13 low bits
once the instrument has advanced E by a multiple of 8,192 within the
timeout (16,384 updates per second is enough), and that gap is then declared
before its own timeout. The reference model must use the same 13-bit
compare.

## Planted bugs and covers

Each planted bug is one edit to a copy of a model. Every bug below is
caught, and the follower row passes as explained above. The verifier is
multithreaded and stops at the first error, so the state count at a failure
changes from run to run, and a stale read can show as either of the two
messages.

| Bug | Model | Expected | Result |
|---|---|---|---|
| table of recent decisions one entry short (2) | pipeline | FAILED | stale slot content after 49,944 states |
| messages skip the lookup by key | pipeline | FAILED | stale slot content after 14,594 states |
| expiries skip the lookup by slot | pipeline | FAILED | stale slot content after 18,094 states |
| empty slot taken since the read not sent back to the stream | pipeline | FAILED | two keys in one slot after 8,724 states |
| follower marking removed, in the ring and in the table | pipeline | PASSED | 876,377 states, no error |
| refusal at probe 1 | pipeline | FAILED | refused with a free slot in reach after 1,391 states |
| the stream never granted | pipeline | FAILED | pipeline stuck after 46,467 states |
| an expiry never enters the ring | pipeline | FAILED | liveness violated after 202,838 states |
| LATE rows before `s already pending` | protocol | FAILED | gap discard of a pending copy after 5,443 states |
| no timer push when E changes | protocol | FAILED | liveness violated after 1,712,168 states |
| no pending run after a late notice | protocol | FAILED | pending update below E after 149 states |

The first two rows are bugs of the forwarding path, and the last three
pipeline rows show that the refusal, stuck and drain checks can fail.

The covers turn each row or hazard into an error and expect the model to
reach it. In the pipeline they are a follower, a follower marked from the
table alone, a follower of a refused key and one whose entry has left the
table (both sent back to probe 0), a scan sent back to the stream, the
reads it drops, a refusal, a stream read dropped past the end of a scan, a
recent decision newer than the data read (by key and by slot), a write
between the two beat reads of a slot, a declaring and a stale expiry, a
full timer queue, a full ring, an issue read while the pool is busy, a
decision waiting for the pool, a decision held for shard room and a key
placed at its third probe. The protocol covers are the rows of its table
(merger copy, late insert, in the last gap, duplicate, pending copy, LATE
at E, LATE ahead, pool full, list cap, full timer queue, timer expiry and
stale expiry). `make model-planted` on commit e8bd185 took 10 min 22 s
with a load average near 23 and ended with `42 passed, 0 failed` (the
comment above the pipeline model's constants was added during the run).

## What failed or was not checked

The first protocol run with the rows as written failed as described above.
The protocol model first lost each copy by its own rule. It passed with
12,942,154 states in 142 s in one run and 207 s in a later one on the
shared machine, too close to the 300 s limit. The single rule that stops
the lines gives the same reachable engine states and cut the run to the
figures above.

The first version of the new pipeline model offered the shard-room and
kind choices only when a decision was ready at the start of a cycle, but
scanned the returned data before the decision. A decision that became
ready within the cycle could then never be held or take another kind, and
the model had only 329,077 states. Returned data are now scanned after the
decision, so the guard sees exactly the decisions of the cycle. A version
with five messages from an empty table had 3,959,711 states and took 501 s,
over the limit, so the model uses four messages and starts with keys
already in the table.

The pipeline description was then refined (the issue reads two slots, a
scan sent back to the stream takes a new generation, followers are also
marked from the table, and a pool command holds only the decision), and
the model followed it. Its first run stopped with
`pipeline stuck with operations in the ring`. The read returning in the
cycle of a restart had already left the read pipeline, so the new
generation did not drop it, and it was taken as probe 1 of the new scan.
The stream never started, because the scan was then one probe ahead of
its reads. The model now drops that return as well. The RTL must do the
same, comparing the generation of every return with the operation's
generation after the decision of that cycle.

rumur's default deadlock check reports the drained end state, where the
clock no longer changes anything, so `check.sh` asks for the `stuck` check
and the pipeline model checks for a stuck cycle itself.

Not checked: the design's sizes (a ring of 8, 8 recent decisions, 32
probes, SRAM latency 6), the rule that a table one entry smaller than the
ring is enough for rings other than 4, freeing ring entries out of order,
the read tags that the model assumes, the 13-bit tag compare, refusal
counting, shard moves and ECC. These must be covered by the engine
testbench. The counterexample of the short table above is not yet an
engine testbench case.

## Snapshot recovery (release 1.1)

Both models were extended before the engine RTL of snapshot recovery, from
the rules of *Processing rules*, section Snapshot recovery, and the
specification, section Snapshot recovery. The models of commit f7b8cc8 pass.
Nothing in the rules had to change, but the protocol model showed when a
pending run can follow a snapshot (below), and the pipeline model fixed
three points that the rules leave open.

### Protocol model

The instrument gets one snapshot message with any `S` from 1 to 4. Its
stamp is `2k + 1` against the update stamps `2s`, so it was sent after
update `k`, and `k` is `S` or `S + 1`. A `k` of `S + 1` stands for a venue
that builds its snapshot from a copy of its state that lags by one update.
The merger takes the snapshot from either line, or marks it LATE, by the
rule that it applies to updates, and the other copy is dropped at once as
the A/B copy. Recovery is enabled. The snapshot goes through the table of
the rules row by row, with the flush, the last gap, the pending run and
the timer push that follow it.

| Check | How |
|---|---|
| flag | the recovery flag equals a ghost that every notice for lost content sets and every sent snapshot clears |
| snapshot taken | a snapshot that is not late, finds the key and has `S + 1 >= E` while content is lost must be sent |
| snapshot not sent for nothing | a snapshot sent while no content is lost is an error |
| snapshot in sequence | the snapshot comes right after its notice, continues at `S + 1`, and is never older than a record released before it |
| flush | a freed record must lie inside the snapshot notice, and each is counted on its own line |

With five updates and the snapshot, the model had explored 7 M states
when it reached the 300 s limit on one thread. With four updates, a lag of
up to three and both copies of the snapshot it had explored 3.5 M at the
limit, and with a lag of one it took 290 s for 3.2 M states. The model
keeps four updates, a lag of one and one copy of the snapshot. Four
updates cannot fill the pool of 2 or reach LIST_CAP 3 from an inserted
key, so the model now starts either without the instrument or with it in
the table at `E = 1`, and the covers show both rows again.

### Pipeline model

Beat 0 carries the recovery flag beside the owner and the pending count,
through the SRAM, the read returns, the writes and the table of recent
decisions. A declared gap (an expiry or a full timer queue) sets it. One of
the four messages can be a snapshot of key 1, which may be missing, or
key 4, which starts in the table and can recover. It is an operation like
an update, with the same follower marking, lookups and write-back, and its
kind (`S + 1 = E`, `S + 1 > E`, `S + 1 < E`) is chosen at the decision. A
taken snapshot with `S + 1 > E` frees the pending list through one pool
command. Snapshots of keys 2 and 3 are left out to keep the model under
the limit. With them it passed 1,424,899 states in 298.3 s on one thread.

| Check | How |
|---|---|
| newest flag | the flag a snapshot judges must equal the ghost's, ahead of the general stale-content check |
| not found | a snapshot discarded as not found, by an empty end or a scan past every probe, is an error while the ghost holds its key |

### Decisions

| Point | Decision in the models |
|---|---|
| snapshot that finds no key | decided at once, no write and no entry in the table of recent decisions, so it never makes an empty slot look taken |
| empty end slot taken since the read | a snapshot is not sent back to the stream, because it inserts nothing and an insert of its own key since the read is found by key |
| snapshot discarded on its own slot | an entry with the content unchanged, no write, as for a duplicate |
| flag of the venue | recovery enabled throughout. The register and its guard are not modeled |

The specification, sections Recent decisions and Snapshot operation, now
states the first three.

### Finding: a pending run behind a snapshot needs a lagging venue

With the stamp fixed at `2S + 1`, the covers of the run behind a snapshot
and of a reason-5 notice after it were never reached. Every pending record
above `S` is newer than the snapshot, so the merge takes it after the
snapshot, and the snapshot's flush always empties the list. The run
appears with a lag of one update, and the reason-5 notice after a snapshot
needs a list left pending behind the run, which takes a lag of two. The
specification records this, and the engine case
`tests/cases/murphi-snapshot-flush.txt` drives the run at the engine port.

### Results

| Model | Size | States | Time (s) | Threads | Result |
|---|---|---|---|---|---|
| pipeline, 1.0 (2da0d1b) | 5 keys, 4 messages | 566,513 | 54.4 | 3 | PASSED |
| pipeline, 1.1 | 5 keys, 4 messages, one may be a snapshot of key 1 or 4 | 1,009,839 | 205.5 | 1 | PASSED |
| protocol, 1.0 (2da0d1b) | updates 1 to 5 | 1,746,496 | 34.9 | 3 | PASSED |
| protocol, 1.1 | updates 1 to 4, one snapshot, lag up to 1, instrument present or not | 2,049,974 | 155.7 | 1 | PASSED |

```
# Written by model/murphi/check.sh: model, verdict, states, seconds
pipeline PASSED 1009839 205.5
protocol PASSED 2049974 155.7
```

These come from `make model` with `MODEL_THREADS=1` on the models of
commit f7b8cc8, one verifier thread because the machine was shared, with a
load average between 8 and 17. With the default of 3 threads the runs are
shorter.

### Planted bugs and covers

The new planted bugs, each on a copy of a model of commit f7b8cc8 with one
verifier thread:

| Bug | Model | Expected | Result |
|---|---|---|---|
| snapshot decided without the table of recent decisions | pipeline | FAILED | stale recovery flag after 741,182 states |
| table entries without the recovery flag | pipeline | FAILED | stale flag or content after 169,801 states |
| write-back without the recovery flag | pipeline | FAILED | SRAM behind the ghost after 172,051 states |
| late notice does not set the flag | protocol | FAILED | flag invariant after 16 states |
| declared gap does not set the flag | protocol | FAILED | flag invariant after 17 states |
| flush frees a record with sequence `S + 1` | protocol | FAILED | freed record outside the notice after 1,032 states |
| `E` not set to `S + 1` | protocol | FAILED | notice not at the next sequence after 1,380 states |
| snapshot sent as an update | protocol | FAILED | released sequence not the next one after 77 states |
| snapshot sent before its notice | protocol | FAILED | snapshot not continuing the sequence after 80 states |
| flag kept after a sent snapshot | protocol | FAILED | flag invariant after 77 states |
| no pending run after a snapshot | protocol | FAILED | pending update below `E` after 1,032 states |

Every one is caught. The new covers reach each row of the snapshot table in
the protocol model (late, not found, flag clear, stale, `S + 1 = E`, a
flushed record, the run behind the snapshot, a lagging snapshot, a
snapshot after a late notice, after an expiry, and right after a list-cap
declaration) and in the pipeline model a snapshot that finds the flag only
in the table of recent decisions (the case of design review S1), a
snapshot not found, one whose scan passes every probe, a flush and a
snapshot with `S + 1 = E`. The cover of a reason-5 notice after a snapshot
is listed as not reached (expected PASSED), for the reason above.

The entries of release 1.0 were run again on the models of f7b8cc8, one
verifier thread each. Every planted bug was caught and every cover reached,
except the follower row, which must pass. On one thread it reached the
300 s limit after 1.36 M states (876,377 states on the model of 1.0), so
it is not shown for the models of release 1.1. The 70 entries ran in four
invocations of `plant.py` on the final models, because the first runs
were stopped when the protocol model changed, and `make model-planted` was
not run in one piece. 69 of the 70 were as expected, the reason-5 cover
counted with its expectation of PASSED, and the follower row timed out.

| Entries | Expected | As expected |
|---|---|---|
| planted bugs of 1.0, pipeline (8) | 7 FAILED, 1 PASSED | 7, the follower row timed out |
| planted bugs of 1.0, protocol (3) | FAILED | 3 |
| new planted bugs (11) | FAILED | 11 |
| covers of 1.0, pipeline (19) | FAILED | 19 |
| covers of 1.0, protocol (12) | FAILED | 12 |
| new covers, protocol (12) | 11 FAILED, 1 PASSED | 12 |
| new covers, pipeline (5) | FAILED | 5 |

### Engine cases

Three counterexamples of the planted bugs are kept as engine testbench
cases, in the form of the earlier ones:

| Case | From | What it shows |
|---|---|---|
| `murphi-snapshot-behind-gap.txt` | pipeline, snapshot without the table lookup and table without the flag | a snapshot accepted right behind the update or expiry that sets its flag is taken |
| `murphi-snapshot-after-late-notice.txt` | protocol, late notice without the flag | a late notice sets the flag, and the next snapshot is taken (design review S4) |
| `murphi-snapshot-flush.txt` | protocol, flush past `S`, `E` not moved, no run | a partial flush, the run behind the snapshot and the stale timer |

No engine testbench runs them yet, because the engine RTL of snapshot
recovery is not built.

### What failed or was not checked

The first protocol version reached neither the pool-full nor the list-cap
row with four updates, and its two covers passed, until the start state
with the instrument present was added. The reason-5 cover still passes, as
explained above. The first plant runs were stopped and restarted each time
the protocol model changed, so every figure above is from the final
models.

Not modeled: the SNAPSHOT_RECOVERY register and its changes in mid-traffic,
a second snapshot, the snapshot's A/B copy in the engine (the merger drops
it), reason 4 and reason 6 with their flags, the recovered slot written with
the flag, the pool sweep, a lag of two or more, snapshots of keys 2 and 3
in the pipeline model, resets, and the 32-bit serial compare at a wrap. The
slot kept by a scan past an unreadable beat 0 (design review P14) is still
not in the pipeline model, because the model has no uncorrectable beats
and adding them would cost more states than the limit leaves. These must
be covered by the engine testbench and the `snap_` sessions.
