# Full place and route 15: the release 1.1 run on afd78e0

This run is the `pnr-seeds` item of `make release` on a clean clone of
commit afd78e0 (snapshot recovery, pool sweep, DQ enables in the I/O
logic), whose `build/` began empty (`runs/release.md`). It placed and
routed seeds 2 (committed), 1, 3 and 4 side by side with the lines-only
floorplan (`make pnr-seeds`). The logs of this run were on a machine that
has since been replaced; the figures below were read from them before that.

## Result

| Clock | Target (MHz) | Run 14 (1.0), seed 2 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| state_clk | 90 | 101.50 | 91.63 | 100.75 | 100.08 | 100.09 |
| tx_clk | 125 | 134.54 | 126.65 | 156.74 | 149.57 | 153.78 |
| reg_clk | 30 | 65.58 | 63.00 to 66.80 over the four seeds | | | |
| rx_clk[0] to rx_clk[3] | 125 | 143.82 to 169.87 | 135.85 to 174.25 over the four seeds | | | |

```
seeds: committed seed 2 met: yes, other seeds met: 3 of 3
TRELLIS_COMB 54,121, TRELLIS_FF 39,443, DP16KD 156 of 208, TRELLIS_IO 227
bitstream: seed 2, 1,579,164 bytes
```

Every seed met every clock, and nextpnr reported no hold or minimum-delay
violation (the `timing` item passed). Seed 1 has 1.8% to spare on
state_clk and 1.3% on tx_clk, the smallest margins of the run; seed 2
has 12% and 25%. The worst paths of this run were not written down before
the machine was replaced, so no cause is given for seed 1's small margin.

## Not run or not read

The SRAM budget of this placement was not read: `scripts/io_delays.py`
printed its lines into each seed's log, but the logs were lost with the
machine before `scripts/release/sram_budget.py` existed. The budget rows
of release 1.1 come from the I/O delay run on e4639cc (`runs/io-delays.md`).

![Placement, run 15, seed 2](pnr-15-placement.png)

Colours: lines 0 to 3 red, green, yellow and blue; merger orange; engine
purple; formatter cyan; transmit MACs magenta; host lime; SRAM PHY pink;
time base teal; other cells grey. The picture was drawn by
`scripts/placement_png.py` from the routed seed 2 of this run.
