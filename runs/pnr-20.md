# Full place and route 20: flop-to-flop queue link and flush walk, not met

Tree: main 61fb4cf with the shard queue's byte shifter (460d368) and the
walker's flush from its request (f4dbce6), built as f3eec5d on a side
branch; the same RTL as main 198f9c9. Four seeds side by side, 4,768 to
6,245 s each.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| state_clk | 90 | 85.25 | 79.83 | 81.44 | 84.11 |
| tx_clk | 125 | 141.60 | 121.27 | 121.49 | 131.70 |

62,919 TRELLIS_COMB of 83,640. No queue-to-MAC path is among the worst.
state_clk is limited by the formatter's `block_open` into the walker's
read state (seeds 1 and 4), the sequencer's next state into
`latch_pointer` (seed 2) and the walk opening into the completion age's
reset (seed 3). tx_clk misses on seeds 2 and 3 in the MAC's header
register reset (1.04 ns logic, 7.2 ns routing). Three runs of fixes (18 to
20) have not met state_clk; the best figure is 85.98 MHz (run 18, seed
2). Hold, the SRAM budget and the crossings were not judged.
