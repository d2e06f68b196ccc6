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

Everything it writes stays under `build/ooc/reorder/`. The script takes the
routed figure of each clock (the last one in the log, because nextpnr also
prints an estimate after placement), ends with `N passed, N failed` over the
seeds and fails on a missed clock or a missing figure.

## Result

All four seeds meet both clocks on the final RTL, which has the 256-entry
arrival-order table, the 64-entry descriptor queue and the packet stamp of
erratum E2. This run uses the descriptor queue with its registered open
flags and tree Gray decode.

| Seed | wr_clk Fmax (MHz) | rd_clk Fmax (MHz) |
|---|---|---|
| 1 | 188.9 | 126.7 |
| 2 | 191.2 | 130.3 |
| 3 | 184.0 | 128.8 |
| 4 | 189.1 | 133.2 |

```
Info: Max frequency for clock 'wr_clk': 188.86 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock 'rd_clk': 126.66 MHz (PASS at 120.00 MHz)
Info:               DP16KD:      18/    208     8%
Info:           TRELLIS_FF:    1588/  83640     1%
Info:         TRELLIS_COMB:    4604/  83640     5%
Info:         TRELLIS_RAMW:     113/  10455     1%
```

The record ring maps to 16 DP16KD blocks, all in the 1,024 x 18 mode on
both ports, which matches the 16 EBRs of the budget. The descriptor queue
takes the other two, because at 64 entries of 50 bits Yosys places it in
block RAM instead of distributed RAM. Synthesis gives 3,326 LUT4, 237 CCU2C,
113 TRELLIS_DPR16X4 and 1,588 flip-flops. The arrival stamps (64 x 39 bits)
and the arrival-order table are in distributed RAM.

The logic is far above the 300 LUTs that the unit budget estimates. Most of
it is the resequencing state: 16 held-packet entries, each with a 32-bit
equality compare against the expected sequence and a 39-bit stamp, the
256-entry arrival-order table that frees space in ring order, the
lowest-sequence search for a skip, and the deadline check. Four lines take
about 18,400 logic cells against the 1,200 LUTs estimated.

The worst read-side paths (7.5 to 7.9 ns) run from the merger's pop through
the fetch of the head register, or from the arrival-order flags into the
freeing of space. The worst write-side paths run from `record_valid` into
the write pointer (5.2 to 5.4 ns).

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

The critical paths then ran from `select_index` through the packet
table updates (read side, 6.8 to 6.9 ns) and from the write reset or
`record_valid` through the rewind multiplexer into the write pointer (write
side, 5.0 to 5.8 ns).

## Packet stamp and deeper tables

The descriptor queue was raised to 64 entries and the arrival-order table to
256 before this change. The unit then missed the read clock on every seed,
and the write clock on three. Erratum E2 added the stamp logic on top.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Deeper tables, before the stamp, wr_clk | 195.0 | 178.3 | 160.4 | 165.3 |
| Deeper tables, before the stamp, rd_clk | 113.2 | 113.7 | 107.4 | 115.6 |
| Stamp, descriptor copied into fabric, wr_clk | 163.4 | 147.8 | 174.1 | 172.8 |
| Stamp, descriptor copied into fabric, rd_clk | 125.2 | 128.9 | 121.7 | 125.3 |
| Write pointer selected, not added, wr_clk | 180.0 | 171.7 | 193.5 | 167.0 |
| Write pointer selected, not added, rd_clk | 114.8 | 128.1 | 113.6 | 115.7 |
| Arrival settled a clock ahead, oldest done flag registered, wr_clk | 195.1 | 180.4 | 180.8 | 183.4 |
| Arrival settled a clock ahead, oldest done flag registered, rd_clk | 129.6 | 136.0 | 137.8 | 124.3 |
| Same, with the revised descriptor queue (final), wr_clk | 188.9 | 191.2 | 184.0 | 189.1 |
| Same, with the revised descriptor queue (final), rd_clk | 126.7 | 130.3 | 128.8 | 133.2 |

At 64 entries the descriptor queue went into block RAM, whose output has a
clock-to-output of about 4.2 ns, and that output fed the 32-bit sequence
compares of the arrival flags directly:

```
Info:   clk-to-q  4.26  4.26 Source descriptor_queue.memory.0.0.DOB1
Info:    routing  1.34  5.61 Net descriptor_out[19] (73,46) -> (78,47)
Info: 4.82 ns logic, 4.49 ns routing
```

The read side now copies the queue output into a fabric register
(`descriptor_copy`) and takes the arrival flags and table writes from the
copy, and an arrival waits one more clock (`descriptor_settled`) so the
flags describe the copy. The stamp itself is read from distributed RAM
indexed by the count of descriptors taken, and it is written when the
queue's fill count shows a new descriptor.

On the write side, `write_record` (three LUT levels from `record_valid`)
was the carry input of the pointer adder into `commit_pointer`. The
incremented pointer is now formed from the register alone and selected by
`write_record`.

The last two read-side paths both ended in the descriptor queue's pointer
enables. One ran from the arrival decision, through `rd_ready`, into the
queue's fetch and step logic. The arrival is now decided a clock ahead into
`arrival_go`, from flags that only an action can change, and only a skip
falling due is checked in the cycle itself. An arrival therefore waits
three idle clocks instead of two, still far below the 24 receive clocks
between two records. The other ran from `order_head`
through the 256-way select of `order_done`:

```
Info:   clk-to-q  0.40  0.40 Source order_head_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.80 Source descriptor_queue.step_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_CE_1.CE
Info: 1.84 ns logic, 6.97 ns routing
```

The done flag of the oldest packet is now registered (`head_done`), and no
packet is freed in the clock after a free or after a descriptor is taken,
when that copy can be stale. Space is then returned at most every second
clock, well above one packet per 24 receive clocks.

## Crossings

Each crossing is made by structure, because nextpnr has no false-path
support. The worst routed path between the clocks, on any seed of the final
run, is 1.39 ns, well inside one period of either clock, so the bits of a
Gray pointer cannot arrive out of step. The stamp adds no crossing, because
it is taken on the read side from the queue's own read-side fill count.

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
