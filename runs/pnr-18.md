# Full place and route 18: release 1.2 with run 17's three causes fixed, not met

This run placed and routed the RTL of main bd17875 (built as 8273c0d, the
same RTL): the gap timer's retiming of the microsecond count, each shard
queue's read side reset through a kept copy of its own, and the engine's
completion turn on the SRAM write path registered a cycle ahead. Seeds 2
(committed), 1, 3 and 4 ran side by side with `make pnr-seeds` on a
machine loaded by other runs, so nextpnr took 5,368 to 6,573 s.

## Result

No seed meets state_clk. tx_clk is met on seed 4 only.

| Clock | Target (MHz) | Run 17, best | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| state_clk | 90 | 77.36 | 85.98 | 80.45 | 84.93 |
| tx_clk | 125 | 114.53 | 123.99 | 120.50 | 133.99 |
| nextpnr time (s) | | | 6,573 | 6,255 | 5,368 |

```
synth:  43580 LUT4, 43433 TRELLIS_FF, 158 DP16KD
TRELLIS_COMB: 62102/83640 74%
DP16KD:         158/  208 75%
```

Seed 1 finished, but its log was deleted with the build folder before it
was read, so it has no figures here. The other clocks (reg_clk and the
four receive clocks) were not copied out of the routed logs either.

## Worst paths

| Seed | Clock | MHz | Logic (ns) | Routing (ns) | Start | End |
|---|---|---|---|---|---|---|
| 2 | state_clk | 85.98 | 1.65 | 9.98 | `u_engine.new_shard` | `u_engine.pool.walker.at_tail` |
| 3 | state_clk | 80.45 | 3.38 | 9.05 | `u_engine.decide` | `u_engine.turn_context`, LSR |
| 4 | state_clk | 84.93 | 3.20 | 8.57 | `u_engine.decide` | `u_engine.turn_context`, LSR |
| 2 | tx_clk | 123.99 | 0.94 | 7.13 | `u_formatter.queue[2].fifo` read side | `g_shard[2].u_tx_mac.gmii_data` |
| 3 | tx_clk | 120.50 | 0.94 | 7.36 | `g_shard[2].u_tx_mac.load` | `g_shard[2].u_tx_mac.entry` |
| 4 | tx_clk | 133.99 | 1.12 | 6.35 | `u_formatter.queue[2].fifo` read side | `u_formatter.queue[2].fifo.starved` |

The three causes of run 17 are gone from the reports: no path starts at
the microsecond count or at a shared tx_clk reset, and the completion's
write enable no longer crosses the die. Three new causes are left:

- The registered turn itself (seeds 3 and 4). Its inputs were the head
  pointer after its advance, so the advance, an increment, four barrier
  compares and the priority pick ran in series into the turn registers, 14
  levels with a synchronous reset taken from the completion take. The
  next run picks both outcomes of the advance in parallel and takes the
  reset off (commit 59653ca).

  ```
  routing  1.59  1.99 Net u_engine.decide[1] (9,42) -> (6,31)
  routing  0.19  5.18 Net u_engine.head_advance (6,30) -> (6,30)
  routing  0.46 12.14 Net u_engine.turn_context_TRELLIS_FF_Q_LSR (7,29) -> (7,27)
  3.38 ns logic, 9.05 ns routing
  ```

- The walk request (seed 2). The sequencer's request enables every
  context register of the walker, which is placed at the right edge of the
  die. The next run registers the request in the pool for a cycle.

  ```
  routing  1.78  7.21 Net u_engine.pool_room_LUT4_C_Z_LUT4_C_B[3] (57,18) -> (74,7)
  routing  3.38 10.77 Net u_engine.walk_move_..._B_Z[0] (74,7) -> (124,24)
  1.65 ns logic, 9.98 ns routing
  ```

- Each shard queue's read side is placed with its block RAM near the
  engine, and its MAC near its pins, so a flop of one drives logic of the
  other across the die (4.9 ns on one net on every seed).

  ```
  routing  4.91  5.31 Net g_shard[2].u_tx_mac.frame_done_..._D[1] (17,42) -> (88,84)
  0.94 ns logic, 7.13 ns routing
  ```

## Not run or not read

Hold, the SRAM budget and the crossings were not judged, because no seed
met setup. No placement picture was made for this run.
