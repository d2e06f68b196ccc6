# State engine out of context

This record covers the timing of the instrument state engine (`gmd_engine`)
placed and routed alone, with the pending-list pool, the gap-timer queue and
the shard table inside it. The engine runs on the 90 MHz state clock and is
timed at 120 MHz, about a third above it, to leave room for the placement
that the full design will force on it. The SRAM PHY is not part of this run,
because its registers sit in the I/O cells.

You can repeat the run with `tb/unit/engine/ooc.sh`. The script synthesizes
the engine with `read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69),
checks the DP16KD count (50 since the gap-timer entry keeps all of `E`), and places and routes seeds 1 to 4, three
at a time, with nextpnr-ecp5 0.11:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --freq 120 --placer static --seed N --json gmd_engine.json
```

Everything it writes stays under `build/ooc/engine/`. The script takes the
routed figure (the last `Max frequency` line), ends with `N passed, N failed`
and fails on a wrong EBR count, a missed clock or a missing figure.

## Streamed-probe pipeline

The engine was rewritten so that probe reads are streamed one beat a cycle
and each decision takes the newest slot content from a table of the last
eight decisions (specification, State engine, Pipeline). The runs below
were made with `tb/unit/engine/ooc.sh` on working trees between the commits
named, seeds 1 to 4 side by side at 120 MHz. The script now expects 50
DP16KD, because the gap-timer entry keeps all 32 bits of `E` in 4 EBRs.

| Run | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path | Change for the next run |
|---|---|---|---|---|---|---|---|
| S1 | first streamed version, before e96106b | 71.4 | 70.7 | 69.6 | 76.7 | rotated pick of the operation asking for the stream, through the slot adder into the stream address | pick registered a cycle ahead, stream stop taken from flip-flops, newest table entry picked with masks of the write pointer |
| S2 | after e96106b | 96.8 | 84.0 | 91.3 | 88.2 | returned beat's ring entry through the scan state into the write enables of the slot data (seeds 1, 3, 4); follower compare (seed 2) | scan outcome registered and written a cycle later, with a bypass for the next beat of the same operation; ring membership kept as flags |
| S3 | before d2954da | 111.4 | 106.9 | 106.1 | 117.9 | generation check of the registered scan outcome into the slot data enables | outcome dropped in the scan stage when its operation is sent back in the same cycle; readiness of each operation registered |
| S4 | d2954da | 127.2 | 117.9 | 110.9 | 119.7 | follower compare into the ring entry (every seed) | compare registered a stage before allocation |
| S5 | before ce2ad73 | 129.1 | 122.4 | 110.7 | 120.3 | output-queue full flag through the pool's release ready into its response (seed 3); next cycle count through the release test (seed 4) | DECIDE_RUN flag for the pool's ready; next cycle counted in a register |
| S6 | ce2ad73 | 111.4 | 119.9 | 121.5 | 111.0 | decided action into the write enables of the table of recent decisions (every seed) | settle flag registered a state earlier, table written through a rotating one-hot select |
| S7 | before 0bf7b48 | 123.8 | 119.3 | 122.3 | 126.6 | returned beat's ring entry through the quotient mux into the scan stage (seed 2); key hash into the shard-table address (seed 3); SECDED encode of the write beat (seed 4) | quotient and expiry flag carried in the read tag |
| S8 | 0bf7b48 | 123.5 | 121.9 | 124.7 | 117.5 | key hash and owner tag into the shard-table address (seeds 1, 3); issue pointer through the grant into the issue step (seed 4) | shard-table index registered in DECIDE_SELECT |
| S9 | 5a581ea | 121.6 | 122.3 | 128.0 | 123.2 | gap-timer queue fetch (seed 1), issue grant into the read tag (seed 2), recent-decision compare (seed 3), timer push room into the load pointer (seed 4) | |

Run S9 meets 120 MHz on all four seeds, the first run of the streamed-probe
engine that does. The worst paths are spread over four parts of the engine
and are 70 to 80% routing, so the full device will move them.

```
Info: Max frequency for clock 'clk': 121.60 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 122.28 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 128.01 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 123.17 MHz (PASS at 120.00 MHz)
Info:               DP16KD:      50/    208    24%
Info:           TRELLIS_FF:   12059/  83640    14%
Info:         TRELLIS_COMB:   16167/  83640    19%
Info:         TRELLIS_RAMW:     253/  10455     2%
```

The engine grew from 13,668 TRELLIS_COMB and 8,383 flip-flops (in-flight
pipeline, commit d606a9f) to 16,167 and 12,059. The table of recent
decisions (8 entries of 212 bits), the per-operation scan state and the
registered pipeline stages take the difference. The rest of this record
describes the in-flight pipeline that the streamed one replaced.


## Recovery of lost instrument state

Commit 6fa6e5c adds the recovery of an instrument whose slot cannot be read
(specification, Uncorrectable beats): the scan keeps the first unreadable
slot as its end, a new action writes the slot whole behind a reason-6
notice, and the pool can drop a whole list. The runs below were made with
`tb/unit/engine/ooc.sh`, which now runs at most three seeds at a time, so
seed 4 is placed after the other three. The engine RTL before the change is
that of run S9.

| Run | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path | Change for the next run |
|---|---|---|---|---|---|---|---|
| L1 | 6fa6e5c | 120.35 | 122.96 | 115.26 | 120.26 | tail pointer through the issue test and grant into the issue beat count (seed 3), tail pointer into `passed_bad` (seed 1), both with 4.9 ns of routing from the tail | copy of the tail for the issue test, one-hot tail select for the entry flags |
| L2 | 6fa6e5c with both copies | 117.88 | 118.37 | 111.67 | 121.80 | recent-decision compare into `key_select` (seed 1), head pointer into the write-slot enables (seed 2), sequencer state into the load pointer (seed 3) | one-hot select dropped, issue copy kept |
| L3 | 6fa6e5c with the issue copy | 108.01 | 120.63 | 125.49 | 122.77 | head pointer through the write state into the write-slot enables, 7.8 ns of routing (seed 1) | none, the copy was dropped |

Neither copy was kept, because each moved the miss to another seed and L3
made it larger. The committed RTL is that of L1, which meets 120 MHz on
seeds 1, 2 and 4 and misses it on seed 3 by 0.34 ns. The state clock of
90 MHz is met on every seed of every run. The target stays open and is
listed as a known issue. L1 as the script reported it:

```
seed   MHz        result
1      120.35     pass
2      122.96     pass
3      115.26     fail
4      120.26     pass
              DP16KD:      50/    208    24%
          TRELLIS_FF:   12063/  83640    14%
        TRELLIS_COMB:   16338/  83640    19%
        TRELLIS_RAMW:     253/  10455     2%
4 passed, 1 failed
```

The logic grew by 171 TRELLIS_COMB and 4 flip-flops over S9 (16,338 and
12,063 in L1). The paths that fail are 75 to 85% routing, and all but the
`passed_bad` path of L1 lie in logic that the change does not touch, so
each run moved the worst path elsewhere rather than removing it. Only the
setup figure at 120 MHz was read from the reports. L2 and L3 were run on
working trees that were not committed.
## Snapshot recovery

Release 1.1 adds the snapshot operation and the RECOVERING flag to the
engine (commit 8719b2b). The snapshot is decided from facts that the update
compare already registers (`S + 1 = E` is `s - E` all ones, `S + 1 > E` is
its sign bit clear), its outputs use the move, notice, update and run steps
of the sequencer, and the flush of covered pending records adds two states
that loop over pool release runs. The runs below were made with
`tb/unit/engine/ooc.sh`, seeds 1 to 3 side by side and seed 4 after them.
The RTL before the change is that of run L1.

| Run | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path | Change for the next run |
|---|---|---|---|---|---|---|---|
| N1 | 8719b2b | 127.13 | 116.10 | 115.50 | 123.41 | load pointer through the readiness of the next operation and the whole next-state decode into `running`, 6.8 ns of routing (seeds 2, 3) | `running` set from the states that lead to DECIDE_RUN, which never include DECIDE_IDLE or DECIDE_FINISH |
| N2 | 946f18b | 121.27 | 115.43 | 126.45 | 123.03 | recent-decision key compare into `key_select` (seed 2), the path of L2 seed 1 | none |

N2 meets 120 MHz on seeds 1, 3 and 4 and misses it on seed 2 by 0.33 ns,
the same count as L1. The failing path lies in the table of recent
decisions, which the change does not touch, and is 79% routing. The worst
paths of the other seeds are the slot-hit select into `seen_tag`, the tail
pointer into the read tag and the follower compare, none of them new. The
90 MHz state clock is met on every seed. N2 as the script reported it:

```
seed   MHz        result
1      121.27     pass
2      115.43     fail
3      126.45     pass
4      123.03     pass
              DP16KD:      50/    208    24%
          TRELLIS_FF:   12187/  83640    14%
        TRELLIS_COMB:   16555/  83640    19%
        TRELLIS_RAMW:     253/  10455     2%
4 passed, 1 failed
```

The synthesis figures of the engine alone (the script's Yosys step) before
and after the change are given below. The engine of 5562ffe was synthesized
from an export of that commit.

| Cells | 5562ffe | 8719b2b (N1) | 946f18b (N2) |
|---|---|---|---|
| LUT4 | 13,421 | 13,719 | 13,595 |
| CCU2C | 528 | 572 | 572 |
| TRELLIS_FF | 12,063 | 12,192 | 12,187 |
| TRELLIS_DPR16X4 | 253 | 253 | 253 |
| DP16KD | 50 | 50 | 50 |

The engine grows by 1.3% in LUT4 and 1.0% in flip-flops. Only the setup
figure at 120 MHz was read from the reports. The full design was not placed
and routed with this engine.

## Stream reservation, not adopted

The stream reservation and the new bus order of commit f230b44 (kept out of
the design, see the last paragraph) put an adder
tree across the ring and the input stages in front of `in_ready`, and two
more pickers in front of the SRAM command. The runs below were made on
copies of the tree, seeds 1 to 3 side by side at 120 MHz and seed 4 after
them, with the commands of `tb/unit/engine/ooc.sh`, which now places at
most three seeds at a time.

| Run | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path | Change for the next run |
|---|---|---|---|---|---|---|---|
| S10 | f230b44 | 82.6 | 78.6 | 67.9 | not run | stage count through a MULT18X18D that Yosys chose for the multiply by the reservation, into the work sum (every seed) | sum built in registered steps, stage count multiplied with shifted adds |
| S11 | after f230b44 | 112.5 | 122.6 | 118.2 | not run | issue pointer through the new skip test of the entry into the grants and the SRAM command (seeds 1, 3) | skip flag registered per entry, beat 1 pick registered with the granted entry left out |
| S12 | after f230b44 | 116.9 | 109.1 | not run | not run | recent-decision compare into the key select (seed 1); registered skip flag still through the issue grant into the read tag (seed 2) | skip taken out of the grant: a blocked beat 1 read is dropped, a granted one is wasted |
| S13 | a7db50e | 95.1 | 107.0 | 104.9 | 103.6 | tail compare and follower flag of the issue entry through the grant of the first issue reads, which now goes ahead of the stream, into the stream grant and the SRAM command (every seed) | not made: register the test that the first issue reads are pending, so that the stream grant starts from a flip-flop |

The engine misses 120 MHz on every seed after the change. S13 is the last
state of the reservation, and it is worse than S12 on the paths it was meant to
fix, because taking the beat 1 skip out of the grant left the grant of the
first issue reads (`issue_early`) as the only link from the issue pointer
into the stream grant, and the placer spread it further. The worst paths
of S12 and S13 are 70 to 85% routing. Against S9 the engine grew from
16,167 to 16,821 TRELLIS_COMB and from 12,059 to 12,186 flip-flops, with
the same 50 DP16KD and no multiplier.

```
ERROR: Max frequency for clock 'clk': 95.06 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 107.04 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 104.90 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 103.63 MHz (FAIL at 120.00 MHz)
Info: 	        TRELLIS_COMB:   16821/  83640    20%
```

Runs S10 to S13 were placed and routed by hand with the commands of the
script, on synthesis of the same tree, so that seeds could be stopped when
a worse path showed. Seed 4 of S10 to S12 was stopped or not started for
the same reason. Seed 4 of S13 ran alone after seeds 1 to 3. The full design was not placed and routed with this
engine.

## Release delay and probe window for far keys, not adopted

Two more changes were tried so that two far keys accepted back to back
leave on time (design review P3), each on the engine of commit 5562ffe and
each kept to the release delay or the probe logic. F1 raises RELEASE_DELAY
from 100 to 126 cycles. F2 cuts the probe window from 32 to 18 slots, so a
key that finds neither itself nor an empty slot in 18 probes is refused,
and stops the probe stream after the last slot of the window from a
registered flag. The runs were made with `tb/unit/engine/ooc.sh` on the
commit named, seeds 1 to 3 side by side and seed 4 after them.

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | Worst path |
|---|---|---|---|---|---|---|---|
| F1 | ecb07bd | 125.00 | 125.57 | 127.47 | 119.20 | 16,339 | ring tail pointer through the issue grant into the follower flags (seed 4), 6.91 of 8.39 ns routing |
| F2 | f0844c4 | 116.73 | 119.27 | 116.58 | 116.97 | 16,289 | decided action into the notice record (seed 1), key hash into the follower compare (seed 2), recent-decision compare into the key select (seed 3), re-probe flag into the pending-notice flag (seed 4), 77 to 81% routing |

F1 changes one constant of the release-time adder, and its logic equals
that of L1 within one TRELLIS_COMB. Seed 4 misses 120 MHz by 0.06 ns on
the same kind of path from the ring's tail pointer that failed seed 3 of
L1, so the miss comes from placement and not from the change.

F2 misses 120 MHz on every seed, by 0.05 to 0.25 ns, with 50 fewer
TRELLIS_COMB than F1. None of its four worst paths passes through the
stream or the end-of-scan test that the change touches. As in runs L2 and
L3, a small change moved the worst paths into logic it does not touch, and
no run was made to show whether another placement recovers them.

Neither change was adopted, because the far-key check of the engine
testbench still fails with both (`runs/latency.md`, section Release delay
and probe window, not adopted), and F2 also misses 120 MHz. The engine RTL
was set back to that of 5562ffe. The state clock of 90 MHz is met on
every seed of both runs.

```
seed   MHz        result
1      125.00     pass
2      125.57     pass
3      127.47     pass
4      119.20     fail
        TRELLIS_COMB:   16339/  83640    19%
4 passed, 1 failed
```

```
seed   MHz        result
1      116.73     fail
2      119.27     fail
3      116.58     fail
4      116.97     fail
        TRELLIS_COMB:   16289/  83640    19%
1 passed, 4 failed
```

## Result of the in-flight pipeline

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

## Rate in the top-level sessions

The release rate sessions (`rates_burst` and `rates_sustained`) first
reported about 3.6 M unique updates/s out, where 4 M/s is needed, and set
FIRST on updates that the reference model releases without it. This
section records how both were traced and where they stand on the current
RTL, after errata E2 and E10.

You can measure the engine in any session with `tb/unit/engine/rates.sh
[--plant] [session]` (default `rates_burst`). It builds the session
testbench with `rate_probe.sv` bound into `gmd_engine`, runs the session
over a zeroed SRAM model with the 65,536-beat sweep, compares every shard
with the reference model and prints the probe figures. It fails when the
engine keeps a record that the merger offers waiting on more than 1% of
the offered cycles. With `--plant` the ring is limited to one operation,
and the script passes only if the hold check catches it. The planted run
held the merger on 92.1% of the offered cycles (48,851 cycles, all on ring
room).

### Cause

The earlier figures came from a testbench build that predates the
committed engine and output path. Its binary was run again on the inputs
of both sessions and gave the same figures, so they do not depend on the
session generator. Its counters show the fault:

```
compare: DIFF counter ECC_CORRECTED is 13726, expected 0
compare: DIFF counter ECC_UNCORRECTABLE is 34738, expected 0
compare: 4189 records, 3019 differences
```

Slot beats failed their SECDED check on read-back, so a lookup never found
the key that the update before it had inserted, and every update was
inserted again with FIRST set (3,017 differences, each on the FIRST flag
alone, sequences 2 to 11). In `rates_sustained` the same build let the
reorder buffers overflow (380 to 391 dropped packets a line), after which
A/B copies no longer met in the merger and B copies went out as updates.
Its shard ports carried 1.3 records a frame. The sources of that build
were not kept, so the fault is located only by these counters.

The current RTL reads every slot back clean (both ECC counters 0) and
matches the model record for record. The probe shows that the engine is
not the limit at these rates:

```
probe: record offered on 4189 cycles, 4189 accepted
probe: accepts span 98779 cycles, 23.59 cycles per accept
probe: held 0 cycles, 0.00% of the cycles offered
probe: sequencer busy 25142 cycles, 6.00 per accept
probe: act step waiting for shard-queue room 0 cycles
probe: further probes 2
probe: output queue full 0 cycles
```

A simple decision takes 6 cycles, which is 15 M records/s at 90 MHz, and
the sequencer was busy 14% of the time in `rates_burst` and 26% in
`rates_sustained` (135 further probes and 2 held cycles in 42,303
records). No operation waited for shard-queue room, and the output queue
never filled. A second probe, bound into `gmd_merger` for one run only,
counted 8,378 pops in `rates_burst` (one every 12 cycles on average,
against one every 4 that the merger can take), and on 68,346 of the 101,856
cycles with a head present no head was eligible yet, which is the merge
hold of the rules.

The output rate that `scripts/release/rates.py` prints divides the
records by the time from the first to the last record out. That span
ends with the merge hold of the last records. Once every line has stopped,
and no line sends heartbeats, the last record of each line waits for the
watermark timeout (140 us by default), counted from its packet's readable
time. The last record therefore leaves 114 to 124 us after the last input
frame, and the printed rate of the 1 ms burst session stays below its
input rate of 4.11 M unique/s.

### Before and after

| Figure | `rates_burst` before | `rates_burst` now | `rates_sustained` before | `rates_sustained` now |
|---|---|---|---|---|
| Messages in (M/s over four lines) | 8.212 | 8.212 | 8.455 | 8.455 |
| Unique updates expected | 4,189 | 4,189 | 42,303 | 42,303 |
| Unique updates out | 4,189 | 4,189 | 37,990 | 42,303 |
| Printed output rate (M/s) | 3.640 | 3.817 | 3.615 | 4.185 |
| Last record after last input (us) | 168.1 | 114.3 | 525.8 | 123.5 |
| Output frames | 3,219 | 1,415 | 29,371 | 16,656 |
| Differences from the model | 3,019 | 0 | 29,313 | 0 |
| ECC uncorrectable | 34,738 | 0 | 310,216 | 0 |

No RTL was changed for the rate, because the engine, merger and formatter
input side keep up with the offered traffic.

### Open points

The drain check of `scripts/release/rates.py` (last record within 50 us of
the last input) still fails in both sessions. It cannot pass while the
watermark timeout is 140 us and the sessions end without heartbeats. Either
the limit must allow for the timeout or the sessions must keep the lines
alive with heartbeats after their traffic.

The rate sessions load the table lightly (1,200 and 1,600 instruments), so
the cost of further probes at the design load of 0.38 was not seen in them.
At 17 extra cycles a probe and 0.31 further probes a message, a decision
averages about 11 cycles, or 8 M records/s. That covers 4 M unique
updates/s, but leaves no margin if all 8 M messages/s reach the engine
because A/B copies miss each other in the merger. No session at that load
and rate was run.

The `collide` session, where 34 keys share one home slot, shows the same
cost at its worst. It stays on the known-miss list, because the engine has
not drained when the counters are read, and `rates.sh collide` fails its
hold check. Every record matches the model, and the 12 differences are all
counters.

```
probe: record offered on 83542 cycles, 622 accepted
probe: accepts span 86279 cycles, 138.94 cycles per accept
probe: held 82920 cycles, 99.26% of the cycles offered
probe: further probes 4857
probe: issue waiting on an undecided slot 22589 cycles
```

That is 7.8 further probes a record and about 16 cycles a probe (86,279
cycles for 5,479 decisions), or 0.65 M records/s against 1.2 M offered.
Each probe must wait for the decision on the slot before it, so the cost
can be cut only by a probe that does not return to issue, which was not
tried.

## Bus turnaround

The engine's bus arbitration leaves an idle cycle after a write beat before
a read, and after a read before a write beat, so the issue and stream
grants and the write grant each take one more input, the registered SRAM
command of the cycle before (commit 384961b, the RTL of c4f5abf). The run
used `tb/unit/engine/ooc.sh` unchanged, seeds 1 to 3 side by side and seed
4 after them, while a full place and route ran beside it.

| Run | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|---|
| L1 | 6fa6e5c (release 1.0) | 120.35 | 122.96 | 115.26 | 120.26 | tail pointer through the issue test and grant into the issue beat count (seed 3) |
| T1 | c4f5abf | 126.61 | 129.57 | 117.26 | 121.04 | tail pointer through the issue test and grant into the enable of the SRAM command address, 4.34 ns of routing from the tail and 7.23 ns in all (seed 3) |

```
seed   MHz        result
1      126.61     pass
2      129.57     pass
3      117.26     fail
4      121.04     pass
              DP16KD:      50/    208    24%
          TRELLIS_FF:   12063/  83640    14%
        TRELLIS_COMB:   16322/  83640    19%
4 passed, 1 failed
```

Seed 3 still misses 120 MHz on the same family of paths as L1, by 0.19 ns,
and the 90 MHz state clock is met on every seed. The cell counts are those
of L1 within 16 TRELLIS_COMB. Only the setup figure at 120 MHz was read.

## Release 1.1 engine

The engine of release 1.1 carries the snapshot operation (runs N1 and N2
above), the bus turnaround (run T1) and the pool sweep together. Two runs of
`tb/unit/engine/ooc.sh` were made on the integrated tree, three seeds side
by side and the fourth after them, while other simulations shared the
machine.

| Run | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|---|
| I1 | 939a99e | 117.41 | 115.98 | 116.28 | 112.36 | pool sweep: chain count through the splice decision and the link ECC encoder into the link RAM's data input, on every seed |
| I2 | afd78e0 | 124.89 | 99.30 | 118.40 | 125.13 | seed 2: the pool's list-tail register to its node word through the no-room test, 8.0 of 10.07 ns routing across the die; seed 3: not read |

I1 showed that the sweep's splice, which decides whether the chain of swept
words joins the free list, fed the ECC encoder of the link word it writes.
In afd78e0 both candidate links are encoded from their registers, and the
splice selects a finished code word, with a flag in place of the chain
count's zero test. Those paths left the worst list in I2. I2's seed 2 is a
placement outlier: the failing path has 6 LUT levels (1.29 ns of logic),
and three routing hops of 2.2 to 3.1 ns cross the die. The 90 MHz state
clock is met on every seed of both runs, and the release run's place and
route of the whole design judges it there. 120 MHz alone is met on seeds 1
and 4 of I2, against three of four seeds in release 1.0 (L1).

```
seed   MHz        result
1      124.89     pass
2      99.30      fail
3      118.40     fail
4      125.13     pass
              DP16KD:      54/    208    25%
          TRELLIS_FF:   12638/  83640    15%
        TRELLIS_COMB:   17177/  83640    20%
        TRELLIS_RAMW:     253/  10455     2%
3 passed, 2 failed
```

The EBR check of the script now expects 54 (8 for the shard table, 42 for
the pool with its owner table, 4 for the timers).

## Release 1.2 engine

The engine of release 1.2 holds the walker inside the pool, the completion
entries beside the table of recent decisions, the gap-timer reservation
and the output-queue reservation. The runs below used
`tb/unit/engine/ooc.sh` unchanged, seeds 1 to 3 side by side and seed 4
after them, with the pool's no-room path inside the engine as in I2. Other
place and route runs and simulations shared the machine (load 14 to 33 on
15 cores), which changes the run time but not the result. The worst path
of each seed was read with `scripts/worst_paths.py --clock clk`.

| Run | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | Change for the next run |
|---|---|---|---|---|---|---|---|
| I3 | cf71444 (first integration) | 100.06 | 106.09 | 96.52 | 93.33 | 22,002 | completion's turn on the write path taken a cycle ahead (045022b, merged) |
| I4 | 52273be | 104.70 | 108.32 | 110.49 | 109.48 | 21,898 | completion's key and slot registered for the hide (61acfd3) |
| I5 | 61acfd3 | 102.18 | 109.46 | 102.47 | 108.34 | 21,634 | lookup hit registered beside the completion picks, re-read mask registered (4cb0b68) |
| I6 | 4cb0b68 | 110.36 | 109.61 | 109.02 | 104.90 | 21,803 | `evict_window` written out per state, undecided count and `ring_settled` registered (b8e3160) |
| I7 | b8e3160 | 92.52 | 101.67 | 97.09 | 99.45 | 21,826 | none |

| Run | Seed | Fmax (MHz) | Logic (ns) | Routing (ns) | Start | End |
|---|---|---|---|---|---|---|
| I3 | 1 | 100.06 | 1.58 | 8.41 | `new_shard` | `pool.walker.count[0]` (LSR) |
| I3 | 2 | 106.09 | 1.65 | 7.77 | `head` | `encode_seq` (CE) |
| I3 | 3 | 96.52 | 1.65 | 8.71 | `head` | `write_slot` (CE) |
| I3 | 4 | 93.33 | 1.29 | 9.42 | `new_shard` | `pool.walker.gap_first[2]` (CE) |
| I4 | 1 | 104.70 | 1.65 | 7.90 | `pool.walker.held_match` | `pool.walker.write_data` |
| I4 | 2 | 108.32 | 1.84 | 7.40 | `hide_context` | `history_visible` (CE) |
| I4 | 3 | 110.49 | 1.94 | 7.11 | `current_hash` | `completion_key_select` (LSR) |
| I4 | 4 | 109.48 | 1.84 | 7.30 | `hide_context` | `completion_visible` |
| I5 | 1 | 102.18 | 2.02 | 7.77 | `tail` | `stale` |
| I5 | 2 | 109.46 | 2.12 | 7.01 | `current_end_slot` | `completion_slot_select` (LSR) |
| I5 | 3 | 102.47 | 1.65 | 8.10 | `pool.walker.held_stale` | `pool.walker.gap_first[2]` (CE) |
| I5 | 4 | 108.34 | 1.76 | 7.47 | `pool.walker.held_stale` | `pool.walker.mode[2]` (LSR) |
| I6 | 1 | 110.36 | 1.84 | 7.23 | `pool.walker.held_mode` | `pool.walker.write_valid` |
| I6 | 2 | 109.61 | 2.02 | 7.11 | `tail` | `behind_current` |
| I6 | 3 | 109.02 | 1.65 | 7.52 | `tail` | `completion_valid` |
| I6 | 4 | 104.90 | 2.02 | 7.52 | `latch_pointer` | `evict_window` |
| I7 | 1 | 92.52 | 2.35 | 8.46 | `output_full` | `shard_held[2]` |
| I7 | 2 | 101.67 | 2.35 | 7.49 | `output_full` | `shard_held[1]` |
| I7 | 3 | 97.09 | 3.90 | 6.40 | `gap_timer.write_pointer` | `gap_timer.counted` |
| I7 | 4 | 99.45 | 3.88 | 6.17 | `gap_timer.read_pointer` | `gap_timer.counted` |

### Causes

In I3 seeds 2 and 3 fail on the cause of run 17. The head pointer is
compared with each context's barrier, the pick of a writable completion
follows, and the result enables the 128 bits of `encode_tag`,
`encode_seq` and `write_slot` across the die (2.70 ns for the last hop
on seed 2). Commit 045022b decides the completion's turn a cycle ahead
from registers, and the path is gone from I4.

Seeds 1 and 4 of I3 start at `new_shard`, which selects the context's
free flag for the walk request's valid, and run through the walker's
`walk_take` into the load enables of its context registers:

```
Info:   clk-to-q  0.40  0.40 Source new_shard_TRELLIS_FF_Q.Q
Info:    routing  1.94  2.34 Net new_shard[0] (75,40) -> (57,28)
Info:      logic  0.18  4.48 Source pool.walker.walk_take_LUT4_Z.F
Info:    routing  2.31  6.79 Net act_finishes_LUT4_B_Z[0] (57,52) -> (68,21)
Info:    routing  1.52  10.72 Net pool.walker.gap_first[2]_TRELLIS_FF_Q_CE (45,36) -> (54,47)
Info: 1.29 ns logic, 9.42 ns routing
```

This is the engine's walk request and the walker behind it, which were
being changed for the session misses at the same time, so it was not
touched here. A walk valid presented from a register would take the
decode of `new_shard` out of it. In I4 that family of paths no longer
leads seed 1. Its worst path is inside the walker, from `held_match`
through the tests of the held word (`clear_push`, `held_move`,
`held_reason`) into `write_data`, 7.90 ns of routing over two hops of
1.65 and 2.62 ns.

Seeds 2 and 4 of I4 fail on the hide that a completion makes of older
entries. `hide_context` picks the key hash and slot of the new
completion among the four contexts, and the pick is compared with the
8 recent decisions and the other completions into their visible flags.
Commit 61acfd3 keeps the key and slot of the completion in registers of
their own when it is taken, the same values that its entry receives, so
the compares start from flip-flops. The behaviour is unchanged, because
a context's entry cannot be taken again in the cycle of its hide.

Seed 3 of I4 and seed 2 of I5 fail in the lookup step of the decision.
The key hash (seed 3) or the end slot (seed 2) of the current operation
is compared with the 8 recent decisions, and any hit clears the
completion pick through the synchronous reset of `completion_key_select`
or `completion_slot_select`. Commit 4cb0b68 registers the completion
picks whole, with a flag for a hit among the recent decisions, and that
flag chooses between the two contents in DECIDE_SELECT, where the OR of
the two contents was before. The select and `key_found` still come from
the same compares one LUT earlier, so this takes one LUT and the reset
setup out of the compare-and-forward loop, not the loop itself.

Seed 1 of I5 runs from `tail`, with 3.92 ns of routing from its
flip-flop, through the count of undecided operations (`tail - decide`)
and the decode of each entry behind the current one into the `stale`
flags. The flags are set when a held completion is replaced. Commit
4cb0b68 registers the mask of entries behind the current one. A
replacement comes only while the sequencer waits, at least two cycles
after `decide` last moved, and an entry allocated in the cycle that the
mask lags issues its reads after the replaced completion's write, so the
marking is the same.

Seeds 3 and 4 of I5 and seed 1 of I4 fail inside the walker, from the
held word's tests to the load enables and resets of the context
registers (7.47 to 8.10 ns of routing). The walker is outside this
change, so these paths are reported only.

Seeds 2 and 3 of I6 start at `tail`, with 3.41 and 3.70 ns of routing
from its flip-flop to the first LUT. Seed 2 ends at the new mask
(`tail - decide` into `behind_current`), and seed 3 at `completion_valid`
through `ring_settled` (`decide == tail`), which releases a completion
entry once no undecided operation is left. Both come from the tail
pointer's fan-out across the die, the family of paths that L1 and T1
show for release 1.0 and 1.1. Registering `ring_settled` and giving the
mask its own copy of the tail would take them out. That was not tried,
because each place and route took about 25 minutes on the shared
machine. Seed 1 of I6 fails inside the walker again.

Seed 4 of I6 runs from `latch_pointer` through the readiness of the
operation that the sequencer loads and the whole next-state decode into
`evict_window`, which is registered from the next state. It is the
family of run 11 and N1. The window is open only in the wait states,
which the load states never lead to, so `evict_window` can be written
out per state from registered flags, as `running` was after N1. That
was not tried either.

### Result

| Figure | I3 (cf71444) | I6 (4cb0b68) |
|---|---|---|
| Lowest seed (MHz) | 93.33 | 104.90 |
| Highest seed (MHz) | 106.09 | 110.36 |
| Seeds at 120 MHz | 0 of 4 | 0 of 4 |
| TRELLIS_COMB | 22,002 | 21,803 |
| TRELLIS_FF | 14,842 | 14,908 |
| DP16KD | 56 | 56 |

The engine of release 1.2 alone does not meet 120 MHz on any seed, where
release 1.1 met it on two (I2). The 90 MHz state clock is met on every
seed of every run. What is left is the walker's own decode of its held
word (two of the four seeds of I5 and one of I6), the tail pointer's
fan-out, the next-state decode into `evict_window` and the lookup of the
decision.

### What failed or was not checked

Only the setup figure at 120 MHz was read, and hold was not. I6 used the
commands of `ooc.sh`, with each seed started as soon as fewer than three
jobs of this run were active, not three at a time. The walker's paths
and the engine's walk request (seeds 1 and 4 of I3) were not changed,
because that logic was being changed for the session misses at the same
time. The engine testbench (`tb/unit/engine/run.sh`) passed on 4cb0b68
with the found and hide tests and their planted faults.

### Run I7

Commit b8e3160 takes the three engine paths of I6 out of the sequencer and
the tail pointer, with the same behaviour cycle for cycle.

- `evict_window` is registered from a value written out per state, as the
  load test `finishing` is. A load state never leads to a wait, so it
  gives 0, and only the wait states and the states that can hold
  (`DECIDE_RESERVE`, `DECIDE_TIMER`, `DECIDE_WALK`) give their own hold
  condition. The readiness of the loaded operation no longer reaches it.
- The number of undecided operations (`tail - decide`) is kept in a
  counter of its own, which moves with `allocate` and `finish_apply`. The
  mask of entries behind the current one is taken from it, and
  `ring_settled` is registered from its next value, so it equals
  `decide == tail` of the same cycle.

The change was checked in simulation against the old expressions before
it was committed. The short-sweep runs of `tb/unit/engine/run.sh` were
made on a build that stopped on any cycle where `undecided`,
`ring_settled` or `evict_window` differed from the old value, and none
stopped.

The run used the commands of `tb/unit/engine/ooc.sh`, two seeds at a time
(4 and 2, then 3 and 1), because other runs shared the machine. It is
also the first run on the tree that holds the pool's walk request
register (89792e3) and the gap timer judged full on its timers
(d1ab05d). The EBR check of the script fails, because that gap timer
sizes its two memories to the power of two above `TIMER_DEPTH`, and the
engine now synthesizes to 62 DP16KD where the script expects 56.

```
ERROR: Max frequency for clock 'clk': 92.52 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 101.67 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 97.09 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 99.45 MHz (FAIL at 120.00 MHz)
              DP16KD:      62/    208    29%
          TRELLIS_FF:   15149/  83640    18%
        TRELLIS_COMB:   21826/  83640    26%
        TRELLIS_RAMW:     372/  10455     3%
```

None of the I6 paths leads a seed. Two new families do, and neither
comes from this change.

Seeds 1 and 2 run from `output_full` through the walk handshake into the
held-room counts of the output queue. In `DECIDE_WALK` the engine's
`emit_valid` is `walk_valid && walk_ready`, and `walk_ready` now selects
the free flag of the request's context in the pool, next to the walker.
The path crosses the die three times (1.63, 1.25 and 2.48 ns on seed 1)
before `emit_valid` enters the 10-bit add and subtract of every
`shard_held` count:

```
Info:   clk-to-q  0.40  0.40 Source output_full_TRELLIS_FF_Q.Q
Info:    routing  1.63  2.03 Net act_finishes_LUT4_C_Z_LUT4_Z_1_D[1] (54,68) -> (63,49)
Info:    routing  1.25  3.45 Net count_walk_full_TRELLIS_FF_Q_DI_LUT4_Z_C[0] (63,49) -> (85,49)
Info:    routing  2.48  6.58 Net act_finishes_LUT4_C_Z[2] (86,49) -> (54,65)
Info:    routing  1.09  7.85 Net emit_valid (54,65) -> (58,73)
Info: 2.35 ns logic, 8.46 ns routing
```

Both sums of each count, with and without the emitted block, can be
formed from registers and selected by `emit_valid` in the last LUT,
because `emit_block` equals `decide_state == DECIDE_WALK` whenever
`emit_valid` is asserted. That was not tried.

Seeds 3 and 4 stay inside the gap timer. The pointers form the occupancy
through a carry chain, the full test gives `push_ready`,
`reserve_ready` and `take`, and `take` enters the add and subtract of
`counted` (3.88 to 3.90 ns of logic). A full flag registered a cycle
ahead, from the next values of the pointers, would take the carry chain
out. That was not tried either.

The same commands were run on 89792e3, the parent of b8e3160, for seeds
2 to 4, to tell this change from the others since I6. Seeds 2 and 3
failed there in the gap timer and seed 4 inside the walker (`held_stale`
to `write_data`, 9.89 ns of routing).

| Seed | 89792e3 (MHz) | b8e3160 (MHz) | Worst path on 89792e3 |
|---|---|---|---|
| 2 | 103.96 | 101.67 | `gap_timer.read_pointer` to `count_walk_full` |
| 3 | 104.17 | 97.09 | `gap_timer.read_pointer` to `gap_timer.counted` |
| 4 | 86.65 | 99.45 | `pool.walker.held_stale` to `pool.walker.write_data` |

Seeds 2 and 3 are lower on b8e3160 and seed 4 is higher, each on a path
that the change does not touch. With three seeds and a spread of 17 MHz
between seeds of one tree, the change can be said only to leave the I6
paths behind, not to move the figure. 120 MHz is met on no seed, and the limit of the engine alone is
now the walk handshake into the output queue's counts, the gap timer's
full test and the walker's held word.

### What failed or was not checked in I7

Only the setup figure at 120 MHz was read. The EBR check of `ooc.sh`
fails at 62 DP16KD. The walker's own paths were not changed.

The engine testbench was run in part on b8e3160. `walks`, `rules` and
`latency` passed (8 checks), and so did the short-sweep runs with the
listed misses as listed, except `flush_write_back/records`, which now
passes although it is listed. The planted faults `stale_fault` and
`pool_wait_fault` were caught. The full sweep, the SRAM latency fault,
the other planted faults and the model comparisons of the short-sweep
runs were not run, and no top-level session was run.
