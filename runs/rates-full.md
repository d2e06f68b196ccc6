# Full-load rate run

This run records the streamed-probe engine (commits e96106b and d2954da) at
full table load, with the two lighter rate sessions beside it. It ran on an
export of commit 8f02ab9:

```
scripts/release/rates.sh --build build/rates
```

The script builds the session testbench with the rate probe bound into the
engine once, then runs `rates_burst`, `rates_sustained` and `rates_full` on
it and judges each with `scripts/release/rates.py`. All three passed every
counted check (`1 passed, 0 failed`).

## Session

Session `rates_full` runs 10 ms of traffic at 8.21 M updates/s over the four
lines. The instrument table is preloaded into the SRAM model, not filled by
the design. The generator places all 200,000 instruments (100,000 a venue)
through `key_hash` and linear probing in a random order, and writes both
beats of each slot with their SECDED bits to `sram.preload`, which the SRAM
model loads at the first read after the table sweep. 161,679 keys sit at
their home slot and 38,321 are displaced (largest displacement 23). The
reference model starts from the same table.

Each line of a venue carries its own half of the venue's instruments, with
its own packet sequence numbers, so no record pairs with an A/B copy in the
merger and every update reaches the engine with the full cost of a unique
message. Three hot instruments take 6% of each venue's updates. Each venue
sends a burst of 64 updates of one instrument every 150 us, and every third
burst holds one update back by 200 us (venue X) or 250 us (venue Y), which
defers the rest of the burst until the fill arrives. Every line sends a
heartbeat after 20 us of silence until the last fill has passed.

## Results

| Figure | rates_full | rates_sustained | rates_burst |
|---|---|---|---|
| Updates offered at the pins | 83,066 in 10,120 us, 8.208 M/s | 84,606 in 10,006 us, 8.455 M/s | 8,378 in 1,020 us, 8.212 M/s |
| Records into the engine (probe, over the accepts span) | 83,066, 8.200 M/s | 42,303, 4.229 M/s | 4,189, 4.219 M/s |
| Cycles per accepted record | 10.98 | 21.28 | 21.33 |
| Sequencer cycles a decision | 8.41 (83,110 decisions) | 8.00 | 8.00 |
| Extra probe reads | 44,908 | 0 | 0 |
| Operations sent back to probing | 43 | 0 | 0 |
| Engine holding the merger | 86.5% of the offered cycles, all for ring room but 33 cycles | 0 | 0 |
| Act step waiting for shard-queue room | 5,788 cycles | 0 | 0 |
| Longest run of one key into the engine | 64, in 64 runs | 2 | 2 |
| Reorder-buffer peak, lines 0 to 3 | 102, 91, 111, 76, no drop | 91, 76, 72, 53, no drop | 115, 104, 51, 38, no drop |
| Last update out after the last update frame in | 34.9 us | 18.5 us | 9.8 us |
| Compare with the model | 83,066 records, 0 differences | 42,303 records, 0 differences | 4,189 records, 0 differences |
| Invariants | pass | pass | pass |

A repeat on an export of commit a709c77, which adds the registered follower
compare of commit ce2ad73 to the engine, gave the same figures for
`rates_burst` and `rates_sustained`. On `rates_full` it gave the same rate,
decision cycles, peaks and drain, with the merger held on 86.52% of the
offered cycles, 5,761 cycles of waiting for shard-queue room and 44,898 extra
probe reads.

The engine of commit 5222878 reached 7.36 M records/s on `rates_full` and
filled every reorder buffer by 6 ms (run on commit b3e7e68).

In `rates_sustained` and `rates_burst` the A/B copies pair in the merger, so
the engine sees half the offered updates and never holds the merger. The
latency of every record is given in the run record Latency of every record.

The backlog below is the largest reorder-buffer occupancy of `rates_full`
sampled in each millisecond, in records. It stays at 111 or less on every
line for the whole session, far under the limit of 928, so the engine keeps
up at full load.

| ms | line 0 | line 1 | line 2 | line 3 |
|---|---|---|---|---|
| 0 | 67 | 42 | 61 | 46 |
| 1 | 86 | 82 | 91 | 60 |
| 2 | 91 | 70 | 78 | 58 |
| 3 | 77 | 59 | 90 | 55 |
| 4 | 77 | 77 | 86 | 66 |
| 5 | 77 | 85 | 79 | 71 |
| 6 | 88 | 59 | 83 | 62 |
| 7 | 85 | 70 | 80 | 55 |
| 8 | 91 | 64 | 88 | 48 |
| 9 | 76 | 80 | 100 | 64 |
| 10 | 80 | 65 | 86 | 47 |

## Drain

With the generator of commit e577681, the same session on the same build
failed the drain check and passed every other check:

```
rates: rates_full: 83066 unique updates out at 8.107 M/s, last one 145.4 us after the last update frame in
rates: rates_full: output drained within 50 us of the last update in: FAIL
```

The last update frame was the 250 us late fill of a venue Y burst on line 2,
at 10,161 us. Heartbeats stopped two intervals after the end of the regular
traffic, so lines 0, 1 and 3 had sent their last frame 78 to 107 us earlier.
The merger therefore held the fill until its packet had been readable for
the 140 us watermark timeout. The generator now keeps every line of both
venues beating until the last fill of the session has passed, as a venue
does, and the fill leaves once the next heartbeat of every other line has
arrived.

| Figure, rates_full on the build of commit 8f02ab9 | Generator of e577681 | Generator of 2ee1798 |
|---|---|---|
| Last frame on lines 0 to 3 | 10,054, 10,078, 10,161, 10,083 us | 10,314, 10,318, 10,321, 10,324 us |
| Last update out after the last update frame in | 145.4 us, FAIL | 34.9 us, pass |
| Records into the engine, over the accepts span | 8.116 M/s | 8.200 M/s |
| Merge hold left in, max | 134,687 ns | 39,027 ns |

The 50 us limit is the check's own. It covers one 20 us heartbeat interval,
the 10 us spread of the lines' path delays and the latency. The accepts span
ends with the fill, so the engine rate over it rose with the shorter wait,
while the engine ran the same 83,066 records.

## Not checked

Each session ran once, on its committed seed. No session offered more than
8.2 M records/s to the engine, so its margin above that rate was not
measured. The preload covers a table at its steady state with empty pending
lists, so the engine's own inserts at this load are not measured. A
generator move that delays one line's traffic would also delay that line's
closing heartbeats past the others'. None of the three sessions needed a
move.

## Idle bus cycles

Commit c4f5abf leaves the SRAM bus idle for a cycle between a write beat
and a following read, and between a read and a following write beat. The
same session ran on the rate testbench built from that commit and, for the
comparison, from an export of commit 5562ffe (the controller before the
change) with the SRAM model of c4f5abf, whose turnaround check the old
controller fails:

```
tb/unit/engine/rates.sh --build build/rates-after --binary build/rates-after/obj/tb_top rates_full
tb/unit/engine/rates.sh --build build/rates-before --binary build/rates-before/obj/tb_top rates_full
```

The testbenches were built with the command of `rates.sh` at two Verilator
jobs and passed with `--binary`.

| Figure, rates_full | 5562ffe | c4f5abf |
|---|---|---|
| Records into the engine, over the accepts span | 8.200 M/s | 8.200 M/s |
| Cycles per accepted record | 10.98 | 10.98 |
| Sequencer cycles a decision | 8.34 | 8.34 |
| Engine holding the merger | 86.38% of the offered cycles | 86.78% |
| Extra probe reads | 44,905 | 36,342 |
| Reorder-buffer peak, lines 0 to 3 | 102, 91, 111, 76 | 102, 92, 111, 76 |
| Last update out after the last update frame in | 34.9 us | 34.9 us |
| SRAM model turnaround failures | 70,384 read after write, 15,735 write after read | 0 |
| Compare with the model, invariants | 0 differences, pass | 0 differences, pass |
| Verdict of `rates.sh` | `4 passed, 1 failed` (testbench errors) | `5 passed, 0 failed` |

```
probe: records into the engine 8.200 M/s over the accepts span
probe: held 545458 cycles, 86.78% of the cycles offered
probe: decisions 83110, sequencer busy 693522 cycles, 8.34 cycles a decision
tb: session complete at 11304.3 us, 0 testbench errors
```

The rate is the offered rate in both builds, so the idle cycles cost this
session no throughput. The engine holds the merger slightly longer, for
ring room, and issues fewer extra probe reads, which was not traced
further. Each build ran once, on the committed seed of the session.

## Release 1.2: walker traced, commit b6a1904

The four sessions ran on the tree of release 1.2 in progress, whose RTL is
that of cf71444 (the first integration, with seven listed session misses),
with the rate probe of commit 024f2ae, which traces the walker, its blocks
and the four waits:

```
scripts/release/rates.sh --build build/release-rates
```

The verdicts below are those of `rates.py` of commit 96356a6, run again on
the same session folders. The latency figures and the causes of late writes
are in the run record Latency of every record. In `rates_sustained` and
`rates_burst` no walk was requested, and every figure equals that of
release 1.1.

| Figure | rates_full, 1.1 (c4f5abf) | rates_full, 1.2 | rates_snapshot, 1.2 |
|---|---|---|---|
| Updates offered at the pins | 83,066, 8.208 M/s | 83,066, 8.208 M/s | 84,034, 8.305 M/s |
| Records into the engine, over the accepts span | 8.200 M/s | 8.200 M/s | 8.298 M/s |
| Cycles per accepted record | 10.98 | 10.98 | 10.85 |
| Sequencer cycles a decision | 8.34 | 8.22 | 8.34 |
| Engine holding the merger | 86.78% | 86.56% | 86.77% |
| Extra probe reads | 36,342 | 36,326 | 37,799 |
| Walks, records written by the walker | | 44, 1,672 | 48, 2,102 |
| Longest walk, request to completion | | 381 cycles (4.2 us) | 1,448 cycles (16.1 us) |
| Waits for reserved room | | 14 cycles in 4 stays | 7,269 cycles in 15 stays, the longest 45.1 us |
| Same-key, pool-full and walk-full waits | | 0 | 0 |
| RESERVED_WAITS | | 0 | 3 (shard 0) |
| Reorder-buffer peak, lines 0 to 3 | 102, 92, 111, 76 | 102, 92, 111, 76 | 197, 223, 194, 169, no drop |
| Last update out after the last update frame in | 34.9 us | 34.9 us | 35.3 us |
| Compare with the model, invariants | 0 differences, pass | 0 differences, pass | 82,016 records, 0 differences, pass |
| Verdict of `rates.py` | every check passed | 12 passed, 2 failed | 11 passed, 3 failed |

```
probe: records into the engine 8.298 M/s over the accepts span
probe: same-key waits 0 cycles, pool-full waits 0, reserved-room waits 7269, walk-full waits 0
probe: walks 48, longest 1448 cycles from request to completion, walker records 2104
probe: RESERVED_WAITS 3 (shards 0 to 3: 3 0 0 0)
rates: rates_snapshot: no MAC waits on a reserved entry, 3 cycles: FAIL
```

Both full-load sessions reach the rate with the walker, and their shards
match the model. The snapshot flush faults of the listed session misses do
not show in `rates_snapshot`. Both fail the latency checks of release 1.2
(run record Latency of every record), and `rates_snapshot` also fails the
reserved-entry check, so the `rates` item fails.

The 3 cycles of RESERVED_WAITS came at the start of an expiry walk on
shard 0, 3,168.8 us into the session. The shard's MAC was idle when the
walker's gap notice was published, took it alone into a frame and found
the next place unfilled, because the walker writes its records 7 cycles
apart. The next frame, with 11 records of the run, followed the one-record
frame back to back, so the MAC never idled. The counter takes a record as
sent when the MAC has taken it into a frame, and the check stays as the
specification gives it.

The long waits for reserved room come after the two walks of about 200
records. Such a walk leaves about 200 records in its shard's queue of 256,
while the sequencer goes on writing the shard's later records behind the
block (352 records reached shard 0 in the 57 us around the walk of 16.1 us,
against the 188 its MAC sends in that time). An operation of an instrument
with pending records needs LIST_CAP + 3 = 203 places, so the next insert
on that shard held the sequencer, and every shard, until the MAC had
drained the queue to 53 records, 45.1 us in the longest stay. In release
1.1 the run held the sequencer instead, so no record of the shard was
written behind it. The reorder buffers absorbed the stay.

Both full-load sessions ran once more on another seed of their generator
(`gmd_model gen rates_full --seed 161`, `rates_snapshot --seed 162`), with
the steps of `rates.sh` by hand on the same testbench. Both matched the
model and failed the same checks for the same causes:

| Figure | rates_full, seed 161 | rates_snapshot, seed 162 |
|---|---|---|
| Records into the engine | 8.261 M/s | 8.318 M/s |
| Waits for reserved room | 23 cycles | 5,670 cycles |
| RESERVED_WAITS | 0 | 3 (shard 0) |
| Late writes behind insert trains, not listed | 82, at most 178 ns | 94, at most 178 ns |
| 1.2 latency without a listed cause | 1,688 to 1,883 ns, spread 195 ns | 1,688 to 1,883 ns, spread 196 ns |
| Verdict of `rates.py` | 12 passed, 2 failed | 11 passed, 3 failed |

The `rates` item ran again on an export of commit d1ab05d, which carries
the walker and gap-timer fixes after the first integration up to the V3
fix, with the probe and `rates.py` of commit 8aae969. The engine traces of
`rates_full` and `rates_snapshot` were identical to those above, byte for
byte, and so were the verdicts.

Not checked: no session ran with the snapshot flush walk started at its
request, which none of these commits carries.
