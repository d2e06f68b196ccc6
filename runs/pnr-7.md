# Full place and route 7: the streamed-probe engine, reset nets limit both clocks

This run placed and routed commit 0bf7b48, the streamed-probe engine with the
registered scan, stream pick, follower compare and readiness, on seeds 1 to 4
side by side with the lines-only floorplan:

```
make pnr-seeds BUILD=build/lead/pnr7
```

It is the first full run of the streamed-probe engine (run 6 routed a stale
netlist, see `runs/pnr-6.md`). Seeds 1 to 4 took 4,679, 3,215, 5,375 and
3,301 s.

## Result

| Clock | Target (MHz) | Run 5, best seed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| state_clk | 90 | 72.17 | 67.76 | 74.37 | 75.06 | 69.58 |
| tx_clk | 125 | 137.27 | 89.17 | 95.56 | 114.31 | 122.64 |
| reg_clk | 30 | 70.78 | 60.30 | 63.70 | 66.91 | 65.95 |
| rx_clk[0] | 125 | 148.46 | 130.60 | 144.05 | 133.83 | 128.98 |
| rx_clk[1] | 125 | 152.11 | 151.84 | 151.15 | 136.72 | 154.18 |
| rx_clk[2] | 125 | 164.83 | 159.13 | 145.67 | 169.06 | 162.76 |
| rx_clk[3] | 125 | 157.95 | 141.54 | 155.64 | 143.82 | 151.65 |

```
ERROR: Max frequency for clock                  '$glbnet$tx_clk': 89.17 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock               '$glbnet$state_clk': 67.76 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock '$glbnet$in_rxc[0]$TRELLIS_IO_IN': 130.60 MHz (PASS at 125.00 MHz)
```

Every seed uses 57,331 TRELLIS_COMB, 37,903 flip-flops, 131 DP16KD, 227 of
365 I/O and 2 EHXPLLL. nextpnr printed no hold or minimum-delay violation.
The receive clocks and reg_clk are met on every seed; state_clk and tx_clk
on none.

## Worst paths

The worst path of neither clock is in the engine. On every seed the
state_clk path starts at the state-domain reset and runs through the reorder
buffer's descriptor queue, whose open flag was gated by the reset, into the
descriptor fetch and the arrival logic (13.3 to 14.8 ns, 11.1 to 12.6 ns of
it routing). On seeds 1, 2 and 4 the tx_clk path starts at the one tx reset
flip-flop and runs to a transmit MAC's sequencer registers (8.2 to 11.2 ns,
7.1 to 10.2 ns of routing); both reset nets fan out across the device. On
seed 3 it runs in the time base, from the sub-second count through the PPS
window test into the second set (8.75 ns, 7.63 ns of routing).

## Fixes for the next run

* The descriptor queue now takes its open flags from registers
  (`REGISTERED_OPEN`, commit aaee70c), which keeps the state reset off the
  fetch path.
* Each transmit MAC registers its own copy of the tx reset, kept through
  synthesis (commit a7af92b), and the frame-done test no longer includes the
  reset (commit b783bad).
* The reorder buffer's own paths were shortened out of context (commit
  e6d7d57, `runs/reorder-ooc.md`).

Run 8 carries all of them.

![Placement, run 7, seed 1](pnr-7-placement.png)

Colours: lines 0 to 3 red, green, yellow and blue; merger orange; engine
purple; formatter cyan; transmit MACs magenta; host lime; SRAM PHY pink;
time base teal; other cells grey.
