# Latency of every record

This run measures the latency of every update in the three long rate
sessions on the streamed-probe engine. It ran on an export of commit
8f02ab9 with `scripts/release/rates.sh --build build/rates`, which builds the
probed session testbench once and runs `rates_burst`, `rates_sustained` and
`rates_full` on it. The figures below come from `scripts/release/rates.py` of
the same commit.

## Method

The probe in `tb/unit/engine/rate_probe.sv` writes three kinds of line to
`engine.trace`: every acceptance by the engine (`a`), every record written to
a shard queue (`r`), and for every record the acceptance of the operation
that released it (`e`). `rates.py` joins them with the input frames and the
captured shard frames by line, packet sequence number and message index. For
each update it takes the end of the last byte of its packet at the receive
pins and the first byte of its record at the transmit pins, and takes out the
three waits of the specification (section Latency):

| Wait | Taken as |
|---|---|
| Merge hold | the record's `hold` field, in state_clk cycles |
| Pending wait | for a deferred record, its own acceptance to the acceptance of the operation that releases it |
| Output queueing | the release time of that operation (its acceptance plus RELEASE_DELAY, 100 cycles) to the start of the record's frame, plus 288 ns for each record ahead of it in the frame |

What remains is the fixed part of the path: reception and commit, the
engine's release delay, the formatter and the 464 ns frame header. The
figure with the merge hold left in adds the hold back, because the record
does not separate the engine wait from the wait for the other lines. The
pins-only row is taken on frames that found the transmit MAC idle, from the
packet end to the record's first byte less the hold and the records ahead,
and includes every wait inside the design after acceptance.

## Results

| Session, updates | Waits taken out, min to max | Spread | Mean | Hold left in, min to max | Pins only, idle MAC |
|---|---|---|---|---|---|
| rates_burst, 4,189 | 1,687 to 1,705 ns | 18 ns | 1,696 ns | 6,548 to 36,067 ns | 1,759 to 1,781 ns (317) |
| rates_sustained, 42,303 | 1,687 to 1,706 ns | 19 ns | 1,697 ns | 6,509 to 32,046 ns | 1,758 to 1,784 ns (4,210) |
| rates_full, 81,394 on arrival | 1,687 to 1,707 ns | 19 ns | 1,697 ns | | 1,759 to 9,772 ns (1,868) |
| rates_full, 1,672 deferred | 1,688 to 1,704 ns | 16 ns | 1,697 ns | | |
| rates_full, all 83,066 | 1,687 to 1,707 ns | 19 ns | 1,697 ns | 1,788 to 39,027 ns | |

Every session meets 2 us and 100 ns with the waits taken out, deferred
records included, and misses both with the hold left in, as the
specification expects. The fixed part sits about 150 ns under the 1,855 ns
budget of the specification, and its spread of 16 to 19 ns is inside the
30 ns that the budget allows for clock quantization.

Histogram of `rates_full` with the waits taken out (10 ns bins, every
occupied bin):

| Latency, ns | Updates |
|---|---|
| 1,680 to 1,690 | 2,690 |
| 1,690 to 1,700 | 60,216 |
| 1,700 to 1,710 | 20,160 |

The same histogram for `rates_sustained` holds 2,202, 31,522 and 8,579
updates in those bins, and for `rates_burst` 421, 2,634 and 1,134.

A repeat on an export of commit a709c77 (engine of commit ce2ad73) gave the
same figures with the waits taken out in every row, with 2,703, 60,204 and
20,159 updates in the three bins of `rates_full`. Its `rates_full` hold-left-in
maximum was 39,038 ns, and 1,875 updates met an idle transmit MAC.

The engine of commit 5222878 gave 1,198 to 692,814 ns on `rates_full`, with a
band about 190 ns wide for each further probe and deferred records 620 ns
below the rest, under the earlier definition of the pending wait.

## Findings

1. The probe count no longer shows in the latency. On `rates_full`, 80,835
   of the 81,394 updates released on arrival reached the shard queue exactly
   100 cycles after acceptance, and the histogram has a single band.
2. Deferred records now have the same latency as the others. A run released
   by a fill leaves one record every two cycles from 101 cycles after the
   fill's acceptance, the last 328 cycles after it, and the difference is
   counted as output queueing.
3. The engine wrote 549 updates released on arrival (0.7%) later than 102
   cycles after acceptance, the latest 820 cycles (9.1 us) after it (548 in
   the repeat on commit a709c77). The
   probe counts 5,788 cycles in which the act step waited for shard-queue
   room. The specification's definition takes any such delay out as output
   queueing, so it is absent from the figures above and shows only in the
   pins-only row (up to 9,772 ns). `rates_sustained` and `rates_burst` have
   no late record.

## Room for small operations

Finding 3 led to a change in commit 68b8641: an operation whose instrument
has no pending record now waits for room for 3 records in its shard's
queue, not LIST_CAP + 3. `rates_full` was run again on commit 5a581ea with
`tb/unit/engine/rates.sh --build build/lead/rates2 rates_full`, and
`rates.py` of commit 4d716ac, which reports the late queue writes on their
own.

| Figure | a709c77 | 5a581ea |
|---|---|---|
| Act step waiting for shard-queue room | 5,788 cycles | 0 cycles |
| Sequencer cycles a decision | 8.41 | 8.34 |
| Waits taken out, all 83,066 updates | 1,687 to 1,707 ns | 1,687 to 1,707 ns |
| Updates released on arrival written after their release time | 549, at most 9.1 us | 336, at most 2.5 us |
| Deferred updates written after their release time | not counted | 1,628, at most 2.5 us |

```
rates: rates_full: 1964 of 83066 updates reached the shard queue more than 2 cycles after their release time, at most 2533 ns after it (held in the engine behind the operations ahead; counted as output queueing above)
```

A deferred record is written after its release time by its position in the
run, because the pool releases about one record every four cycles, which
is still faster than the 288 ns a record takes on the shard port. Of the
336 late updates released on arrival, 252 were written within 400 cycles
after a deferred record, so most of them waited behind a release run (read
from the trace, not traced operation by operation). The latency figures
with the waits taken out do not show these waits, because the definition
counts them as output queueing.

## Stream reservation, not adopted

A version of the engine (commits f230b44 to a7db50e) held a message before
acceptance until the probe stream could finish its scan in time. It was
not merged into the design, for the reasons below and in
`runs/engine-ooc.md`. How much a
message reserves while its first two probes are not back
(STREAM_RESERVE) sets the rate cost, so `rates_full` was run with
`tb/unit/engine/rates.sh --build build/rates rates_full` on copies of the
working tree before the reservation was committed, one value each, and
judged by `rates.py`. Run F reserved a full scan with a limit of 38 and
the earlier work figures (31 for a full scan), runs R0 to R26 reserved 0,
20 and 26 cycles with a limit of 37.

| Run | Records into the engine | Merger held | Cycles a decision | Reorder peak, overflow drops | Waits taken out, all updates | Checks |
|---|---|---|---|---|---|---|
| F, full scan | 7.143 M/s | 91.37% | 9.11 | 1,024 on every line, 94 to 132 | 1,687 to 567,766 ns | 2 passed, 8 failed |
| R0 | 8.200 M/s | 86.15% | 8.34 | 76 to 111, none | 1,687 to 1,707 ns | 10 passed |
| R20 | 8.200 M/s | 89.09% | 8.34 | 85 to 113, none | 1,687 to 1,707 ns | 10 passed |
| R26 | 8.200 M/s | 89.16% | 8.34 | 87 to 114, none | 1,687 to 1,707 ns | 10 passed |

```
rates: rates_full: records into the engine 7.143 M/s against 8.0 M/s: FAIL
rates: rates_full: line 0 reorder buffer peak 1024 records, 127 overflow drops, limit 928: FAIL
```

With a full reservation the engine took one message in about 12.6 cycles,
fell behind the 8.21 M/s offered, and dropped packets in every reorder
buffer, which then opened gaps and timed them out. With 26 cycles the
merger is held longer (89% of the offered cycles, against 86%), but for
the reservation instead of ring room, and the rate, the decision time and
the latency with the waits taken out are those of the engine without it.
Runs with 28 and 30 cycles were stopped before they finished, to free
cores for the timing runs, so the point between 26 and a full scan at
which the rate falls below 8 M/s is not known.

`rates_full` on an export of commit a7db50e (reservation 26, limit 36,
the work sum built in registered steps) ended with `2 passed, 2 failed`.
The engine still took 8.058 M records/s and the latency with the waits
taken out was unchanged, but it fell behind the 8.208 M/s offered.

| Figure | R26 (working tree) | a7db50e |
|---|---|---|
| Records into the engine | 8.200 M/s, 10.98 cycles an accept | 8.058 M/s, 11.17 cycles an accept |
| Merger held, of it for ring room | 89.16%, 62,854 cycles | 90.15%, 36,786 cycles |
| Reorder peak, overflow drops | 87 to 114, none | 656 to 747, none |
| Last update out after the last frame in | 34.9 us | 215.6 us (check fails above 50 us) |
| Merge-hold invariant | pass | 17,580 violations (check fails) |
| Waits taken out, all updates | 1,687 to 1,707 ns | 1,687 to 1,707 ns |

```
rates: rates_full: records into the engine 8.058 M/s against 8.0 M/s: PASS
rates: rates_full: output drained within 50 us of the last update in: FAIL
check: merge hold: 17580 violations
```

The backlog grew in the reorder buffers, so records waited past the
merge-hold bound that the checker allows (for example 260.8 us against
260.6 us). Against R26 the commit holds a message for three cycles after
another (two before), sums the ring work four cycles late (one before)
and uses a limit of 36 (37 before), and each of these makes the test
stricter. A run of the same commit with the reservation lowered to 20
(an export with that one parameter changed) took 8.114 M/s, with reorder
peaks of 532 to 612 records, and failed the same two checks, so the
reservation value alone does not explain the loss. The slower test of the
committed sum is the likelier cause, and it was not tried in isolation.

## Release delay and probe window, not adopted

Two more changes were measured against the far-key check of the engine
testbench (`tb/unit/engine/run.sh`, test `far`). The test fills one
cluster and eight homes up to the end of the probe window, sends the keys
at the last probes back to back, and requires every release exactly
RELEASE_DELAY cycles after acceptance. A one-pass group sends each key
once. The other groups send each key in four rounds, so the later rounds
are followers decided behind the far keys. The table gives the latest
release of each group in cycles after acceptance, with the number that
left exactly on time. Every column was run with the test of commit daeb4d9
on the short-sweep build of `run.sh`, the column of release 1.0 on the
engine of 5562ffe. Four keys found at home separate the one-pass groups,
because a key among the four newest decisions is marked a follower and
reads nothing.

| Group, at the last probes of the window | 1.0: delay 100, window 32 | F1: delay 126 (ecb07bd) | F2: window 18 (f0844c4) |
|---|---|---|---|
| one pass of two keys | 126 (1 of 2 exact) | 126 (2 of 2) | 100 (2 of 2) |
| one pass of three keys | 169 (1 of 3) | 169 (2 of 3) | 123 (2 of 3) |
| two keys, four rounds | 168 (1 of 8) | 168 (2 of 8) | 138 (2 of 8) |
| three keys, four rounds | 129 (7 of 12) | 129 (11 of 12) | 115 (9 of 12) |
| eight keys, four rounds | 258 (23 of 32) | 258 (24 of 32) | 181 (24 of 32) |
| two homes, four rounds | 168 (1 of 8) | 168 (2 of 8) | 138 (2 of 8) |
| three homes, four rounds | 129 (7 of 12) | 129 (11 of 12) | 115 (9 of 12) |
| eight homes, four rounds | 258 (23 of 32) | 258 (24 of 32) | 181 (24 of 32) |

Both changes cover one pass of two far keys, which release 1.0 leaves 26
cycles late. Neither covers one pass of three, nor the four-round groups,
so `far/latency` stays a listed miss with either.
`tb/unit/engine/run.sh` on each of the two commits, with the test of
commit 5b46aa1, ended with 28 passed, the listed miss `far/latency` and
none failed, and so did commit 0f12f10, which carries the engine of
5562ffe and the testbench that follows PROBE_LIMIT.

F1 raises RELEASE_DELAY to the largest value that the measured fixed part
admits. At 100 cycles `rates_full` measured at most 1,707 ns, and each
cycle adds 11.1 ns, so 126 cycles give 1,707 + 26 x 11.1 = 1,996 ns. The
budget of the specification (section Latency, 1,855 ns with 1,111 ns for
the engine) leaves only 145 ns, or 13 cycles, so by that arithmetic the
delay may not exceed 113 cycles, and 126 rests on the measured figure with
4 ns to spare. The whole check needs 258 cycles, which would put the fixed
part at about 3,460 ns, and one pass of three keys alone needs 169 cycles
(about 2,470 ns). Eight keys at probes 24 to 31 need about 200
stream reads, because every probe from the third on comes from the one
stream, and the SRAM bus takes one command a cycle. No delay within 2 us
covers that, and in a window of 18 slots eight such keys still took 181
cycles.

The longer delay costs latency and little else. An operation leaves the
ring when its write is issued, before its release, so the table of recent
decisions covers the same decisions. Records wait between decision and
release in the engine's 32-entry output queue, which `rates_full` never
filled, and the shard-room test already counts them.

F2 refuses a key that finds neither itself nor an empty slot within 18
probes, and the probe stream stops after the 18th slot. Two keys at the
end of the window then leave exactly 100 cycles after acceptance, where
two keys at probes 30 and 31 leave the second at 126, but the third of
three keys still leaves at 123. The price is
refusals at the design load. The fill of `runs/engine-fill.md` refused 2
of 200,000 random keys and none of the consecutive ones, and 8 fills
through the hash refused 0 to 4 keys each, where a window of 32 refused
none. A refused instrument loses every update for as long as the slots
ahead of it stay taken.

`rates_full` ran with `tb/unit/engine/rates.sh --build build/rates
rates_full` on a worktree of each commit, with the testbench built by the
script's own command with one make job, and `rates.py` of the same commit.
Both pass all 10 checks.

| Figure | 1.0 (4c51386) | F1 (ecb07bd) | F2 (f0844c4) |
|---|---|---|---|
| Records into the engine | 8.200 M/s | 8.200 M/s | 8.200 M/s |
| Merger held, of the cycles offered | 86.15% (run R0) | 86.38% | 86.38% |
| Cycles a decision | 8.34 | 8.34 | 8.34 |
| Reorder peak, overflow drops | 76 to 111, none | 76 to 111, none | 76 to 111, none |
| Waits taken out, all 83,066 updates | 1,687 to 1,707 ns | 1,976 to 1,996 ns | 1,687 to 1,707 ns |
| Spread | 19 ns | 19 ns | 19 ns |
| Queue writes more than 2 cycles after release | 1,964, at most 2,533 ns | 1,880, at most 2,244 ns | 1,963, at most 2,533 ns |
| Last update out after the last frame in | not recorded | 35.2 us | 34.9 us |
| Keys refused at the preload | 0 | 0 | 2 of 200,000 |

```
rates: rates_full: latency with the waits taken out, max 1996 ns against 2000 ns: PASS
rates: rates_full: spread with the waits taken out, 19 ns against 100 ns: PASS
gen: preload: key 000121fc6 refused at the probe limit
gen: preload: key 100198482 refused at the probe limit
```

The two keys refused at the preload of F2 carried no update in the
session, so its counters and records equal those of 1.0. Apart from the
added delay of F1, the latency figures of both runs equal those of 1.0, so
the session does not show whether two far keys met in it.

## Not checked

The cause of each late record in finding 3 was not traced in these runs (see
Records held in the engine past their release time), and the session
does not count late records the way the engine testbench does. The queue
write is taken at the engine's output handshake, one or two state_clk cycles
ahead of the formatter's write, which is the same for every record. Each
session ran once, on its committed seed.

## Records held in the engine past their release time

This run traces the updates of `rates_full` that reach their shard queue
more than 2 cycles after their release time. It ran on commit 133c0c7 with
`tb/unit/engine/rates.sh --build build/rates3 rates_full`. The RTL of that
commit is the RTL of 5562ffe. Its rate probe adds four kinds of trace line:
each stay of the sequencer in its release-run step (`w`), each probe stream
that read past the home slot with its read count (`s`), each probe restart
(`p`) and each gap-timer expiry taken (`x`). `rates.py` of the same commit
puts every late record down to what held it and fails when it finds no
cause. Fed the trace of the release run of 4c51386, which lacks the new
lines, it failed:

```
rates: rates_full: every late queue write has a cause in the engine trace, 253 without one: FAIL
```

On 133c0c7 `rates_full` passed all 5 steps of `rates.sh` and all 11 checks
of `rates.py`, and `rates_burst` and `rates_sustained`, run on the same
testbench with `--binary`, passed theirs with no late queue write.

### No rise since 5a581ea

The count did not rise. The 1,964 of the release run counts every update,
deferred ones included, while the 336 quoted for commit 5a581ea counts only
the updates released on arrival. The same 5a581ea run gave 1,628 deferred
ones as well, 1,964 in all (section Room for small operations). The session
was run again with the commands above on an export of 5a581ea, on commit
5562ffe and on 133c0c7. Compared record by record, every one of the 83,066
updates reached its shard queue the same number of cycles after its
acceptance in all three. Only 19 acceptances moved, by 1 to 7 cycles, with
the reorder-buffer changes. The changes between 5a581ea and 4c51386 to the
engine, the pool and the SRAM PHY (the list drop through the release run,
the recovery of an unreadable slot and the DQ enable flops) did not move a
single queue write.

### Cause

Every late update released on arrival was emitted by the sequencer after its
release time. None of them waited in the engine's output queue longer than
the queue's own 3 cycles, and the queue was never full. The act step never
waited for shard-queue room, and the formatter refused a record on 403
cycles of the whole session. The engine's single output queue, the room
rule and the formatter therefore hold nothing back. The records are held in
the sequencer.

```
probe: decisions 83110, sequencer busy 693522 cycles, 8.34 cycles a decision
probe: act step waiting for shard-queue room 0 cycles
probe: output queue full 0 cycles
probe: formatter not ready 403 cycles
rates: rates_full: 1964 of 83066 updates reached the shard queue more than 2 cycles after their release time, at most 2533 ns after it (held in the engine behind the operations ahead; counted as output queueing above)
```

| Held in the engine by | Updates | Max | 0 to 0.5 us | 0.5 to 1.5 us | 1.5 to 2.5 us | 2.5 us and more |
|---|---|---|---|---|---|---|
| The records ahead in its own release run (deferred) | 1,628 | 2,533 ns | 591 | 660 | 376 | 1 |
| A release run of another instrument on another shard | 190 | 2,522 ns | 0 | 0 | 188 | 2 |
| A release run of another instrument on its own shard | 62 | 2,511 ns | 0 | 0 | 61 | 1 |
| A train of pending-list inserts | 83 | 178 ns | 83 | 0 | 0 | 0 |
| A probe stream of 20 reads | 1 | 100 ns | 1 | 0 | 0 | 0 |

The sequencer stays in its release-run step while the pool walks the list,
and the walk takes one word every 6 cycles. Each link must come out of the
pool's read pipeline (block RAM, fabric register, two decoding cycles and
the capture) before the next read can start. A run of 33 records held the
sequencer for 202 cycles and a run of 43 for 262. The records of the run
leave one every 6 cycles, the last up to 228 cycles (2,533 ns) after its
release time. Every operation behind the run in the ring is decided after
it, whatever its shard, and so leaves about as late as the run's last
record.

A pending-list insert holds the sequencer for about 19 cycles (the spacing
of consecutive inserts of one key), against 8.34 on average, because it
waits for the pool's tail read and link write. Of the 84 short waits, 83
belonged to updates accepted within 100 cycles after a pending insert, which
is true of only 167 of the 81,058 updates that left in time. The remaining
one waited behind a key 20 slots from home (specification, Fixed release
delay).

### A faster walk, tried on a copy

To size what a faster walk would gain, an export of 133c0c7 was changed so
that the release walk takes each pool word straight from the block-RAM
output, without its check bits, and the same session was run on it. The walk
then takes 3 cycles a word. This copy is a measurement, not a design,
because it drops the SECDED check on released words and its timing was not
judged. Its shards matched the model and the invariants held.

| Figure | 133c0c7 | Walk of 3 cycles (copy) |
|---|---|---|
| Sequencer in a run of 33 and of 43 records | 202 and 262 cycles | 103 and 133 cycles |
| Updates written more than 2 cycles late | 1,964 | 1,964 |
| Latest queue write after its release time | 2,533 ns | 1,100 ns |
| Updates on arrival behind another instrument's run | 252, at most 2,522 ns | 252, at most 1,089 ns |
| Latency, waits taken out, all 83,066 updates | 1,687 to 1,707 ns | 1,687 to 1,707 ns |
| Latency, engine hold past the release time left in | 1,687 to 4,233 ns (mean 1,721) | 1,687 to 2,800 ns (mean 1,708) |
| Same, updates released on arrival | 1,687 to 4,223 ns | 1,687 to 2,789 ns |
| Same, deferred updates | 1,701 to 4,233 ns | 1,701 to 2,800 ns |
| Pins only, idle transmit MAC | 1,759 to 4,298 ns (1,882 updates) | 1,759 to 2,843 ns (1,834 updates) |
| Sequencer cycles a decision | 8.34 | 8.28 |

The formatter takes one record every 2 cycles, so even a walk at that rate
leaves the last record of a run of 43 about 86 cycles after its release
time, and the operations behind the run later still. The hold on other
instruments lasts as long as a run keeps the sequencer, so only a run that
streams while the sequencer goes on would remove it. Both changes lie in
the pool and the sequencer, not in the output queueing, and neither was
made in the design.

### Not checked

Each session ran once, on its committed seed. No session released a list at
LIST_CAP. At 6 cycles a word a run of 200 records would hold the sequencer
for about 1,200 cycles (13.3 us), and the list drop of a snapshot flush
walks the pool the same way. The cause of a short wait is inferred from
acceptance times, because the probe does not trace the sequencer's insert
step. The copy's timing and its loss of ECC on released words were not
judged.

The runs of the release delay of 126 and the probe window of 18 ran
`rates_full` once each, on the committed seed of its generator, and the
far-key test ran only in the short-sweep build of the engine testbench.

## Release 1.2: both definitions, commit b6a1904

This run judges the latency of release 1.2 on the tree of the first
integration (RTL of cf71444), with the probe of commit 024f2ae and
`rates.py` of commit 96356a6, from the sessions of the run record Full-load
rate run, section Release 1.2. The probe now writes the walker's records
(`f`), each walk (`v`), each block opening (`n`, the marker leaving the
delay queue), the stays in the four waits of the sequencer (`k`, `o`, `m`,
`q`) and of a MAC on a reserved entry (`u`), and markers no longer show as
records.

### Method

The definition of release 1.2 takes output queueing from the record's
write into its shard-queue place, taken at the engine's output handshake,
so a record that the engine writes after its release time counts the delay.
A walker record waits in the pending list until its write, which the
specification counts as pending wait, so its output queueing starts at the
opening of its block. Before commit 024f2ae `rates.py` took a walker
record's own write instead and excused it as deferred behind its own run,
so no walker record was judged. The figure of release 1.1, with output
queueing from the release time, is reported beside it.

A write more than 2 cycles after the release time (for a walker record, a
block opening) is late, and only a wait of section Order of decisions or
keys far from home close together may excuse it. Before commit 96356a6
`rates.py` also excused insert trains, probe restarts, gap-timer expiries
and waits in the delay queue after an emit in time, which the
specification does not list.

### Results

| Session, updates | 1.2 definition, all | 1.2, without a listed cause | 1.1 definition, all | Pins only, idle MAC |
|---|---|---|---|---|
| rates_full, 83,066 | 1,687 to 1,937 ns | 1,687 to 1,882 ns, spread 195 ns (83,062) | 1,687 to 1,707 ns, spread 19 ns | 1,759 to 1,957 ns (1,780) |
| rates_full, 1,672 deferred | 1,699 to 1,715 ns | | 1,688 to 1,704 ns | |
| rates_snapshot, 82,012 | 1,688 to 17,455 ns | 1,688 to 1,890 ns, spread 202 ns (81,915) | 1,688 to 1,707 ns, spread 19 ns | 1,759 to 15,668 ns (1,797) |
| rates_snapshot, 2,102 deferred | 1,689 to 16,299 ns | | 1,689 to 1,705 ns | |
| rates_sustained, 42,303 | 1,687 to 1,706 ns | same | 1,687 to 1,706 ns | 1,758 to 1,783 ns (4,210) |
| rates_burst, 4,189 | 1,687 to 1,705 ns | same | 1,687 to 1,705 ns | 1,759 to 1,782 ns (316) |

```
rates: rates_full: every late queue write has a listed cause of release 1.2, 83 without one: FAIL
rates: rates_full: spread, 1.2 definition, updates without a listed cause, 195 ns against 100 ns: FAIL
rates: rates_snapshot: every late queue write has a listed cause of release 1.2, 105 without one: FAIL
rates: rates_snapshot: spread, 1.2 definition, updates without a listed cause, 202 ns against 100 ns: FAIL
```

Every record stays under 2 us once the listed causes are set aside, but
the spread of 100 ns is missed in both full-load sessions, by the writes
behind insert trains. `rates_sustained` and `rates_burst` pass every
check. The 1.2 figure of a deferred record of `rates_full` is 11 ns above
its 1.1 figure on average, because its block opens when the marker leaves
the delay queue, one cycle behind the operation's own record.

### Late writes

Late writes of `rates_snapshot` by cause. The column of release 1.1 is the
release run on ce73c85 (README, Known issues), by the rules of that
release, in which a deferred record was late by its place in its run.

| Cause | 1.1, ce73c85 | 1.2, b6a1904 | Largest lateness, 1.2 | Listed |
|---|---|---|---|---|
| deferred, behind its own run | 2,055 | none, pending wait in 1.2 | | |
| behind another instrument's run or walk | 274 | 0 | | |
| behind a train of pending-list inserts | 98 | 100 | 178 ns | no |
| behind a wait for reserved room, released on arrival | | 21 | 15,767 ns | yes |
| deferred, block opened late behind a wait for reserved room | | 66 | 14,600 ns | yes |
| behind probe streams of 16 reads or more | | 10 | 122 ns | yes |
| behind a probe restart | | 3 | 189 ns | no |
| in the delay queue after an emit in time | | 2 | 22 ns | no |
| probe streams, restarts and one wait for room, together | 14 | | | |
| all | 2,441, at most 13,100 ns | 202, at most 15,767 ns | | |

In `rates_full` 87 writes were late: 83 behind insert trains (at most
178 ns) and 4 behind probe streams of 16 reads or more (244 ns), where the
same session on 133c0c7 had 1,964, 252 of them behind another instrument's
run. No record of either session was written behind another instrument's
walk, and no same-key, pool-full or walk-full wait occurred. Waits for
reserved room held the sequencer for 7,269 cycles in `rates_snapshot` and
14 in `rates_full` (run record Full-load rate run, section Release 1.2,
for the cause).

A train of pending-list inserts holds the sequencer about 19 cycles an
insert, so the on-arrival operations accepted behind it decide later than
RELEASE_DELAY covers, as on 133c0c7 (section Records held in the engine
past their release time). Release 1.1 counted that wait as output
queueing. The specification of release 1.2 counts it in the latency and
does not list it as a cause, so the spread is missed by it.

### Not checked

Each session ran on the RTL of the first integration, on its committed
seed, and the full-load sessions once more on another seed with the same
result (run record Full-load rate run). The cause of an insert-train write is inferred from the
acceptance of deferred records, because the probe does not trace the
sequencer's insert step, so an insert whose record is later discarded is
not seen (2 writes of the overload run `rates_margin`, at most 111 ns late,
have no cause for that reason).
