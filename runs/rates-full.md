# Full-load rate run

This run records the engine at full table load. It ran on commit b3e7e68 (an
export of that commit, so none of the uncommitted engine rewrite was in it),
with the engine of commit 5222878. The figures were judged again with
`scripts/release/rates.py` of commit 20d74cc, which only renames the table rows.

## What ran

```
tb/unit/engine/rates.sh --build build/rates rates_burst
tb/unit/engine/rates.sh --build build/rates --binary build/rates/obj/tb_top rates_full
```

Session `rates_full` runs 10 ms of traffic at 8.21 M updates/s over the four
lines. The instrument table was preloaded into the SRAM model, not filled by the
design: the generator placed all 200,000 instruments (100,000 a venue) through
`key_hash` and linear probing in a random order, wrote both beats of each slot
with their SECDED bits to `sram.preload`, and the SRAM model loaded that file at
the first read after the table sweep. 161,679 keys sit at their home slot and
38,321 are displaced (largest displacement 23). The reference model starts from
the same table, so the first update of every instrument is released in order
and no FIRST flag is expected.

Each line of a venue carries its own half of the venue's instruments (even and
odd positions), with its own packet sequence numbers. No record can then pair
with an A/B copy in the merger, so every update reaches the engine. This was
chosen over B copies that the merger cannot pair, because such a copy is a
duplicate in the engine, which reads the slot but writes nothing back and
releases nothing. A split line gives every record the full cost of a unique
message: a slot read, a decision, a write-back and a release.

The mix has three hot instruments a venue (6% of each venue's updates), a burst
of 64 updates of one instrument every 150 us on each venue with no other update
within 0.5 us, and every third burst with one update held back by 200 or 250 us.
That hole puts the rest of the burst in a pending list, pushes a gap timer, and
releases the run deferred when the fill arrives. The timer entry expires stale a
gap timeout later. Each line sends a heartbeat after 20 us of silence.

## Results

| Figure | rates_full |
|---|---|
| Updates offered at the pins | 83,066 in 10,120 us, 8.208 M/s |
| Records into the engine (probe, over the accepts span) | 77,708, 7.364 M/s |
| Cycles per accepted record | 12.22 |
| Sequencer cycles a decision | 7.94 (77,985 decisions) |
| Operations sent back to probing | 23,142 (30% of records) |
| Engine holding the merger | 91.1% of the offered cycles |
| Longest run of one key into the engine | 64, in 49 runs |
| Reorder-buffer peak, lines 0 to 3 | 1,024 each, with 92, 77, 98 and 63 packets dropped |
| Compare with the model | 7,527 differences in 76,795 records |
| Invariants | accounting on all four lines, 27,712 merge holds over their bound |

The backlog below is the largest reorder-buffer occupancy sampled in each
millisecond, in records. It grows by about 150 records a millisecond on every
line until the buffers are full at 6 ms, so it is not bounded.

| ms | line 0 | line 1 | line 2 | line 3 |
|---|---|---|---|---|
| 0 | 103 | 81 | 94 | 73 |
| 1 | 301 | 263 | 270 | 259 |
| 2 | 529 | 396 | 500 | 404 |
| 3 | 611 | 619 | 701 | 584 |
| 4 | 738 | 799 | 763 | 792 |
| 5 | 992 | 935 | 931 | 900 |
| 6 to 10 | 1,024 | 1,024 | 1,024 | 1,024 |

## Cause

The engine of commit 5222878 does not reach 8 M records/s at full table load.
It accepts 7.36 M/s, so the 0.85 M/s excess fills the reorder buffers. A third
of the records need a further probe, and each one goes back to issue behind the
younger undecided operations, which the probe shows as the ring holding the
merger. The overflow drops then make the shards differ from the model, which
assumes no drop, and the held records exceed the hold bound of the checker.
The streamed-probe engine that replaces it is meant to remove that cost. This
run must be repeated when it lands, with the bindings of `rate_probe.sv` changed
to its `reprobe`, `stream_read` and `decision_done` strobes.

## Not checked

The session was run once, on one seed. The preload covers a table at its
steady state with empty pending lists, so the engine's own inserts at this load
are not measured here. The figures with the streamed-probe engine are not
available yet.
