# Full place and route 1: first run of the unshrunk design

This run placed and routed the whole of `gmd_top` once, to find where the
design stands and what limits it. The netlist was synthesized from the working
tree on top of commit 08b1e20, with the engine, pool, merger, output path and
infrastructure units as they stood at that point (several were still being
finished, so this netlist is not exactly any later commit). Timing was not
expected to close.

```
yosys: read_slang <cells_bb.v> <rtl> --top gmd_top; synth_ecp5 -nowidelut
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/gmd_top.lpf \
  --placer static --seed 1 --report report.json --write routed.json
```

Synthesis took 5 min 51 s and place and route 40 min 57 s (one core, with the
machine shared with unit runs at a load of about 23).

## Utilization

| Resource | Used | Available | Requirement estimate |
|---|---|---|---|
| LUT4 (nextpnr total) | 45,759 | 83,640 | about 46,300 |
| TRELLIS_COMB (LUT4 and carry cells) | 47,859 | 83,640 | |
| Flip-flops | 28,149 | 83,640 | |
| DP16KD | 122 | 208 | about 154 |
| I/O | 227 | 365 (259 bonded) | 227 |
| EHXPLLL | 2 | 4 | |

The EBR count is below the estimate because the pool and queue memories map
as planned while some estimated blocks (counter RAM, decoder buffers) became
distributed RAM or flip-flops. By unit, the state engine is the largest at
13,378 TRELLIS_COMB (estimate 6,500), each receive line 4,200 (estimate
4,900 for MAC, decoder and reorder buffer together) and the merger 4,762
(estimate 2,300).

## Timing

```
ERROR: Max frequency for clock                  '$glbnet$tx_clk': 74.71 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock               '$glbnet$state_clk': 62.22 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock                 '$glbnet$reg_clk': 68.52 MHz (PASS at 30.00 MHz)
ERROR: Max frequency for clock '$glbnet$in_rxc[1]$TRELLIS_IO_IN': 99.18 MHz (FAIL at 125.00 MHz)
```

| Clock | Target (MHz) | Achieved (MHz) | Met |
|---|---|---|---|
| state_clk | 90 | 62.22 | no |
| tx_clk | 125 | 74.71 | no |
| reg_clk | 30 | 68.52 | yes |
| rx_clk[0] | 125 | 111.57 | no |
| rx_clk[1] | 125 | 99.18 | no |
| rx_clk[2] | 125 | 108.20 | no |
| rx_clk[3] | 125 | 111.99 | no |

nextpnr printed no hold or minimum-delay violation. It prints those only when
there are some, so the check is that the log has its timing sections and no
violation line.

## Worst paths and their causes

Routing is 80 to 90% of every failing path. Two causes were found:

* Placement spread the units over the die. Line 0 was placed top right and
  line 3 middle left, although their PHYs are on the left and right banks,
  so their receive paths cross the die (line 1: 2.8 ns from
  `u_rx_mac.payload_valid` to the decoder, then 2.6 and 2.5 ns more to the
  clock enable of the decoder's instrument register).
* Resets and handshakes run combinationally through many LUT levels. The
  state_clk path (16.1 ns, 13.9 ns of routing) starts at `state_rst` (5.2 ns
  of routing from its flip-flop), passes the output queue's request and push
  logic, the engine's `output_pop`, and the push logic again into an EBR
  address. The tx_clk path (13.4 ns) runs from the queue's fetch register
  through the TX MAC's `notice_owed` carry chain and the queue's step logic
  to the far side of the die and back. On line 2, `rx_rst` reaches the
  reorder buffer's write address through the decoder's `packet_good`
  logic (9.2 ns).

## Fixes for the next run

* A floorplan (`scripts/floorplan.py`, run by `--pre-place`) places lines 0
  and 1 beside bank 6, lines 2 and 3 beside bank 3, the engine along the top
  beside the SRAM banks, and the merger and formatter between them.
* The engine-to-formatter and queue-to-MAC handshakes are registered, and
  resets leave the push, pop and decoder output paths.

![Placement, run 1](pnr-1-placement.png)

Colours: lines 0 to 3 red, green, yellow and blue; merger orange; engine
purple; formatter cyan; TX MACs magenta; host lime; time base teal; other
cells grey.
