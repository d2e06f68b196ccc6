# Full place and route 16: the release 1.1 run on ce73c85

This run is the `pnr-seeds` item of the release run of commit ce73c85
(`runs/release.md`), on a clean clone whose `build/` began empty. Its RTL,
constraints and flow settings are those of afd78e0, and nextpnr gave the
same result as run 15 on every seed: the same maximum frequencies and the
same bitstream size from seed 2. The placement picture drawn from this
run's routed seed 2 by `scripts/placement_png.py` is byte for byte the
picture of run 15 (`cmp`), so `runs/pnr-15-placement.png` stands for both
and no second copy is committed.

## Result

| Clock | Target (MHz) | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| state_clk | 90 | 91.63 | 100.75 | 100.08 | 100.09 |
| tx_clk | 125 | 126.65 | 156.74 | 149.57 | 153.78 |
| reg_clk | 30 | 66.80 | 64.23 | 65.76 | 63.00 |
| rx_clk[0] | 125 | 168.41 | 153.26 | 157.38 | 163.11 |
| rx_clk[1] | 125 | 174.25 | 153.92 | 155.40 | 171.76 |
| rx_clk[2] | 125 | 147.06 | 156.52 | 160.77 | 168.12 |
| rx_clk[3] | 125 | 152.98 | 135.85 | 137.89 | 148.85 |
| nextpnr time (s) | | 3,027 | 2,625 | 2,815 | 2,577 |

```
seeds: committed seed 2 met: yes, other seeds met: 3 of 3
hold/min-delay violations reported by nextpnr: 0
utilization TRELLIS_COMB: 54121 of 83640
utilization TRELLIS_FF: 39443 of 83640
utilization DP16KD: 156 of 208
utilization TRELLIS_IO: 227 of 365
bitstream: build/pnr/seed2/gmd_top.bit, 1579164 bytes, packed from seed 2
```

## Worst paths

Read from the routed section of each seed's log by `scripts/worst_paths.py`:

| Seed | Clock | MHz | Logic (ns) | Routing (ns) | Start | End |
|---|---|---|---|---|---|---|
| 1 | state_clk | 91.63 | 2.16 | 8.75 | `u_us_counter.us_count` | gap-timer EBR `u_engine.gap_timer.memory.0.1`, CEB |
| 1 | tx_clk | 126.65 | 1.12 | 6.78 | `u_formatter.buffer[0].slot_full` | `u_formatter.buffer[0].slot_full` |
| 2 | state_clk | 100.75 | 5.61 | 4.32 | state counter bank EBR `u_state_counters.counter`, DOA5 | `u_state_counters.snapshot` LUT RAM, WD |
| 2 | tx_clk | 156.74 | 1.65 | 4.72 | `g_shard[2].u_tx_mac.gmii_data` | `g_shard[2].u_tx_mac.crc` |
| 3 | state_clk | 100.08 | 2.38 | 7.62 | `g_line[1].u_reorder.read_arrival` | `g_line[1].u_reorder.sequence_stamp` |
| 3 | tx_clk | 149.57 | 0.94 | 5.75 | `g_shard[0].u_tx_mac.load` | `g_shard[0].u_tx_mac.entry` |
| 4 | state_clk | 100.09 | 2.38 | 7.62 | `g_line[1].u_reorder.read_arrival` | `g_line[1].u_reorder.sequence_stamp` |
| 4 | tx_clk | 153.78 | 1.29 | 5.21 | `g_shard[2].u_tx_mac.take` | `g_shard[2].u_tx_mac.gmii_data` |

The two small margins of seed 1 are routing, not logic.

- state_clk, 1.8% to spare. The microsecond count leaves its counter at
  (55,67) and crosses 2.18 ns of routing to the gap timer's deadline
  compare, a carry chain at (90,66) to (92,66) (`gmd_gap_timer.sv`, the
  `room` compare of the head's deadline). Its result travels 3.34 ns to
  the pop logic at (48,39), and the fetch enable travels 2.70 ns back to
  the clock enable of the timer queue's EBR at (100,46). Three long routes
  take 8.2 of the 10.9 ns.

  ```
  routing  2.18  2.57 Net us_count[0] (55,67) -> (90,66)
  routing  3.34  7.06 Net u_engine.room_LUT4_C_Z[2] (92,66) -> (48,39)
  routing  2.70 10.66 Net u_engine.gap_timer.fetch (47,39) -> (100,46)
  2.16 ns logic, 8.75 ns routing
  ```

- tx_clk, 1.3% to spare. The fill and drain loop of the formatter's
  buffer 0 closes on one flip-flop (`slot_full`), but the `fill` decision
  at (26,47) drives logic placed at (55,25), and its result returns to
  (24,48): 2.87 and 2.71 ns of routing for three LUT levels.

  ```
  routing  2.87  4.71 Net u_formatter.buffer[0].fill (26,47) -> (55,25)
  routing  2.71  7.60 Net u_formatter.buffer[0].fill_LUT4_D_1_Z[3] (55,25) -> (24,48)
  1.12 ns logic, 6.78 ns routing
  ```

Neither path is fixed in release 1.1. The deadline compare can be taken a
cycle ahead of the pop from a registered copy of the count, and the
buffer's fill decision can be registered so that its far fan-out is not
in the loop; both belong to the next release, which changes the gap timer
and the formatter anyway.

## Not run or not read

The SRAM budget of this placement is in `runs/release.md` (item
`sram-budget`, every used row positive). Hold was judged from nextpnr's
report alone (README, Known issues).
