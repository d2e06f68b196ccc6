# State engine out of context

This record covers the timing of the instrument state engine (`gmd_engine`)
placed and routed alone, with the pending-list pool, the gap-timer queue and
the shard table inside it. The engine runs on the 90 MHz state clock and is
timed at 120 MHz, about a third above it, to leave room for the placement
that the full design will force on it. The SRAM PHY is not part of this run,
because its registers sit in the I/O cells.

You can repeat the run with `tb/unit/engine/ooc.sh`. The script synthesizes
the engine with `read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69),
checks that it uses 49 DP16KD, and places and routes seeds 1 to 4 side by
side with nextpnr-ecp5 0.11:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --freq 120 --placer static --seed N --json gmd_engine.json
```

Everything it writes stays under `build/ooc/engine/`. The script takes the
routed figure (the last `Max frequency` line), ends with `N passed, N failed`
and fails on a wrong EBR count, a missed clock or a missing figure.

## Result

Three seeds of four meet 120 MHz on the final RTL, and the fourth reaches
109.7 MHz, 22% above the state clock.

| Seed | Fmax (MHz) | Slack at 120 MHz (ns) | Worst path |
|---|---|---|---|
| 1 | 134.70 | 0.91 | slot index of an in-flight entry to the issue match |
| 2 | 131.87 | 0.75 | output queue read through the release test into `head_due` |
| 3 | 135.80 | 0.97 | squash into the beat enables of the in-flight entries |
| 4 | 109.70 | -0.78 | output queue read through the release test into `head_due` |

```
Info: Max frequency for clock 'clk': 134.70 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 109.70 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source output_memory.0.5_DO_1_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.12 Source head_due_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 7.46 ns routing
```

The release test reads the head of the output queue from LUT RAM, subtracts
the next cycle count and registers the result. It is about 1.7 ns of logic,
and its routing varies from 5.9 to 7.5 ns with the seed.

## Erratum E10

The engine now checks "`s > E`, `s` already pending" before the LATE rows of
the processing rules. A late update with `s > E` and a list that is not
empty issues a pool LOOKUP, which walks the list like an insert and never
writes. A DUPLICATE answer counts the update in DUPLICATES and any other
answer in GAP_DISCARDS. With an empty list the update is a gap discard at
once, without a pool command. The lookup runs in the insert state of the
sequencer, so the state count is unchanged.

Two timing changes came with it. The pool decodes SECDED over two cycles
(see the pool run record), which removed the 64-bit decoder from the worst
paths at the cost of one cycle for every pool read. The test for "the next
state is DECIDE_FINISH" that moves the load pointer is now written out per
state from registered flags, instead of being taken from the next state,
and the unit testbench checks it against the state that follows on every
cycle.

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 116.05 | 134.70 |
| 2 | 118.26 | 131.87 |
| 3 | 121.12 | 135.80 |
| 4 | 124.42 | 109.70 |

## Runs and fixes

Runs 1 to 10 were made with seeds 1 to 3 while the pipeline was being
closed, and runs 11 to 17 with the script. Each line gives the routed
figures, then the change that the worst paths of that run led to.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst path | Change for the next run |
|---|---|---|---|---|---|
| 1 | 84.8 | 81.8 | 84.5 | shard-queue room compare into the sequencer, sequencer state into the ring data enables | room check registered, decision written into the ring a cycle after it is taken, beat generation checked a cycle early, shard table output registered again in fabric |
| 2 | 85.7 | 86.5 | 90.8 | sequencer state through the pool stall into the forward enable of the ring data | forwarded data copied a cycle after the entry enters the in-flight table, rule comparisons moved into the two table-read cycles |
| 3 | 78.4 | 93.1 | 91.3 | output queue head through the release test into the per-shard counts | head of the output queue held in a register with a registered release test |
| 4 | 96.1 | 106.0 | 96.6 | output queue count through the full test into the write of the queue | full flag registered, with two entries to spare |
| 5 | 97.1 | 91.3 | 101.4 | sequencer state through the pool stall into the issue, and the timer queue's ready into the declare step | pool stall and timer-queue ready registered |
| 6 | 105.0 | 103.3 | 109.7 | ring data through the write-beat encoder, ring count through the input room test | write beats encoded a cycle after they leave the ring, input room test registered, superseded entry looked up at the start of the decision |
| 7 | 109.6 | 112.1 | 116.3 | start of a decision into 700 load enables, declare step from the timer test | decision inputs loaded every cycle, declare step split from the timer push |
| 8 | 118.8 | 117.6 | 116.2 | pool word decoder, shard-queue room mux, release test after the output queue read | room kept per shard, both release tests computed before the head mux |
| 9 | 108.0 | 117.1 | 117.3 | room mux from the decided shard into the load enables of the act step, pool decoder | room flag registered for the decided shard |
| 10 | 125.3 | 111.0 | 118.9 | sequencer state through the pool command valid into the pool | pool command presented from a register |
| 11 | 114.9 | 107.6 | 105.5 | next decision started in the finish cycle, from the state decode through the load-pointer adder and the beat flags (seed 4: 113.3) | load pointer registered from the next state |
| 12 | 114.3 | 119.0 | 125.6 | pool decoder, and the load pointer through the ready test of the idle state (seed 4: 118.5) | idle state kept out of the load-pointer increment |
| 13 | 116.1 | 118.3 | 121.1 | pool decoder, act step into the load pointer (seed 4: 124.4) | LOOKUP added in its own sequencer state, pool decode split over two cycles |
| 14 | 106.6 | 105.2 | 102.0 | act step through the output states into the load pointer, pool walk decision into the 224 enables of the record write data (seed 4: 112.7) | lookup run in the insert state, record write data loaded every cycle, pool full and lookup folded into one flag at command accept |
| 15 | 114.0 | 107.4 | 106.8 | sequencer state into the load pointer (seed 4: 118.0) | finish test written out per state from registered flags |
| 16 | 126.1 | 124.7 | 107.6 | output queue read through the release test, issue match into the forwarded flags (seed 4: 118.4) | equality of the release time tested beside the subtraction |
| 17 | 134.7 | 131.9 | 135.8 | see the result (seed 4: 109.7) | |

Runs 9 and 10 were made side by side, so the change after run 9 first
appears in run 11. Run 10 also carried a throughput change: the next
operation is loaded in the finish cycle of the one before, which cuts a
simple decision from 8 to 6 cycles. Its load path became the worst path of
run 11.

## Size

The engine with its pool, timer queue and shard table takes the figures
below from Yosys and nextpnr. The pool and timer queue alone take 3,708 and
132 TRELLIS_COMB and 38 and 3 DP16KD (see the pool run record), so the
engine's own share is about 9,800 TRELLIS_COMB and 8 DP16KD. This is over
the 6,500 LUTs of the estimate.

| Resource | Engine with pool | Pool and timers | Engine share |
|---|---|---|---|
| TRELLIS_COMB | 13,668 | 3,840 | 9,828 |
| LUT4 (Yosys) | 11,070 | 3,502 | 7,568 |
| CCU2C | 448 | 131 | 317 |
| TRELLIS_DPR16X4 | 246 | 0 | 246 |
| TRELLIS_FF | 8,383 | 3,627 | 4,756 |
| DP16KD | 49 | 41 | 8 |

Most of the excess is in the eight in-flight entries, each with 128 bits
of slot content written from three sources (returned beats, forwarded
content, decision) and read by three (forward copy, decision load, write
encoder). The operation records and the output queue sit in LUT RAM.

## What failed or was not checked

Seed 4 misses 120 MHz by 0.78 ns on the release test of the output queue,
where run 13 had every seed at 116 MHz or more. The
release test could be taken a cycle ahead of the head load, which was not
tried. Only the setup figure at 120 MHz was read from the reports. The run
covers the engine alone: the SRAM PHY registers are in the I/O cells and are
timed in the full-design run, and the I/O budget in the PHY source is
arithmetic on assumed SRAM and board figures, not a tool report. A quick
pack of a one-flop design confirmed that nextpnr-ecp5 0.11 leaves a plain
output flop in the fabric (IOLOGIC 0 of 224), which is why the PHY
instantiates ODDRX1F and IDDRX1F.
