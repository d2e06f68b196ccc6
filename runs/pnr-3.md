# Full place and route 3: floorplan and closed units

This run placed and routed commit 1503648 (the receive MAC and decoder closed
at 165 MHz out of context, the output path's registered handshakes, the
packet-stamp merge of erratum E2, and the lines-only floorplan) on seed 1.
Run 2, not recorded separately, placed an older netlist with the same
floorplan and showed what the floorplan alone gives: receive clocks 119.2 to
138.1 MHz and tx_clk 120.0 MHz against 99.2 to 112.0 and 74.7 in run 1.

```
scripts/synth.sh build/synth
scripts/pnr.sh 1 build/pnr/seed1     # --pre-place scripts/floorplan.py --placer static --seed 1
```

Synthesis took about 6 minutes and place and route 2,850 s (47.5 min), with
the machine shared.

## Result

| Clock | Target (MHz) | Run 1 (MHz) | Run 3 (MHz) | Met |
|---|---|---|---|---|
| state_clk | 90 | 62.22 | 74.30 | no |
| tx_clk | 125 | 74.71 | 104.07 | no |
| reg_clk | 30 | 68.52 | 67.68 | yes |
| rx_clk[0] | 125 | 111.57 | 152.00 | yes |
| rx_clk[1] | 125 | 99.18 | 140.27 | yes |
| rx_clk[2] | 125 | 108.20 | 138.47 | yes |
| rx_clk[3] | 125 | 111.99 | 141.38 | yes |

```
ERROR: Max frequency for clock                  '$glbnet$tx_clk': 104.07 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock               '$glbnet$state_clk': 74.30 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock '$glbnet$in_rxc[0]$TRELLIS_IO_IN': 152.00 MHz (PASS at 125.00 MHz)
Info:     Total LUT4s:     53068/83640    63%
Info:      Total DFFs:     33329/83640    39%
```

Utilization: 55,272 TRELLIS_COMB, 33,329 flip-flops, 130 DP16KD of 208, 227
I/O, 2 EHXPLLL. nextpnr printed no hold or minimum-delay violation.

## Worst paths

The state_clk path (13.5 ns, 11.4 ns of it routing) runs from
`g_line[0].u_reorder.head_valid` through the merger's take (`u_merger.fire`),
which gates `head_pop` with the live `head_valid`, into line 1's reorder
buffer (`fetch`, then its `head_done` logic). The lines now sit at the left
and right edges and the merger in the middle, so a pop that is combinational
from one line's head to another line's fetch crosses the die twice.

The tx_clk path (9.6 ns, 8.1 ns routing) runs inside the time base, from
`u_timebase.edge_seen` through `set_time` and the candidate logic into the
clock enable of `candidate_set`.

## Fixes for the next run

* The merger's `head_pop` leaves a flip-flop, and the reorder buffer ignores
  a pop while it presents no head, so no path runs from one line's head to
  another line's fetch.
* The time base registers the PPS edge decision before it steers the
  candidate registers.

![Placement, run 3](pnr-3-placement.png)

Colours as in run 1: lines 0 to 3 red, green, yellow and blue; merger orange;
engine purple; formatter cyan; TX MACs magenta; host lime; time base teal;
other cells grey.
