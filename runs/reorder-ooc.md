# Reorder buffer out of context

This record covers the timing of one line's reorder buffer, `gmd_reorder`,
placed and routed alone with its descriptor queue (`gmd_gray_queue`) and
synchronizers. The write side runs on the line's 125 MHz receive clock and
the read side on the 90 MHz state clock. Each clock is timed about a third
above its target, at 165 MHz (`wr_clk`) and 120 MHz (`rd_clk`), to leave room
for the placement that the full design will force on the unit.

You can repeat the run with `tb/unit/reorder/ooc.sh`. The script synthesizes
the unit with `read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69), sets the
two clocks in a pre-pack script (`ctx.addClock`), and places and routes seeds
1 to 4 side by side with nextpnr-ecp5 0.11:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --pre-pack clocks.py --placer static --seed N --json gmd_reorder.json
```

Everything it writes stays under `build/ooc/reorder/`. The script ends with
`N passed, N failed` over the seeds and fails on a missed clock or a missing
figure.

## Result

All four seeds meet both clocks on the final RTL.

| Seed | wr_clk Fmax (MHz) | rd_clk Fmax (MHz) |
|---|---|---|
| 1 | 199.6 | 145.3 |
| 2 | 187.8 | 147.5 |
| 3 | 194.4 | 146.4 |
| 4 | 172.4 | 148.0 |

```
Info: Max frequency for clock 'wr_clk': 172.35 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock 'rd_clk': 148.04 MHz (PASS at 120.00 MHz)
Info:               DP16KD:      16/    208     7%
Info:           TRELLIS_FF:    1114/  83640     1%
Info:         TRELLIS_COMB:    2567/  83640     3%
Info:         TRELLIS_RAMW:      47/  10455     0%
```

The record ring maps to 16 DP16KD blocks, all in the 1,024 x 18 mode on
both ports, which matches the 16 EBRs of the budget. Synthesis gives 1,771
LUT4, 204 CCU2C, 47 TRELLIS_DPR16X4 and 1,114 flip-flops. The descriptor
queue, synthesized alone, takes 130 LUT4, 27 CCU2C and 26 DPR16X4 of that.

The logic is well above the 300 LUTs that the unit budget estimates. Most of
it is the resequencing state: 16 held-packet entries, each with a 32-bit
equality compare against the expected sequence, the 32-entry arrival-order
table that frees space in ring order, the lowest-sequence search for a skip,
and the deadline check. Four lines take about 10,300 logic cells against the
1,200 LUTs estimated, which raises the design estimate by about 9,100 LUTs
(11% of the device).

## First run and fixes

The first RTL missed both clocks on every seed by a wide margin.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| First RTL, wr_clk | 91.7 | 91.8 | 90.1 | 83.8 |
| First RTL, rd_clk | 71.6 | 68.5 | 71.5 | 71.1 |
| Registered decision flags, wr_clk | 148.2 | 134.9 | 128.6 | 135.9 |
| Registered decision flags, rd_clk | 114.7 | 115.4 | 113.8 | 117.3 |
| Flag-based full and empty, wr_clk | 173.6 | 186.5 | 179.9 | 196.4 |
| Flag-based full and empty, rd_clk | 139.6 | 155.8 | 143.6 | 144.8 |
| Skip priority over arrivals, wr_clk | 178.5 | 151.0 | 171.4 | not recorded |
| Skip priority over arrivals, rd_clk | 113.0 | 114.7 | 119.0 | not recorded |
| Registered skip flag (final), wr_clk | 199.6 | 187.8 | 194.4 | 172.4 |
| Registered skip flag (final), rd_clk | 145.3 | 147.5 | 146.4 | 148.0 |

On the write side, the synchronized free pointer was decoded from Gray code,
subtracted from the write pointer and compared with the ring size in the
same cycle that decided whether a record was written, and the descriptor
push then ran through the queue's own Gray decode and full compare. The free
pointer is now decoded one clock after the synchronizer, and the room test
is made a clock ahead as two flags (room now, and room after one more
write), chosen by whether the last cycle wrote. Both flags can only be
pessimistic, because the free pointer never moves back and a rewind only
adds room. The queue's full and empty flags are now registered compares of
Gray pointers (full is the read pointer with its two top bits inverted), and
the record count limit is a single bit (64 records, the most a packet can
carry).

On the read side, the held-packet match, the priority encoders and the
table updates formed one path of about 20 LUT levels. The decision flags are
now computed in two registered steps from the tables, and every decision
waits until two clocks have passed without one, so the flags always describe
the tables as they are. This costs two idle cycles between packets, well
below the 24 receive clocks that separate two records. When the skip was
given priority over a waiting arrival (so that sixteen held packets jump
before anything else is taken), the combined skip condition added three
levels and the read side fell to 113 MHz. The skip condition is now a
registered flag of the same two-step kind.

The remaining critical paths run from `select_index` through the packet
table updates (read side, 6.8 to 6.9 ns) and from the write reset or
`record_valid` through the rewind multiplexer into the write pointer (write
side, 5.0 to 5.8 ns).

## Crossings

Each crossing is made by structure, because nextpnr has no false-path
support. The worst routed path between the clocks, on any seed, is 1.20 ns
(`commit_pointer` into `commit_sync`), well inside one period of either
clock, so the bits of a Gray pointer cannot arrive out of step.

| Signal | From | To | Synchronizer | Why it is safe |
|---|---|---|---|---|
| `write_gray` (queue) | wr_clk | rd_clk | `write_pointer_sync`, 2 flops | Gray code, one step a clock |
| `read_gray` (queue) | rd_clk | wr_clk | `read_pointer_sync`, 2 flops | Gray code, one step a clock, also in a flush |
| `write_closed` | wr_clk | rd_clk | `closed_sync`, 2 flops | level of a four-phase handshake, raised two clocks after the last pointer move |
| `read_request` | rd_clk | wr_clk | `request_sync`, 2 flops | level of a four-phase handshake |
| `read_done` | rd_clk | wr_clk | `done_sync`, 2 flops | level of a four-phase handshake |
| `free_gray` | rd_clk | wr_clk | `free_sync`, 2 flops | Gray code, one step a clock |
| `commit_pointer` | wr_clk | rd_clk | `commit_sync`, 2 flops | binary, read only during a flush, held still from two clocks before `write_closed` rises |
| record ring, descriptor memory | wr_clk | rd_clk | none (dual-clock RAM) | an entry is read only after the pointer that covers it has crossed |
| `power_on_rst` | any | each side | `gmd_reset_sync`, 2 flops | asynchronous assert, synchronous release |

## Not checked

nextpnr-ecp5 reports no hold analysis for these runs, so hold was not
checked. The unit was timed alone, with its ports unconstrained, so paths
from the merger's `head_pop` and from the decoder's outputs are only timed
inside the full design.
