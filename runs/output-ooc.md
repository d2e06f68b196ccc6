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

## Queue read side registered at both ends

Full place and route run 18 missed tx_clk on seeds 2 and 3 (123.99 and
120.50 MHz). Every worst path ran between a shard queue, placed by its
block RAM near the engine, and its MAC, placed by its pins across the die,
with about 4.9 ns of one net crossing and logic after it in the same
cycle:

```
seed 2  queue[2].fifo flop (17,42) -> 4.91 ns -> u_tx_mac start logic (88,84) -> gmii_data
seed 3  u_tx_mac.load (79,85) -> 4.92 ns -> entry_clear LUT (37,19) -> u_tx_mac.entry
seed 4  queue[2].fifo flop -> u_tx_mac.pop logic (77,45) -> 2.83 ns -> queue starved count
```

In seed 3 the MAC's 144-bit entry register had been placed beside the
queue, pulled there by the 144 nets from the queue's read mux, so its load
and clear crossed the die into its input LUTs. The fix moves that shift
register into the queue (`shifter` in `gmd_shard_queue`), where it loads
from the two-entry buffer on the MAC's pop and sends the entry a byte a
clock. The queue takes the pop into a flop on arrival and sends valid,
byte, count and open from flops, and the MAC takes all four into flops of
its own (`arrived_*`) before any logic. A queue and its MAC now share 8
data nets instead of 144, and each of those nets runs from a flop to a
flop. The synthesized joined top was checked for it: every `arrived_*`
flop and every queue `pop` flop takes its data input straight from a
flop of the other unit.

The MAC issues its pop two cycles ahead of the load, so the bytes reach
the wire on the same cycles as before. The count and open flag reach the
start decision one cycle later, so a frame starts one tx_clk cycle (8 ns)
later. The output unit testbench measures 78.3 to 85.5 ns from acceptance
to the first preamble nibble at 11.111 ns and 8 ns, against 70.3 to 77.5
ns on commit 9ed9f23.

These runs are on commit 307891d with `SEEDS="1 2"`, seeds 3 and 4 not
run.

| Top | Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|---|
| gmd_formatter | state_clk | 120 | 129.1 | 117.1 |
| gmd_formatter | tx_clk | 165 | 178.2 | 167.8 |
| gmd_tx_mac | tx_clk | 165 | 228.2 | 238.2 |
| gmd_output_path | state_clk | 120 | 134.3 | 117.2 |
| gmd_output_path | tx_clk | 165 | 162.1 | 176.5 |

`ooc.sh` fails on three figures, none of them on a path between a queue
and a MAC. Both state_clk misses are the formatter's reset-notice loader
again, `notice_pending` through `notice_load` into `notice_single` (8.54
ns, 6.89 ns of it routing, seed 2 of the formatter), logic this change
does not touch. The joined top's seed 1 tx_clk path lies inside queue 0's
read side, from `slot_full` through `fetch` into `read_address` (6.17 ns,
1.65 ns logic and 4.51 ns routing), the path that set seed 2 of commit
a20712f at 166.5 MHz. It was left alone.

| Top | LUT4 | Carry | Flip-flops | DP16KD |
|---|---|---|---|---|
| gmd_formatter | 4,185 | 588 | 4,623 | 16 |
| gmd_tx_mac | 623 | 74 | 714 | 0 |
| gmd_output_path | 6,661 | 884 | 7,478 | 16 |

The joined top is 10 LUT4 and 84 flip-flops larger than on a20712f. The
queue's shift register takes a three-way select in two LUT4 a bit, where
the read mux and the MAC's entry register took one each. Full place and
route was not run on this commit, so the figures of run 18 stand until it
is.

## Release 1.2

In release 1.2 the formatter takes reservation markers and walker fills,
and each shard queue holds one open block (commit 91c4685). Commit a20712f
gives each queue's read side a tx_clk reset copy of its own, because in run
17 one merged reset flop beside shard 0's MAC drove all four queues. These
runs are on a20712f with `SEEDS="1 2"`, seeds 3 and 4 not run.

`tb/unit/output/ooc.sh` did not keep the reset copies until this change,
so Yosys merged the four MAC copies and the four queue copies into one
flop out of context, and the joined top's seed 1 timed that flop's fanout
instead of the design. The script now sets `keep` on every flop that drives
a `reset_copy` net, as `scripts/synth.sh` does for the full design.

| Top | Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|---|
| gmd_formatter | state_clk | 120 | 133.9 | 122.2 |
| gmd_formatter | tx_clk | 165 | 182.3 | 177.1 |
| gmd_tx_mac | tx_clk | 165 | 242.7 | 231.9 |
| gmd_output_path | state_clk | 120 | 133.6 | 118.7 |
| gmd_output_path | tx_clk | 165 | 177.6 | 166.5 |

Seed 2 of the joined top misses the out-of-context state_clk margin by
1.3 MHz, so `ooc.sh` fails. The path is the formatter's reset-notice loader
from `notice_pending` through `notice_load`, one of whose LUTs is placed at
(44,51), away from the rest of the path, to `notice_single`. It is mostly
routing, and it was left alone. The formatter alone has the same loader and made 122.2 MHz
on that seed. The 90 MHz target of the full design is met with 28.7 MHz to
spare on both seeds.

```
Info: 1.65 ns logic, 6.77 ns routing      (state_clk, seed 2, 8.42 ns)
  formatter.notice_pending[2] (73,62) -> notice_load (44,51) -> notice_next
  -> formatter.notice_single[3] (73,63)
```

The joined top's slowest tx_clk paths lie in a MAC's CRC update (seed 1,
1.65 ns logic and 3.98 ns routing) and in queue 0's read request into its
read address (seed 2, 1.48 ns logic and 4.53 ns routing). Neither starts at
a reset.

| Top, seed | Clock | Copies merged (MHz) | Copies kept (MHz) |
|---|---|---|---|
| gmd_output_path, 1 | state_clk | 118.9 | 133.6 |
| gmd_output_path, 1 | tx_clk | 158.8 | 177.6 |
| gmd_output_path, 2 | state_clk | 129.0 | 118.7 |
| gmd_output_path, 2 | tx_clk | 168.9 | 166.5 |
| gmd_formatter, 1 | tx_clk | 180.8 | 182.3 |
| gmd_formatter, 2 | tx_clk | 179.9 | 177.1 |

With the copies merged, seed 1's tx_clk path ran from the one reset flop
(`mac[3].shard_mac.reset_copy`) into queue 0's flush and jump logic, 1.29
ns logic and 5.00 ns routing. The state_clk changes of the other rows are
placement spread, because no state_clk logic changed.

| Top | LUT4 | Carry | Flip-flops | DP16KD |
|---|---|---|---|---|
| gmd_formatter | 3,639 | 588 | 4,039 | 16 |
| gmd_tx_mac | 779 | 74 | 839 | 0 |
| gmd_output_path | 6,651 | 884 | 7,394 | 16 |

## Result, release 1.1

Every seed meets both clocks on the final RTL.

| Top | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| gmd_formatter | state_clk | 120 | 144.6 | 148.9 | 147.5 | 143.1 |
| gmd_formatter | tx_clk | 165 | 181.2 | 182.0 | 183.6 | 182.4 |
| gmd_tx_mac | tx_clk | 165 | 233.3 | 240.8 | 234.4 | 249.1 |
| gmd_output_path | state_clk | 120 | 142.5 | 145.7 | 154.6 | 146.0 |
| gmd_output_path | tx_clk | 165 | 174.4 | 173.9 | 176.5 | 168.3 |

```
Info: Max frequency for clock    'clk': 146.05 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'tx_clk': 168.29 MHz (PASS at 165.02 MHz)
Info:     Total LUT4s:      5872/83640     7%
Info:      Total DFFs:      5811/83640     6%
Info: 	              DP16KD:      16/    208     7%
```

| Top | Logic LUTs | Carry cells | LUT4 sites | Flip-flops | DP16KD |
|---|---|---|---|---|---|
| gmd_formatter | 1,906 | 192 | 2,290 | 2,471 | 16 |
| gmd_tx_mac | 769 | 74 | 917 | 836 | 0 |
| gmd_output_path | 4,896 | 488 | 5,872 | 5,811 | 16 |

Each 512 x 144 queue is four DP16KD in 512 x 36 mode, so a shard uses 4 EBRs
and about 1,470 LUT4 sites against its budget of 2,600 LUTs and 4 EBRs. No
multiplier is used. The input hold (290 flops and the stage's input mux) and
the four read buffers (two entries of 144 bits and a read mux each) account
for most of the growth over the earlier formatter.

The slowest tx_clk path of the joined top now lies inside one MAC, from the
CRC register to the byte output (5.94 ns on seed 4). On state_clk the
slowest paths run from the stage flops through the owed-entry count and one
carry chain into `room` and `free_records` (6.5 to 7.0 ns). Every path
between the formatter and a MAC starts at a flop and has at most one LUT on
each side. The crossings themselves are Gray pointers and handshake levels
into two-flop synchronizers, routed in 1.0 to 1.2 ns.

## Entry register and abort count

Run 9 put the worst tx_clk path of seeds 1, 3 and 4 in a MAC's frame
sequencer: from the state flops through two LUTs into the reset input of
the 144-bit entry register (8.90 ns on seed 1, 7.68 ns of it routing).
Synthesis had made the entry's notice clear a synchronous reset and its
shift a clock enable, both decoded from the state. The entry register now
shifts in every state and loads from a clear flag set a cycle ahead, so
136 of its 144 flops take one LUT of flop inputs and no enable or reset
net. The 8 flops of the low byte use the reset input for the zeros shifted
in, driven by the registered load flag through one LUT. Only the RECORDS state reads the register, always after a load.
The same commit adds the one-cycle `count_aborts` pulse for SHARD_ABORTS.

Repeated on commit b32fcf0 with `TOPS=gmd_tx_mac SEEDS="1 2 3"` and
`TOPS=gmd_output_path SEEDS="1 2"` (three cores at most):

| Top | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| gmd_tx_mac | tx_clk | 165 | 242.7 | 231.9 | 234.2 |
| gmd_output_path | state_clk | 120 | 122.2 | 147.6 | not run |
| gmd_output_path | tx_clk | 165 | 179.2 | 174.1 | not run |

The MAC is 779 LUT4, 74 CCU2C and 839 flip-flops. The slowest MAC path is
now the CRC update from the byte output (4.31 ns on seed 2). The joined
top's slowest tx_clk path on seed 1 is the queue's block RAM output into
the read buffer (5.58 ns, 4.26 ns of it the DP16KD clock-to-output). Its
state_clk figure on seed 1 (122.2 MHz, 142.5 MHz before) comes from the
formatter's notice loader through the queue request into `free_records`,
logic this change does not touch, so it is placement spread. Seed 4 of
both tops and seed 3 of the joined top were not run.

## Full-design paths and fixes

The first place and route of `gmd_top` (seed 1, static placer) reached only
62.2 MHz on state_clk and 74.7 MHz on tx_clk. Routing was 80 to 90 % of both
paths, but each also ran through a combinational handshake across a unit
boundary, so a floorplan alone would not have closed it. Note that that run
was synthesized before the out-of-context fixes further down, so its MAC
still had the older notice logic.

```
Info: 2.22 ns logic, 13.85 ns routing      (state_clk, 16.07 ns)
  state_rst -> queue[3].fifo.request_at_wr -> push -> u_engine.output_pop
  -> queue[1].fifo.push -> queue[0].fifo.push -> memory.0.1.ADA1
Info: 2.97 ns logic, 10.41 ns routing      (tx_clk, 13.39 ns)
  queue[3].fifo.fetch -> u_tx_mac.notice_owed carry chain -> fifo.step
  at (84,85) -> u_tx_mac.notice_entries
```

On state_clk the formatter's `ready` was a function of the offered `shard`
and of `rst`, and the engine's `out_ready` pop fed back into the queue push.
The fixes are:

* `ready` is now a flop. A one-record hold in front of the stage takes any
  record offered while `ready` is high, and `ready` is low exactly while the
  hold is full. The stage takes from the hold, or straight from the input
  while the hold is empty, so an unstalled record sees no added latency and
  the throughput stays at one record every two cycles.
* The engine can present `valid`, `shard` and `record` without looking at
  `ready`. A record that meets a full queue waits in the hold, and the record
  behind it waits in the engine, so the engine can wait up to one queue
  drain of that shard. `free_records` now also counts the held record, so it
  still never overstates.
* The queues are built with `REGISTERED_OPEN` set, so `wr_open` and `rd_open`
  come from state flops and the reset nets no longer reach the push, the
  fetch or the block RAM enables. A write or read in the first reset cycle
  is then taken and discarded by the flush that the reset starts.
* `room` and `free_records` subtract none, one and two more records from the
  owed-entry count side by side, and the handshake only selects among the
  results.

On tx_clk the MAC's pop went through the queue's fetch and pointer logic and
back into the MAC's frame state. The fixes are:

* Each queue feeds a two-entry buffer in the formatter. The queue refills it
  from the buffer's own flags, and the MAC sees registered data, valid and
  count. The count (`queue_used`) includes the buffered entries and is
  registered, which adds one tx_clk cycle before a frame can start.
* The MAC's pop (`queue_ready`) is a flop set a cycle ahead of the load, and
  it no longer depends on `queue_valid`.
* The MAC samples `queue_valid` a cycle before each load to decide whether
  to cut the frame. An entry present then stays until popped unless a flush
  starts in that very cycle, which is the same as the flush arriving a cycle
  later.
* In a flush, the queue steps on its registered `empty` flag instead of a
  Gray compare, and Gray decoding is a parity tree instead of a chain.

The unit testbench measures the latency from acceptance to the first
preamble nibble as 70.3 to 77.5 ns at 11.111 ns and 8 ns, against 62.3 to
69.5 ns before. The extra 8 ns is the registered queue count, and the spread
is unchanged.

| Top | Clock | Before, worst seed (MHz) | After, worst seed (MHz) |
|---|---|---|---|
| gmd_formatter | state_clk | 173.3 | 143.1 |
| gmd_formatter | tx_clk | 180.5 | 181.2 |
| gmd_tx_mac | tx_clk | 232.2 | 233.3 |
| gmd_output_path | state_clk | 152.3 | 142.5 |
| gmd_output_path | tx_clk | 174.0 | 168.3 |

The lower out-of-context figures on state_clk do not mean a slower design.
Before, `ready` and the take decision depended on the input ports, which an
out-of-context run treats as ideal, so the logic on the engine side of the
loop was not timed at all. The engine's outputs now reach the formatter's
flops through about four LUT levels and no longer return to the engine in
the same cycle.

## Earlier out-of-context fixes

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

## Checks run

After the changes, `tb/unit/output/run.sh` passes 40 of 40 and
`tb/unit/common/run.sh` passes 32 of 32, which now covers the queue with
either open flag and a planted registered open flag that ignores the write
reset. The reorder unit testbench, run on a copy of the tree with the new
queue, passes 9 of 9. `tb/unit/output/mutate.sh` catches all 12 planted
faults, among them a `ready` that ignores the hold, a held record left out
of `free_records`, a read buffer kept through a flush and a pop at the
notice slot.

## Not covered

The RGMII output cells and the pin timing against the PHY are not part of
these runs. The transmit budget depends on the top-level placement of the
ODDRX1F cells and on the PHY's internal delay, which is assumed. The
engine's side of the formatter input is not in these runs, and no full
place and route of `gmd_top` has been run on this RTL. The full-design run
will also place these units among the others, so the margins above are
upper bounds.
