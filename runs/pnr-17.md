# Full place and route 17: first integration of release 1.2, not met

This run placed and routed the first integrated design of release 1.2
(commit af335fb: the engine that hands list walks to the pool's walker,
the walker and the gap-timer reservation, the formatter with reserved
blocks, and the top level that joins them) on seeds 2 (committed), 1, 3
and 4 side by side with `make pnr-seeds`, with the lines-only floorplan
of release 1.1. Its purpose was to find the paths that the new logic
brings before the design is complete: at that commit seven of the 64 CI
sessions still failed, and the gap timer was the one before the
deadline-compare retiming.

## Result

No seed meets state_clk or tx_clk.

| Clock | Target (MHz) | Run 16 (1.1), seed 2 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| state_clk | 90 | 100.75 | 74.61 | 72.60 | 77.28 | 77.36 |
| tx_clk | 125 | 156.74 | 111.47 | 110.96 | 114.53 | 114.50 |
| reg_clk | 30 | 64.23 | 62.02 | 59.80 | 60.62 | 62.16 |
| rx_clk[0] to rx_clk[3] | 125 | 135.85 to 156.52 | 118.89 (rx_clk[2]) to 169.00 | 161.63 to 178.06 | 152.51 to 173.22 | 135.54 to 148.81 |
| nextpnr time (s) | | 2,625 | 2,560 | 3,260 | 3,668 | 3,002 |

```
TRELLIS_COMB: 61879/83640 73%   (54,121 in run 16)
DP16KD:         158/  208 75%   (156 in run 16)
```

## Worst paths

| Seed | Clock | MHz | Logic (ns) | Routing (ns) | Start | End |
|---|---|---|---|---|---|---|
| 1 | state_clk | 74.61 | 3.27 | 10.13 | `u_us_counter.us_count` | `u_merger.settle`, LSR |
| 2 | state_clk | 72.60 | 1.84 | 11.94 | `u_engine.head` | `u_engine.write_slot`, CE |
| 3 | state_clk | 77.28 | 3.09 | 9.85 | `u_us_counter.us_count` | `u_merger.settle`, LSR |
| 4 | state_clk | 77.36 | 1.84 | 11.09 | `u_engine.head` | `u_engine.write_slot`, CE |
| 1 | tx_clk | 111.47 | 0.94 | 8.04 | `g_shard[0].u_tx_mac.rst` | `u_formatter.queue[3].fifo.starved` |
| 2 | tx_clk | 110.96 | 1.29 | 7.72 | `g_shard[0].u_tx_mac.rst` | `u_formatter.queue[3].fifo.read_address` |
| 3 | tx_clk | 114.53 | 1.29 | 7.44 | `g_shard[0].u_tx_mac.rst` | `u_formatter.queue[3].fifo.read_address` |
| 4 | tx_clk | 114.50 | 1.29 | 7.44 | `g_shard[0].u_tx_mac.rst` | `u_formatter.queue[3].fifo.read_address` |

Three causes, each mostly routing:

- The microsecond count still runs through the gap timer's deadline
  compare into the merger's take decision (seeds 1 and 3), the path of
  run 16's seed 1 grown by the longer routes of a fuller device. The
  timer's retiming, which registers the count at its input and compares a
  cycle ahead, was made after this commit; placed in a design with the
  release 1.1 engine it took seed 1 from 78.86 to 99.36 MHz.

  ```
  routing  3.98  4.37 Net us_count[0] (49,72) -> (80,27)
  routing  1.94  8.21 Net u_merger.fire_LUT4_D_Z[2] (86,26) -> (86,56)
  3.27 ns logic, 10.13 ns routing
  ```

- The completion write of the engine (seeds 2 and 4). The pick of the
  oldest unwritten decision and the completion's turn on the write path
  drive the clock enable of the write-slot register across the die and
  back.

  ```
  routing  3.45 10.19 Net u_engine.write_completion_TRELLIS_FF_Q_CE[1] (9,17) -> (74,7)
  routing  3.40 13.77 Net u_engine.write_completion_TRELLIS_FF_Q_CE_LUT4_D_Z[2] (74,7) -> (6,11)
  1.84 ns logic, 11.94 ns routing
  ```

- One tx_clk reset flip-flop, at (116,51) beside shard 0's MAC, drives the
  read side of all four new shard queues; Yosys merges the equal reset
  registers of the four shards. The route to shard 3's queue takes 4.66 ns
  before any logic.

  ```
  routing  4.66  5.05 Net tx_rst (116,51) -> (25,31)
  routing  2.88  8.67 Net u_formatter.queue[3].fifo.entry_skip_bit_LUT4_B_Z[2] (25,31) -> (85,31)
  0.94 ns logic, 8.04 ns routing
  ```

![Placement, run 17, seed 2](pnr-17-placement.png)

Colours as in run 15: lines 0 to 3 red, green, yellow and blue; merger
orange; engine with pool and walker purple; formatter cyan; transmit MACs
magenta; host lime; SRAM PHY pink; time base teal; other cells grey. The
engine now fills the top half of the die and the formatter lies inside it.

## Not run or not read

Hold was not judged, because no seed met setup. The SRAM budget and the
crossings of this placement were not read.
