# Full place and route 19: registered write turn and walk request, not met

Tree: main 9ed9f23 with the engine scan commits up to 4cb0b68 and the
pool's walk-request register (built as 084e219 on a side branch; the same
RTL as main 89792e3 with 59653ca). Four seeds side by side, 5,665 to
9,602 s each on a loaded machine.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| state_clk | 90 | 81.73 | 80.27 | 83.04 | 80.15 |
| tx_clk | 125 | 135.72 | 133.82 | 122.46 | 142.98 |

62,069 TRELLIS_COMB of 83,640, 164 DP16KD. The registered write turn and
the walk request left the worst paths. state_clk is now limited by the
engine's held counts of the output queue behind the walk handshake (seeds
1 and 2), the sequencer's next state into `latch_pointer` (seed 4) and a
reorder buffer's arrival stamp (seed 3), each with 9 to 10.5 ns of
routing. tx_clk misses on seed 3 only, on the MAC's `load` into its entry
register placed beside the queue. Hold, the SRAM budget and the crossings
were not judged.
