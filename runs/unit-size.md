# Unit sizes, release 1.0 against release 1.1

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
