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

Two seeds of four meet 120 MHz on the final RTL, and every seed is above
116 MHz, 29% above the state clock. The target is not met on seeds 1 and 2.

| Seed | Fmax (MHz) | Slack at 120 MHz (ns) | Worst path |
|---|---|---|---|
| 1 | 116.05 | -0.28 | act step of the sequencer to the load pointer |
| 2 | 118.26 | -0.12 | pool word decoder, `pool.record_code` to `pool.word` |
| 3 | 121.12 | 0.08 | |
| 4 | 124.42 | 0.30 | pool word decoder |

```
Info: Max frequency for clock 'clk': 121.12 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 116.05 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source pool.record_code_TRELLIS_FF_Q_64.Q
Info:      setup  0.00  8.04 Source pool.word_TRELLIS_FF_Q_223.DI
```

Two paths are left. The first is the 64-bit SECDED decoder inside the pool,
which is 7.4 to 7.6 ns when the pool is placed alone and 8.0 to 8.5 ns here.
The second runs from the act step of the sequencer, through its next state,
into the load pointer of the next decision. Both are about 5 LUT levels with
6 to 7 ns of routing.

## Runs and fixes

Runs 1 to 10 were made with seeds 1 to 3 while the pipeline was being
closed, and runs 11 to 13 with the script. Each line gives the routed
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
| 13 | 116.1 | 118.3 | 121.1 | see above (seed 4: 124.4) | |

Runs 9 and 10 were made side by side, so the change after run 9 first
appears in run 11. Run 10 also carried a throughput change: the next
operation is loaded in the finish cycle of the one before, which cuts a
simple decision from 8 to 6 cycles. Its load path became the worst path of
run 11.

## Size

The engine with its pool, timer queue and shard table takes the figures
below from Yosys and nextpnr. The pool and timer queue alone take 3,775 and
132 TRELLIS_COMB and 38 and 3 DP16KD (see the pool run record), so the
engine's own share is about 9,600 TRELLIS_COMB and 8 DP16KD. This is over
the 6,500 LUTs of the estimate.

| Resource | Engine with pool | Pool and timers | Engine share |
|---|---|---|---|
| TRELLIS_COMB | 13,514 | 3,907 | 9,607 |
| LUT4 (Yosys) | 10,916 | 3,569 | 7,347 |
| CCU2C | 448 | 131 | 317 |
| TRELLIS_DPR16X4 | 246 | 0 | 246 |
| TRELLIS_FF | 8,039 | 3,284 | 4,755 |
| DP16KD | 49 | 41 | 8 |

Most of the excess is in the eight in-flight entries, each with 128 bits
of slot content written from three sources (returned beats, forwarded
content, decision) and read by three (forward copy, decision load, write
encoder). The operation records and the output queue sit in LUT RAM.

## What failed or was not checked

Seeds 1 and 2 miss 120 MHz, by 0.28 and 0.12 ns. The pool decoder path
belongs to the pool. The path into the load pointer can be cut by loading
the next operation one cycle later, at the cost of one cycle a decision.
Neither was tried. The run covers the engine
alone: the SRAM PHY registers are in the I/O cells and are timed in the
full-design run, and the I/O budget in the PHY source is arithmetic on
assumed SRAM and board figures, not a tool report. A quick pack of a
one-flop design confirmed that nextpnr-ecp5 0.11 leaves a plain output flop
in the fabric (IOLOGIC 0 of 224), which is why the PHY instantiates
ODDRX1F and IDDRX1F.
