# Unit sizes

Each unit is synthesized alone by `scripts/unit_size.sh` with the flow of
`scripts/synth.sh` (Yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`,
default parameters), and the whole design by `scripts/synth.sh` itself. To
measure an older release, check its commit out in a worktree outside the
repository and run its own copy of the script, for example:

```
git worktree add --detach /tmp/release-1.1 ce73c85
/tmp/release-1.1/scripts/unit_size.sh gmd_formatter gmd_pool
```

## Release 1.2 on main at the RTL of run 20

The RTL of main at 0c89614 is that of 198f9c9 and of run 20 (commit
f3eec5d): a20712f plus the completion write turn, the walk request register,
the walker's declaration flag, close handover, flush from the request and
6-cycle word reads, the 2,048-place gap timer, the found-slot fix and the
shard queue's byte shifter. Units by `scripts/unit_size.sh` on 0c89614; the
whole design by `scripts/synth.sh` in the CI run of a clean clone of
bc5ae99 (same RTL).

| Unit | LUT4 | Carry | Flip-flops | LUT-RAM | EBR | LUT4 at a20712f |
|---|---|---|---|---|---|---|
| `gmd_formatter` with four queues | 4,256 | 588 | 4,620 | 0 | 16 | 3,648 |
| `gmd_pool` with the walker | 5,990 | 194 | 6,131 | 186 | 42 | 5,613 |
| `gmd_walker` | 1,947 | 66 | 1,923 | 186 | 0 | 1,608 |
| `gmd_gap_timer` | 361 | 103 | 437 | 0 | 12 | 394 |
| `gmd_engine` with pool and timer | 18,156 | 718 | 15,136 | 445 | 62 | 17,994 |
| `gmd_top` (`scripts/synth.sh`) | 43,937 | 6,050 | 43,807 | 691 | 164 | 43,526 |

The gap timer's 2,048 places (design review V3) take 12 EBRs where the
1,024-place queue of a20712f took 6, so the engine holds 62 and the design
164 of the device's 208. Since a20712f the walker (339 LUT4 more) changed
by the declaration flag, the close handover, the flush from its request and
the 6-cycle word read (9c1e60e, a127aa7, d52b0ab, f4dbce6), and the
formatter (608 more) only in its shard queues, by the byte shifter toward
the MAC (307891d); no part of either growth was counted apart. The parts
tables below are those of a20712f and were not redrawn. Run 20 placed
62,919 TRELLIS_COMB.

## Release 1.1 against release 1.2

Release 1.1 is commit ce73c85, the commit of run 16. The release 1.2
figures are from commit a20712f, which differs from run 17's commit af335fb
by the gap-timer retiming (4b6fbd2) and the four shard-queue reset copies.
`gmd_engine` contains the pool and the gap timer, and the pool contains the
walker, so the engine is also shown without both.

| Unit | LUT4 1.1 | LUT4 1.2 | Carry 1.1 | Carry 1.2 | Flip-flops 1.1 | Flip-flops 1.2 | LUT-RAM 1.1 | LUT-RAM 1.2 | EBR 1.1 | EBR 1.2 |
|---|---|---|---|---|---|---|---|---|---|---|
| `gmd_formatter` with four queues | 1,925 | 3,648 | 192 | 588 | 2,471 | 4,036 | 0 | 0 | 16 | 16 |
| `gmd_tx_mac` (each of four) | 779 | 779 | 74 | 74 | 839 | 839 | 0 | 0 | 0 | 0 |
| `gmd_pool` with the walker | 4,018 | 5,613 | 122 | 194 | 3,984 | 5,910 | 0 | 113 | 42 | 42 |
| `gmd_walker` | | 1,608 | | 66 | | 1,910 | | 113 | | 0 |
| `gmd_gap_timer` | 18 | 394 | 44 | 89 | 115 | 406 | 0 | 0 | 4 | 6 |
| `gmd_engine` with pool and timer | 14,123 | 17,994 | 607 | 705 | 12,638 | 14,842 | 253 | 372 | 54 | 56 |
| engine less pool and timer | 10,087 | 11,987 | 441 | 422 | 8,539 | 8,526 | 253 | 259 | 8 | 8 |
| `gmd_host` | 1,692 | 1,719 | 99 | 97 | 3,289 | 3,291 | 10 | 10 | 1 | 1 |
| `gmd_top` | 37,857 | 43,526 | 5,469 | 6,032 | 39,515 | 43,429 | 499 | 618 | 156 | 158 |

The whole design grows by 5,669 LUT4, 563 carry cells and 119 LUT-RAM
blocks. The formatter (1,723), the walker (1,608), the engine outside the
pool (1,900) and the gap timer (376) make 5,607 of the LUT4s, the host 27
more, and 35 are not attributed. The pool outside the walker is unchanged
(4,005 LUT4 against 4,018). Placed, a carry cell fills two logic cells, and
nextpnr adds route-through LUTs and the LUT-RAM cells, so run 16's 54,121
and run 17's 61,879 TRELLIS_COMB (7,758 more) sit 5,326 and 6,289 cells
above LUT4 plus twice the carry cells. Note that the specification's
figures for the pool (5,891 LUT4 at f32ca86) and the formatter (3,644 at
91c4685) were measured on earlier commits.

The parts below are counted by the net name that `synth_ecp5` puts in
each cell's name (up to the first hierarchy dot), so a LUT that serves two
functions is counted once, under one of them. Each table adds up to its
unit's total.

### Formatter

The formatter grows by 1,723 LUT4, 396 carry cells and 1,565 flip-flops.

| Part | LUT4 1.1 | LUT4 1.2 | Carry 1.1 | Carry 1.2 | Flip-flops 1.1 | Flip-flops 1.2 |
|---|---|---|---|---|---|---|
| Four queues with their read buffers | 1,434 | 2,526 | 138 | 480 | 1,748 | 2,901 |
| Stage input select and holds | 288 | 574 | 0 | 0 | 291 | 588 |
| Fill turn, block counts and marker fit | | 308 | | 42 | | 118 |
| Room, free figure and reset notices | 161 | 184 | 54 | 66 | 81 | 85 |
| Other | 42 | 56 | 0 | 0 | 351 | 344 |

Alone, a release 1.2 queue (`gmd_shard_queue`) is 628 LUT4, 120 carry and
743 flip-flops, and the release 1.1 queue (`gmd_gray_queue` with registered
open flags) 107, 45 and 148, without the two-entry read buffer that release
1.1 kept in the formatter. With `wr_fill`, `reserve_valid` and
`close_valid` tied low, the release 1.2 queue synthesizes to 387 LUT4, 80
carry and 633 flip-flops, so 241 LUT4 a queue fold away with the block
inputs. The rest of the growth is block logic whose state flops are held at
zero only by reset, which Yosys cannot fold: the publish point that stops
at the first unfilled entry, the jump over a skip entry on the read side
and its total sent back through a word link, the second published count
that leaves skip entries out of the MAC's frame size, the probe wait for
the skip bit, and the flush that moves an open block to the new tail.

The stage now selects among the input, the input hold and the fill hold. A
three-way select with two select flops takes two LUT4 a bit, 574 for the
288 bits against 288 in release 1.1, and the fill hold adds 291 flip-flops.

Every part is needed for the reserved block as the architecture defines it
(one open block a shard, publication up to the first unfilled entry, void
entries skipped, a flush that keeps the walk going). No logic was found that
is computed twice or has no reader. The changes that would cut LUTs all move
the cycle at which a record, `ready` or `free_records` changes, which the
lockstep run and the unit testbench hold fixed, so nothing was taken out.
The stage select would fall to one LUT4 a bit if the walker's fills reached
the formatter through the engine's record port, so that one hold served
both, but that moves the select into the engine and the pool.

The transmit MAC is unchanged.

### Pool and walker

The pool outside the walker is unchanged, so its growth of 1,595 LUT4,
1,926 flip-flops and 113 LUT-RAM blocks is the walker.

| Walker part | LUT4 | Carry | Flip-flops | LUT-RAM |
|---|---|---|---|---|
| Notices and records built into the output queue | 518 | 16 | 579 | 0 |
| Per-context state and its four-way selects | 621 | 0 | 637 | 33 |
| Word compares (sequence, flush bound, tail) | 127 | 32 | 92 | 0 |
| Chain splice and free counts | 123 | 6 | 77 | 0 |
| Other, with the output queue of 16 records and the clear queue | 219 | 12 | 525 | 80 |

The walker itself is needed, because the architecture takes every list
walk off the decision path. Two parts could be smaller, and neither was
tried. The context fields (`expected`, `gap_first`, `gap_length`, the tag,
index and tail) are read at two places, the target stage and the
completion pick, each through a four-way select of flops. Held in LUT-RAM
with one copy for each read, they would lose the selects, and the
per-context write enables would become a write address. The output queue
of 16 records of 291 bits (73 of the LUT-RAM blocks) sits in series with
the formatter's fill hold, and its depth covers the pool reads in flight,
so a shallower queue also needs the walker's read admission changed.

### Gap timer

The timer grows from 18 to 394 LUT4, from 44 to 89 carry cells and from 4
to 6 EBRs.

| Part | LUT4 | Carry | EBR |
|---|---|---|---|
| Entry memory, 1,024 entries | | | 4 |
| Fill memory, 1,024 entries of 34 bits (filled, void, `E`) | | | 2 |
| Fill forwarding into the head (a fill of the head, of the entry being fetched, or caught in the fetch cycle) | 252 | 0 | |
| Entry taken from the write registers when fetched in its write cycle | 46 | 0 | |
| Deadline compares a cycle ahead, with the count as it is and a step on | 37 | 62 | |
| Other (registered count, write registers, clear of the fill memory after reset) | 59 | 27 | |

The fill memory is needed because a reserved entry does not know its `E`
until the walk completes, and 34 bits take two DP16KD in 1,024 x 18 mode.
The forwarding covers the EBR read latency, and the compares a cycle ahead
are the retiming that takes the microsecond count off the merger's take
decision. No part was found without a function.

### Engine outside the pool

Alone, the engine less the pool and the timer grows by 1,900 LUT4 with the
same number of flip-flops, because the list walk left it and the completion
entries came in. The table counts the whole engine by net name. In context
some pool cells carry engine net names (584 of them in release 1.2 against
83 in release 1.1), so the named engine parts grow by about 500 LUT4 more
than the engine alone does.

| Part | LUT4 1.1 | LUT4 1.2 |
|---|---|---|
| Pool and gap timer, by name | 3,935 | 5,029 |
| Write path: pick of a completion or the head decision, SECDED encode | 1,058 | 1,590 |
| Scan compares, with completions and open walks | 1,194 | 1,827 |
| Sequence forwarding, with completions | 832 | 1,242 |
| Hiding recent decisions behind a completion | | 920 |
| Walk request, wait and move | | 625 |
| List walk, flush and run emission, now in the walker | 1,174 | 418 |
| Other | 5,930 | 6,343 |

These are the completion entries, the walk-open compares and the write
priority that the architecture asks for. Two parts look larger than their
function, and neither was tried. The hide logic compares each of the 8
table entries with the key and slot of the completion selected by
`hide_context`, a four-way select of 52 bits. Registering the key and slot
of the completion as it is taken would remove that select. The write path
selects 147 bits among the four completion entries ahead of the head
decision's own select, and the architecture's decision to settle the
completion's turn a cycle ahead from registers rewrites this logic anyway.

## Release 1.0 against release 1.1

The requirements expect snapshot recovery to grow the decoders and the
state engine by under a tenth. This record compares the units of release
1.0 (commit 4c51386) with the integrated design of release 1.1 (commit
afd78e0, after the pool splice change, which an earlier version of this
table measured before), each unit synthesized alone by `scripts/unit_size.sh` with the
flow of `scripts/synth.sh` (Yosys 0.69, `read_slang`, `synth_ecp5
-nowidelut`, default parameters). `gmd_engine` contains the pool and the
gap timers, so the pool is also shown alone and the engine is shown without
it.

| Unit | LUT4 1.0 | LUT4 1.1 | Carry 1.0 | Carry 1.1 | Flip-flops 1.0 | Flip-flops 1.1 | EBR 1.0 | EBR 1.1 |
|---|---|---|---|---|---|---|---|---|
| `gmd_decoder` (each of four) | 299 | 293 | 185 | 185 | 978 | 979 | 0 | 0 |
| `gmd_merger` | 2,174 | 2,174 | 1,279 | 1,279 | 2,146 | 2,146 | 0 | 0 |
| `gmd_engine` with pool and timers | 13,482 | 14,123 | 528 | 607 | 12,063 | 12,638 | 50 | 54 |
| `gmd_pool` | 3,476 | 4,018 | 87 | 122 | 3,533 | 3,984 | 38 | 42 |
| engine less pool | 10,006 | 10,105 | 441 | 485 | 8,530 | 8,654 | 12 | 12 |

The engine without the pool grows by 1.0% in LUT4 and 1.5% in flip-flops
(snapshot operation, recovery flag, flush counter, and the idle bus cycles
of the SRAM turnaround), and the decoder loses 6 LUT4s because it no longer
counts snapshot messages apart from the records it delivers. Both stay well
under a tenth. The 44 more carry cells of the engine are the flush span and
the snapshot's sequence compare.

The pool grows by more than a tenth (16% in LUT4, 13% in flip-flops, 4
EBRs), and this growth is not part of snapshot recovery. It is the pool
sweep that frees the list of a slot lost in beat 0: an owner table of
2,048 entries in two banks of 1,024 (slot, line, request stamp, allocated
bit and parity) in 4 EBRs, the stamp compares of the sweep's two banks and
its request queue (specification, Pool, caps and timers).

The merger is unchanged, because it already passed every record kind but
heartbeats to the engine.
