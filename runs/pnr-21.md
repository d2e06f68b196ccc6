# Full place and route 21: register shadow fill and walk room, not met

Tree: b8710f2, whose RTL differs from run 20's (198f9c9) by two fixes
only. The power-up reset lasts until the register shadow is filled, and
the walk room is sized from the largest LIST_CAP decided with since the
state reset. `make pnr-seeds` ran as the `pnr-seeds` item of the release
run on a clean clone of b8710f2 (`runs/release.md`), four seeds side by
side, 2,827 to 4,788 s each.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| state_clk | 90 | 79.64 | 81.37 | 86.71 | 83.46 |
| tx_clk | 125 | 133.03 | 129.43 | 144.59 | 130.12 |
| reg_clk | 30 | 61.20 | 61.89 | 61.79 | 59.11 |

Every receive clock is met on every seed (141.48 MHz or more), and nextpnr
reports no hold or minimum-delay violation. 62,915 TRELLIS_COMB of 83,640,
164 DP16KD of 208. Synthesis gave 43,921 LUT4 and 43,816 flip-flops.

state_clk is still the only clock that misses. The worst path of each seed
has 8.5 to 9.8 ns of routing:

| Seed | Fmax (MHz) | Logic (ns) | Routing (ns) | Start | End |
|---|---|---|---|---|---|
| 1 | 79.64 | 2.73 | 9.82 | `u_engine.pool.walker.held_match` | `u_engine.pool.walker.reading` |
| 2 | 81.37 | 2.83 | 9.46 | `u_engine.decide_state` | `u_engine.shard_held[2]` |
| 3 | 86.71 | 2.38 | 9.16 | `u_formatter.block_open` | `u_engine.pool.walker.read_quiet` |
| 4 | 83.46 | 3.46 | 8.52 | `u_engine.gap_timer.read_pointer` | `u_engine.evict_window` |

These are the same families of path as in runs 18 to 20, which are the
walker's read control, the sequencer's room bookkeeping and the gap
timer's eviction window. Seed 3's 86.71 MHz is the best state_clk figure
of any run so far (run 18 gave 85.98 MHz). Because nextpnr ends with an
error when a clock misses, `scripts/pnr.sh` wrote no bitstream. Running
`ecppack --compress --spimode qspi --freq 38.8` by hand on seed 2's
`gmd_top.config` gave a bitstream of 1,712,044 bytes, so the design
packs. That bitstream was not used for anything else.

The placement of seed 2 is in `runs/pnr-21-placement.png`, drawn by
`scripts/placement_png.py` with these colours: lines 0 to 3 red, green,
yellow and blue, merger orange, engine purple, formatter cyan, transmit
MACs magenta, host lime, SRAM PHY pink, time base teal, other cells grey.
