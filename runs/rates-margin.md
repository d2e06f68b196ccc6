# Engine margin above 8 M updates/s

Session `rates_margin` offers the load of `rates_full` at about 12 M
updates/s for 3 ms, above what the engine can take, so that the merger is
held and the engine's own ceiling shows at its probe. The table is preloaded
(200,000 instruments), each line carries its own half of its venue's
instruments so every update reaches the engine, and the hot instruments and
bursts of 64 with a late fill are those of `rates_full`. The run:

```
tb/unit/engine/rates.sh --build build/margin rates_margin
```

## Run on commit 99b4fcd with the session file added

| Figure | Value |
|---|---|
| Updates offered at the pins | 35,588 in 3,012.6 us, 11.813 M/s (lines 3.05, 2.87, 3.06, 2.87 M/s) |
| Records into the engine over the accepts span | 35,123, 10.390 M/s, 8.66 cycles an accept |
| Sequencer cycles a decision | 8.27 (35,136 decisions) |
| Engine holding the merger | 86.92% of the offered cycles, all but 7 cycles for ring room |
| Reorder-buffer peak, lines 0 to 3 | 1,024 on every line, 7, 3, 4 and 3 packets dropped whole |
| Last update out after the last update frame in | 1,040 us |

The engine takes 10.39 M records/s when it is never starved, limited by the
room in its ring of 8 operations. Below that rate the backlog in the reorder
buffers is bounded (`rates_full` at 8.20 M/s peaked at 111 records); above
it the buffers grow by about 350 records a millisecond a line at this load
until they drop packets. The margin of the engine over the required 8 M
updates/s is therefore 30% at full table load.

The script's verdict is `1 passed, 3 failed`, as expected for an overload:
the shards differ from the reference model in 1,170 records, because the
model does not drop the packets that the full buffers refuse, and the
invariant check reports the resulting accounting and merge-hold
differences. The drain, hold and latency checks fail for the same reason.
These failures describe the overload, not a fault, and the session is not
part of CI or of `make release`.

## Idle bus cycles

The ceiling was measured again with the bus idle for a cycle between a
write beat and a following read, and between a read and a following write
beat (commit c4f5abf), and on an export of the controller before the
change (commit 5562ffe) with the SRAM model of c4f5abf. Both used the rate
testbench of `rates.sh`, built at two Verilator jobs and passed with
`--binary`.

| Figure, rates_margin | 5562ffe | c4f5abf |
|---|---|---|
| Records into the engine over the accepts span | 10.391 M/s, 8.66 cycles an accept | 10.073 M/s, 8.93 cycles an accept |
| Sequencer cycles a decision | 8.29 (35,142 decisions) | 8.39 (34,248 decisions) |
| Engine holding the merger | 86.92% of the offered cycles | 87.38% |
| Reorder-buffer packets dropped whole, lines 0 to 3 | 7, 3, 4, 3 | 13, 10, 12, 10 |
| SRAM model turnaround failures | 39,036 | 0 |

```
probe: accepts span 305688 cycles, 8.93 cycles per accept
probe: records into the engine 10.073 M/s over the accepts span
probe: decisions 34248, sequencer busy 287338 cycles, 8.39 cycles a decision
```

The idle cycles lower the ceiling by 3.1%, and the margin over 8 M
updates/s falls from 30% to 26% at full table load. The verdicts are
`1 passed, 4 failed` (5562ffe, whose testbench errors are the turnaround
failures) and `2 passed, 3 failed` (c4f5abf), for the overload reasons
given above.

## Release 1.2, commit b6a1904

The ceiling was measured again on the tree of release 1.2 in progress (RTL
of cf71444, the first integration), on the rate testbench that the `rates`
item built from commit b6a1904:

```
tb/unit/engine/rates.sh --build build/margin-b6a1904 --binary build/release-rates/obj/tb_top rates_margin
```

| Figure, rates_margin | 1.1 (c4f5abf) | 1.2 (b6a1904) |
|---|---|---|
| Records into the engine over the accepts span | 10.073 M/s, 8.93 cycles an accept | 10.178 M/s, 8.84 cycles an accept |
| Sequencer cycles a decision | 8.39 (34,248 decisions) | 8.24 (34,615 decisions) |
| Engine holding the merger | 87.38% of the offered cycles | 87.23% |
| Reorder-buffer packets dropped whole, lines 0 to 3 | 13, 10, 12, 10 | 10, 6, 8, 7 |
| Walks, longest | | 25, 484 cycles from request to completion |
| Waits for reserved room | | 181 cycles |
| RESERVED_WAITS, shards 0 to 3 | | 15, 12, 9, 6 |

```
probe: records into the engine 10.178 M/s over the accepts span
probe: decisions 34615, sequencer busy 285351 cycles, 8.24 cycles a decision
probe: RESERVED_WAITS 42 (shards 0 to 3: 15 12 9 6)
```

With the walks off the sequencer the engine takes 1.0% more than release
1.1 at full load, and the margin over 8 M updates/s is 27%. The ring of 8
operations and the bus turnaround still set the ceiling. The verdict is
`2 passed, 3 failed`, for the overload reasons given above. The 42 cycles
of RESERVED_WAITS are 14 stays of 3 cycles, each at the second record of a
walk whose first record an idle MAC had taken alone into a frame, as in
the run record Full-load rate run, section Release 1.2.
