# Full place and route 5: four seeds, tx_clk met on three

This run placed and routed commit d606a9f on seeds 1 to 4 side by side, with
the lines-only floorplan. Against run 3 it adds erratum E10 in the engine and
pool (with the pool's SECDED decode split over two cycles), the merger's pop
from a register, and the time base's set decision from a register.

```
scripts/synth.sh build/synth
scripts/pnr.sh N build/pnr/seedN     # N = 1, 2, 3, 4, side by side
```

Seeds 1 to 4 took 2,418, 2,301, 2,742 and 2,302 s.

## Result

| Clock | Target (MHz) | Run 3, seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| state_clk | 90 | 74.30 | 66.74 | 72.17 | 71.10 | 71.07 |
| tx_clk | 125 | 104.07 | 127.10 | 137.27 | 126.44 | 116.92 |
| reg_clk | 30 | 67.68 | 65.78 | 69.82 | 70.78 | 70.13 |
| rx_clk[0] | 125 | 152.00 | 145.37 | 141.48 | 124.49 | 148.46 |
| rx_clk[1] | 125 | 140.27 | 147.17 | 152.11 | 147.08 | 150.88 |
| rx_clk[2] | 125 | 138.47 | 164.83 | 146.91 | 152.16 | 146.07 |
| rx_clk[3] | 125 | 141.38 | 144.86 | 153.40 | 156.37 | 157.95 |

```
Info: Max frequency for clock                  '$glbnet$tx_clk': 127.10 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock               '$glbnet$state_clk': 66.74 MHz (FAIL at 90.00 MHz)
Info:     Total LUT4s:     52971/83640    63%
Info:      Total DFFs:     33741/83640    40%
```

Every seed uses 55,175 TRELLIS_COMB, 33,741 flip-flops and 130 DP16KD.
nextpnr printed no hold or minimum-delay violation on any seed. The receive
clocks are met on seeds 1, 2 and 4 (rx_clk[0] missed by 0.5 MHz on seed 3),
reg_clk on every seed, tx_clk on seeds 1, 2 and 3, and state_clk on none, so the release rule (the committed seed and one other
meet every clock) is not met.

## Worst path

On every reported seed the state_clk path ends in the engine's fixed-delay
release test, `u_engine.head_due`. On seed 1 it starts at the LUT RAM of the
engine's output queue (`u_engine.output_memory`) and on seed 2 at the
engine's cycle count (`u_engine.now`, through the `next_time` adder), then
runs through a compare of the record's due time that synthesis built as a
chain of about fifteen LUT levels (15.0 and 13.9 ns). The engine's own
out-of-context run had shown the same path on one seed (109.7 MHz).

## Next fix

Compute the release test one cycle ahead of the head load, from the due time
of the record that will become the head, and register it, so that
`head_due` leaves a flip-flop. No run has been made with it.

![Placement, run 5, seed 1](pnr-5-placement.png)

Colours as in run 1.
