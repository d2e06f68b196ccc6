# Pool and gap timers out of context

This record covers the timing of the pending-list pool (`gmd_pool`, with its
five `gmd_secded` groups) and the gap-timer queue (`gmd_gap_timer`), each
placed and routed alone. Both run on the 90 MHz state clock and are timed at
120 MHz, about a third above it, to leave room for the placement that the
full design will force on them.

You can repeat the run with `tb/unit/pool/ooc.sh`. The script synthesizes
each unit with `read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69), checks
the DP16KD count in the synthesis report (38 for the pool, 3 for the
timers), and places and routes seeds 1 to 4 of both units side by side with
nextpnr-ecp5 0.11:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --freq 120 --placer static --seed N --json gmd_pool.json
```

Everything it writes stays under `build/ooc/pool/`. The script takes the
routed figure (the last `Max frequency` line), ends with `N passed, N failed`
and fails on a wrong EBR count, a missed clock or a missing figure.

## Result

Every seed of both units meets 120 MHz on the final RTL.

| Unit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|
| `gmd_pool` | 145.5 | 150.7 | 161.5 | 147.3 |
| `gmd_gap_timer` | 173.3 | 179.7 | 174.8 | 180.6 |

```
Info: Max frequency for clock 'clk': 150.69 MHz (PASS at 120.00 MHz)
Info:               DP16KD:      38/    208    18%
Info:           TRELLIS_FF:    3531/  83640     4%
Info:         TRELLIS_COMB:    3708/  83640     4%
```

| Unit | LUT4 | CCU2C | TRELLIS_COMB | Flip-flops | DP16KD |
|---|---|---|---|---|---|
| `gmd_pool` | 3,484 | 87 | 3,708 | 3,531 | 38 |
| `gmd_gap_timer` | 18 | 44 | 132 | 96 | 3 |

The pool word memory maps to 32 DP16KD for the four 72-bit record groups
and 6 for the 50-bit link group, all in the 2,048 x 9 mode, 38 in all. The
timer queue takes 3 DP16KD in the 1,024 x 18 mode. Together the two units
use 3,840 TRELLIS_COMB against the 4,500 LUTs of the estimate and the 41
EBRs that the data formats fix.

The worst pool paths are now the EBR output into the fabric register behind
it (6.2 to 6.9 ns, of which 4.3 ns is the EBR clock-to-output), the syndrome
step and the walk decision into the node word. The worst timer path runs
from a queue pointer to the EBR address (5.5 to 5.8 ns).

## First run and fixes

The first pool RTL missed 120 MHz on every seed.

| Pool run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| First RTL | 95.0 | 93.3 | 91.4 | not run |
| Sequence compares registered as each word is captured | 105.4 | 102.1 | 101.8 | not run |
| Tail test registered, response record no longer cleared | 109.8 | 91.1 | 98.3 | not run |
| ECC flags and free-list flags registered, first record selected from held registers | 138.4 | 132.0 | 135.8 | not run |
| Edits that let Icarus elaborate the unit | 134.8 | 131.0 | 131.1 | 132.1 |
| LOOKUP command, SECDED decode split over two cycles | 145.5 | 150.7 | 161.5 | 147.3 |

In the first RTL the state machine compared the sequence of the word just
read with the new or the expected sequence, decided, and loaded the 288-bit
response record in the same cycle:

```
Info:   clk-to-q  0.40  0.40 Source node_word_TRELLIS_FF_Q_230.Q
Info:    routing  2.11 10.53 Net ..._LUT4_C_Z (68,49) -> (41,39)
Info:                          Sink resp_first_record_TRELLIS_FF_Q_92.CE
Info: 2.02 ns logic, 8.52 ns routing
```

The compares (equal to the new sequence, serial order against it, and equal
to the expected sequence) are now made when a word is captured and kept as
flags beside it. The next misses were the 11-bit test of the walk node
against the list tail and the `in_use` compares for a full pool and for a
non-empty free list, each ahead of the same wide load. The tail test is now
made when the node index is loaded. The two free-list conditions are kept as
registers and updated together with the counts.

The last change removed the load itself. The response record is a select of
the register that already holds the record (head word, new record or walk
node), so the decision drives two select bits instead of 288 enables. None of
these registers changes in the cycle of the response. The ECC strobes are
also taken one cycle later, from registered group flags, because the OR over
five decoders spread across the EBR columns was the worst path of seed 1.

The last change followed the engine run, in which the 64-bit decoder from
`record_code` into `word` was one of the two worst paths (8.0 to 8.5 ns). The
decode now takes two cycles. The first recomputes the check bits of each
group and registers the syndromes with the stored data. The second passes
each syndrome to a `gmd_secded` decoder whose data input is zero, which
returns the bit to flip and the error class, and applies the flip. A read
therefore returns one cycle later, and the ports behave as before apart
from that cycle. The record half of the write data is now loaded from the
command every cycle instead of under the walk decision, which removed 224
clock enables from the walk. The same run added the LOOKUP command, which
uses the insert walk and never writes. Each hop of a walk and each record of
a release run takes one cycle more than before.

## Pool sweep

The pool sweep of release 1.1 adds the owner table, the walk and the swept
chain (specification, Pool sweep). The pool was timed alone again on commit
ec8389b with `UNITS=gmd_pool tb/unit/pool/ooc.sh`, which checks for 42
DP16KD now. All four seeds meet 120 MHz.

| Pool run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Before the sweep | 145.5 | 150.7 | 161.5 | 147.3 |
| Sweep, first version (working tree, not committed) | 116.8 | 117.7 | 127.6 | 120.8 |
| Sweep, request and restart registered (ec8389b) | 136.4 | 142.6 | 131.3 | 131.0 |

| Pool | LUT4 | CCU2C | TRELLIS_COMB | Flip-flops | DP16KD |
|---|---|---|---|---|---|
| Before the sweep | 3,484 | 87 | 3,708 | 3,531 | 38 |
| With the sweep | 3,937 | 122 | 4,255 | 3,983 | 42 |

In the first version the end of a sweep restarted the waiting request in the
same cycle. The test for the end ran from the chain count through the
splice conditions into the stamp adder:

```
Info:   clk-to-q  0.40  0.40 Source chain_count_TRELLIS_FF_Q_7.Q
Info:      logic  0.18  8.44 Source waiting_LUT4_C_Z_..._LUT4_Z_6.F
Info:                          Sink sweep_stamp_TRELLIS_FF_Q_11.DI
ERROR: Max frequency for clock 'clk': 116.82 MHz (FAIL at 120.00 MHz)
```

The waiting request now starts a cycle after the sweep ends, with its stamp
kept from its arrival, and the request from the engine is registered on its
way in. The worst path is now the splice decision from the sequencer state
into the link write data (7.3 ns on seed 1).

```
Info: Max frequency for clock 'clk': 136.37 MHz (PASS at 120.00 MHz)
Info:               DP16KD:      42/    208    20%
Info:           TRELLIS_FF:    3983/  83640     4%
Info:         TRELLIS_COMB:    4255/  83640     5%
```

## Not checked

The units were placed alone, so the input and output ports are not timed and
the routes to the engine will be longer in the full design. Only the setup
figure at 120 MHz was read from the reports. The first three runs used
seeds 1 to 3 only.
