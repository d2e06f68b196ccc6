# Output path out of context

This record covers the timing of the output path placed and routed alone.
The formatter with its four output queues (`gmd_formatter`) is timed with
state_clk at 120 MHz and tx_clk at 165 MHz, about a third above the 90 MHz
and 125 MHz targets. One shard MAC (`gmd_tx_mac`) is timed at 165 MHz. A
third top, `gmd_output_path`, joins the formatter to four MACs, so that the
queue count that feeds the frame start decision is timed across the unit
boundary as it will be in the top level. The RGMII pins (`gmd_rgmii_tx`) are
ODDRX1F cells only and are left to the top-level run.

You can repeat the run with `tb/unit/output/ooc.sh`. It synthesizes each top
with `read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69), then places and
routes seeds 1 to 4 side by side with nextpnr-ecp5 0.11:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --seed N --json TOP.json --pre-pack CLOCKS.py
```

The clocks are set with `ctx.addClock` in the pre-pack script. Everything the
script writes stays under `build/ooc/output/`. Set `TOPS` or `SEEDS` to run a
subset.

## Result

Every seed meets both clocks on the final RTL.

| Top | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| gmd_formatter | state_clk | 120 | 175.3 | 191.5 | 182.0 | 173.3 |
| gmd_formatter | tx_clk | 165 | 180.5 | 205.9 | 210.6 | 204.7 |
| gmd_tx_mac | tx_clk | 165 | 233.9 | 235.7 | 238.5 | 232.2 |
| gmd_output_path | state_clk | 120 | 170.4 | 158.1 | 152.3 | 152.7 |
| gmd_output_path | tx_clk | 165 | 174.7 | 176.1 | 174.0 | 174.7 |

```
Info: Max frequency for clock 'tx_clk': 174.67 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock    'clk': 170.36 MHz (PASS at 120.00 MHz)
Info:     Total LUT4s:      4721/83640     5%
Info:      Total DFFs:      4299/83640     5%
Info: 	              DP16KD:      16/    208     7%
```

| Top | Logic LUTs | Carry cells | LUT4 sites | Flip-flops | DP16KD |
|---|---|---|---|---|---|
| gmd_formatter | 825 | 160 | 1,145 | 963 | 16 |
| gmd_tx_mac | 771 | 74 | 919 | 834 | 0 |
| gmd_output_path | 3,809 | 456 | 4,721 | 4,299 | 16 |

Each 512 x 144 queue is four DP16KD in 512 x 36 mode, so a shard uses 4 EBRs
and about 1,180 LUT4 sites against its budget of 2,600 LUTs and 4 EBRs. No
multiplier is used.

The slowest path of the joined top on tx_clk now runs from a queue's read
pointer through the queue's used count into the MAC's registered record count
(5.75 ns on seed 3). On state_clk the joined top is set by the free-space
flags, from `room` through the ready handshake into the stage. The crossings
themselves are Gray pointers and handshake levels into two-flop
synchronizers, routed in 1.0 to 1.2 ns.

## First runs and fixes

The first formatter missed state_clk on every seed (104.9, 95.0, 107.0 and
97.7 MHz) and used 1,922 LUTs. Each queue had its own write-data mux, whose
select came from the input handshake, so the path ran from the notice state
through `ready` and the accept decision into the block RAM data inputs in 11
LUT levels. The record now goes into a registered stage first, and all four
queues share one write-data bus driven from that stage, with a select that
comes from flops only. This halved the LUTs (884) but the first version still
missed (88.0 to 98.0 MHz), because the stage's free flag waited on the
queue's open and full state and on the notice loader. The stage now takes a
record whenever it is empty or writing its second half, which needs no queue
state because room for both halves is reserved before a record is taken, and
reset notices load only into an empty stage. The queue's free count is also
sampled a cycle late, less the half written since, which takes the queue's
pointer arithmetic off the ready path.

The first MAC missed 165 MHz on all seeds (155.1, 163.9, 162.3 and 153.0
MHz). The start decision added the owed notice to the queued count, compared
the sum with the frame limit and then enabled about 100 frame registers. The
frame registers now follow the queue on every idle cycle, and only the state
and the sequence number wait on the start.

The joined top then missed tx_clk (124.2 to 137.7 MHz), because the queue's
used count (a subtract and an add) ran straight into the MAC's limit compare,
and the MAC's byte position compare ran into the queue's read enable. Four
changes brought it to 166 to 174 MHz:

* the record count is registered before the start decision, which costs one
  tx_clk cycle of latency and is safe because the count only grows while the
  port is idle;
* the compare with the 40-record limit is written out bit by bit instead of
  as a magnitude compare, which Yosys maps to a carry chain;
* the entry load and the header load are flagged a cycle ahead in flops;
* the entry register loads whether or not the queue has data, and the reset
  notice's kind byte is put in on the byte output, so each entry bit is one
  LUT behind the 4.3 ns block RAM output.

| Top | Clock | First run, worst seed (MHz) | Final, worst seed (MHz) |
|---|---|---|---|
| gmd_formatter | state_clk | 95.0 | 173.3 |
| gmd_formatter | tx_clk | 182.8 | 180.5 |
| gmd_tx_mac | tx_clk | 153.0 | 232.2 |
| gmd_output_path | state_clk | 124.4 | 152.3 |
| gmd_output_path | tx_clk | 124.2 | 174.0 |

## Not covered

The RGMII output cells and the pin timing against the PHY are not part of
these runs. The transmit budget depends on the top-level placement of the
ODDRX1F cells and on the PHY's internal delay, which is assumed. The
full-design run will also place these units among the others, so the margins
above are upper bounds.
