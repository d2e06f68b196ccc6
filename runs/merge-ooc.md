# Merger out of context

This record covers the timing of the four-way merger, `gmd_merger`, placed
and routed alone. It runs on the 90 MHz state clock and is timed at 120 MHz,
about a third above it.

The merger decides in three registered stages. Stage 1 copies the order key
of every head and the age of its packet (the microsecond count less the
head's stamp). Stage 2 compares every pair of keys (six 104-bit compares) and
evaluates every line as if it were the candidate: its late test, its A/B
copy test, whether every headless line or the window floor lets it pass,
and, in a flag of its own, whether the watermark timeout has run out. Stage
3 picks the candidate from the pair results and registers the take. The
hold of each line is converted from the packet age to cycles in two steps
beside stages 2 and 3, so it is ready when the output register loads. The pop is that register gated by the live
`head_valid` of the taken line. After a take, no decision is made for three
cycles while the stages refill, which gives one take every four cycles when
every line has a head.

You can repeat the run with `tb/unit/merge/ooc.sh`. The script synthesizes
the unit with `read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69) and
places and routes seeds 1 to 4 side by side with nextpnr-ecp5 0.11:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --freq 120 --placer static --seed N --json gmd_merger.json
```

Everything it writes stays under `build/ooc/merge/`. The script takes the
routed figure, ends with `N passed, N failed` and fails on a missed clock or
a missing figure.

## Result

Every seed meets 120 MHz on the final RTL, with the packet stamp of erratum
E2 in place.

| Seed | Fmax (MHz) |
|---|---|
| 1 | 137.9 |
| 2 | 145.7 |
| 3 | 141.6 |
| 4 | 139.8 |

```
Info: Max frequency for clock 'clk': 139.76 MHz (PASS at 120.00 MHz)
Info:               DP16KD:       0/    208     0%
Info:           TRELLIS_FF:    2146/  83640     2%
Info:         TRELLIS_COMB:    4945/  83640     5%
```

Synthesis gives 2,157 LUT4, 1,281 CCU2C and 2,146 flip-flops. On seeds 2
to 4 the worst path is a 104-bit order compare from the key snapshot to the
pair-result register (6.9 to 7.2 ns, 4.3 ns of it carry logic). On seed 1 it
runs from the timeout flag through the decision into the settle counter
(7.3 ns, mostly routing).

The unit is well above the 2,300 LUTs of the estimate, at 4,945
TRELLIS_COMB. Most of it comes from evaluating all four lines in stage 2 so
that the decision stage only selects among flags.

| Part | Cells | Source of the figure |
|---|---|---|
| Pair order compares, 6 x 104 bits | 312 CCU2C | compare widths |
| Headless-line compares, 12 x 64 bits | 384 CCU2C | compare widths |
| Window floor and late compares, 8 x 64 bits | 256 CCU2C | compare widths |
| W in nanoseconds, L - W, packet age, timeout compare and hold conversion | about 330 CCU2C | adder widths |
| 288-bit select of the taken record | about 790 LUT4 | synthesis with the select tied to one line |
| A/B copy test, 4 x 104-bit equality | about 520 LUT4 and 429 FF | synthesis with the test removed |

Comparing only the selected candidate after stage 3 would need 6 compares
instead of 20, but it adds a stage and the take rate would fall to one in
five cycles. At 8 M messages/s with both copies of every message, the merger
makes 16 M takes/s, 5.6 cycles each, so five cycles would leave little
margin.

## First run and fixes

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB |
|---|---|---|---|---|---|
| First RTL | 125.9 | 131.0 | 113.1 | not run | 4,240 |
| One-hot decision, timeout counters | 138.5 | 130.1 | 135.5 | not run | 4,751 |
| Edits that let Icarus elaborate the unit | 121.9 | 133.7 | 140.7 | 136.0 | 4,762 |
| Timeout and hold counters reset | 88.1 | 139.9 | 130.8 | 134.5 | 4,823 |
| Wide loads enabled by the registered take (final) | 142.9 | 141.2 | 145.7 | 139.7 | 4,757 |

Seed 3 of the first RTL missed by 0.5 ns. The candidate was encoded into a
line number, and that number then selected the line's copy, late and release
flags before the decision:

```
Info:   clk-to-q  0.40  0.40 Source key_before[1]_TRELLIS_FF_Q_1.Q
Info:    routing  1.64  5.96 Net pick_line[0] (117,88) -> (95,85)
Info:      setup  0.29  8.84 Source settle_TRELLIS_FF_Q_1.LSR
Info: 1.94 ns logic, 6.90 ns routing
```

The release conditions of each line (no blocking headless line, the window
floor passed, or the timeout ended) are now combined in stage 2 into one
registered flag, and stage 3 takes the one-hot AND of the candidate and the
per-line flags. The encoded line is only registered for the pop. The
watermark timeout also changed from a 32-bit subtraction and compare per line
to a down-counter per line that is loaded when a record becomes the head and
steps with the microsecond count. That change did not reduce the cell count.

Seed 1 then fell to 88.1 MHz after a small reset change, on a path that had
been close on every run. The pop was qualified by the live `head_valid` of the
taken line, and that one signal enabled the 288-bit output register and
about 700 bits of merge state, placed across the device:

```
Info:   clk-to-q  0.40  0.40 Source take_line_TRELLIS_FF_Q.Q
Info:    routing  3.16  5.59 Net take_LUT4_B_Z[2] (107,6) -> (72,35)
Info:    routing  2.71  8.48 Net out_record_TRELLIS_FF_Q_DI_LUT4_Z_5_B[2] (72,35) -> (101,13)
Info:    routing  2.69 11.35 Net out_valid_TRELLIS_FF_Q_CE (101,13) -> (72,35)
Info: 1.12 ns logic, 10.23 ns routing
```

Now only the pop and `out_valid` see the live head. The output register loads
on the registered take alone, which is harmless when the head has gone,
because `out_valid` then stays low. The merge state (last time, last key,
highest released time) and the count strobes are updated one cycle later
from a registered copy of the taken key. That is still in time for the next
stage 2, which runs two cycles after the pop.

## Packet stamp (erratum E2)

The timeout and the hold were first counted per line from the cycle a
record became the head, by a microsecond down-counter and a cycle counter.
They now come from `head_stamp`, the time at which the record's packet
became readable in its reorder buffer. Stage 1 registers the age in
microseconds and the cycle difference within the microsecond. Stage 2
compares the age with the timeout and forms the hold as
`age x 90 + cycle difference + 4` in two partial sums (90 is 64 + 16 + 8 + 2,
so no multiplier is used), and a third register adds them and saturates at
65,535. The 4 covers the cycles from the stage 1 sample to the first cycle
the engine can accept the record. The merger unit testbench checks the
hold to the cycle.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| Before, head counters | 142.9 | 141.2 | 145.7 | 139.7 | 4,757 | 1,952 |
| Stamp, timeout inside the pass flag | 109.1 | 121.1 | 118.3 | 129.6 | 4,948 | 2,142 |
| Stamp, timeout in its own flag (final) | 137.9 | 145.7 | 141.6 | 139.8 | 4,945 | 2,146 |

In the first version the timeout compare was ORed into the pass flag of
stage 2 with the headless-line and window-floor terms. The placer put its
32-bit carry chain far from that flag:

```
Info:      logic  0.33  2.98 Source $nextpnr_CCU2C_41$CCU2_COMB0.F
Info:    routing  4.90  7.88 Net stage_passes_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C (52,71) -> (99,13)
Info:      setup  0.00  9.17 Source stage_passes_TRELLIS_FF_Q.DI
Info: 2.28 ns logic, 6.89 ns routing
```

The compare now has its own flag (`stage_timed_out`), and stage 3 ORs it
into the eligibility of each line, which adds one input to a LUT that was
already there. The take rate is unchanged, one take every four cycles with
every head present, as the unit testbench measures.

## Not checked

The unit was placed alone, so the head inputs from the reorder buffers, the
pops back to them and the record out to the engine are not timed. The
snapshot register keeps the reorder-buffer outputs off the compare paths,
but in the full design each pop runs from the reorder buffer's own
`head_valid` through the merger's select and back into that buffer's read
logic. The stamp inputs feed only the stage 1 age registers, so they add
no path of their own. Only the setup figure at 120 MHz was read from the
reports.
