# Full place and route 8: state_clk met on every seed, seed 4 meets every clock

This run placed and routed commit a7af92b on seeds 1 to 4 side by side with
the lines-only floorplan:

```
make pnr-seeds BUILD=build/lead/pnr8
```

Against run 7 it carries the descriptor queue's registered open flags
(aaee70c), the reorder buffer's out-of-context fixes (e6d7d57), the engine's
registered shard-table index and room change (5a581ea, 68b8641), the
transmit MAC's frame-done test without the reset (b783bad) and a kept
copy of the tx reset in each transmit MAC (a7af92b). Seeds 1 to 4 took
3,408, 3,487, 3,574 and 3,134 s.

## Result

| Clock | Target (MHz) | Run 7, best seed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| state_clk | 90 | 75.06 | 92.76 | 100.72 | 97.08 | 95.60 |
| tx_clk | 125 | 122.64 | 109.76 | 121.42 | 123.41 | 129.55 |
| reg_clk | 30 | 66.91 | 60.12 | 63.15 | 63.25 | 63.38 |
| rx_clk[0] | 125 | 144.05 | 163.13 | 149.77 | 169.72 | 157.95 |
| rx_clk[1] | 125 | 154.18 | 161.32 | 159.92 | 150.56 | 164.58 |
| rx_clk[2] | 125 | 169.06 | 174.86 | 162.07 | 136.78 | 167.64 |
| rx_clk[3] | 125 | 155.64 | 171.64 | 162.87 | 171.32 | 151.98 |

```
Info: Max frequency for clock                  '$glbnet$tx_clk': 129.55 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$state_clk': 95.60 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock                 '$glbnet$reg_clk': 63.38 MHz (PASS at 30.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$tx_clk': 109.76 MHz (FAIL at 125.00 MHz)
```

The first three lines are seed 4, the last is seed 1. Every seed uses
57,625 TRELLIS_COMB, 37,935 flip-flops, 131 DP16KD, 227 of 365 I/O and 2
EHXPLLL, and nextpnr printed no hold or minimum-delay violation.

state_clk, reg_clk and the four receive clocks are met on every seed, the
first run in which state_clk is met at all. tx_clk is met on seed 4 only,
so seed 4 meets every clock and the committed seed 1 does not: the release
rule (seed 1 and one other) is not met. Against run 5 (commit d606a9f,
in-flight engine), tx_clk is lower on seeds 1 to 3 (127.1, 137.3 and
126.4 MHz there).

## Worst paths

| Seed | state_clk | tx_clk |
|---|---|---|
| 1 | reorder buffer of line 2: descriptor fetch through the arrival hold into the skip test (10.8 ns, 9.3 of routing) | time base: sub-second count through the PPS window into the second's registers (9.1 ns, 8.0 of routing) |
| 2 | engine: head entry through the write-pending test into the write encoder (9.9 ns) | time base, the same path (8.2 ns) |
| 3 | engine: input hash through the follower compare (10.3 ns) | transmit MAC of shard 2: entry flags through the frame sequencer's state (8.1 ns) |
| 4 | engine: the same follower compare (10.5 ns) | transmit MAC of shard 2, the same path (7.7 ns) |

## Next fix

The time base now flags the last cycle of a second a cycle ahead, which
takes the 30-bit compare off the enables of the second's registers (commit
after a7af92b, run 9). The transmit MAC's frame sequencer path was not
changed.

![Placement, run 8, seed 4](pnr-8-placement.png)

Colours: lines 0 to 3 red, green, yellow and blue; merger orange; engine
purple; formatter cyan; transmit MACs magenta; host lime; SRAM PHY pink;
time base teal; other cells grey.
