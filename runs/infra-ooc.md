# Infrastructure out of context

This record covers the timing of the host interface (`gmd_host`: SPI slave,
register file, configuration delivery, shard-table stream, counter snapshot
control and MDIO master), the time base (`gmd_timebase`) and the counter
bank (`gmd_counter_bank`), each placed and routed alone. Every clock is
timed about a third above its target: reg_clk at 40 MHz, state_clk at
120 MHz, and tx_clk and the four rx_clk at 166.7 MHz. The state bank is the
47-entry state-domain configuration and the rx bank the 7-entry one, both
through the wrappers in `tb/unit/infra/ooc_banks.sv`.

You can repeat the run with `tb/unit/infra/ooc.sh`. It synthesizes each top
with `read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69), then places and
routes seeds 1 and 2 with nextpnr-ecp5 0.11:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --placer static --seed N --json gmd_host.json --pre-pack host_clocks.py
```

The clock targets are set by `ctx.addClock` in the pre-pack script. The
script reads only the figures printed after routing, writes everything under
`build/ooc/infra/`, and ends with `N passed, N failed`. A failed synthesis,
a missed clock or a log without a routed result counts as a failure.

## Result

Every top meets every clock on both seeds.

| Top | Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|
| `gmd_host` | reg_clk | 40.0 | 68.4 | 68.0 |
| `gmd_host` | state_clk | 120.0 | 362.1 | 380.7 |
| `gmd_host` | tx_clk | 166.7 | 281.0 | 320.2 |
| `gmd_host` | rx_clk[0] to rx_clk[3], lowest | 166.7 | 258.1 | 283.9 |
| `gmd_timebase` | tx_clk | 166.7 | 184.0 | 203.1 |
| state bank | state_clk | 120.0 | 170.7 | 168.6 |
| rx bank | rx_clk | 166.7 | 228.1 | 234.7 |

```
Info: Max frequency for clock   'reg_clk': 68.41 MHz (PASS at 40.00 MHz)
Info: Max frequency for clock 'rx_clk[2]': 258.13 MHz (PASS at 166.72 MHz)
Info: Max frequency for clock 'clk': 184.03 MHz (PASS at 166.72 MHz)
Info: Max frequency for clock 'clk': 170.71 MHz (PASS at 120.00 MHz)
```

| Top | LUT4 | CCU2C | TRELLIS_DPR16X4 | Flip-flops | DP16KD |
|---|---|---|---|---|---|
| `gmd_host` | 1,406 | 78 | 10 | 3,027 | 1 |
| `gmd_timebase` | 545 | 255 | 0 | 851 | 0 |
| state bank | 989 | 217 | 48 | 581 | 0 |
| rx bank (one of four) | 160 | 20 | 16 | 87 | 0 |

Most of the host's flip-flops are the configuration copies that each domain
holds (2,136 bits over the four rx domains, the state domain and the tx
domain). The shadow of every RW register is the one DP16KD.

## Crossing delays

nextpnr reports the routed delay of every path between the host's clocks.
All of them end in the first flop of a `gmd_sync` chain or on a word that
its handshake holds still, so these are the bounds for the crossing list.

```
Info: Max delay posedge reg_clk   -> posedge rx_clk[2]: 4.17 ns
Info: Max delay posedge reg_clk   -> posedge state_clk: 2.89 ns
Info: Max delay posedge reg_clk   -> posedge tx_clk   : 3.60 ns
Info: Max delay posedge rx_clk[0] -> posedge reg_clk  : 0.99 ns
Info: Max delay posedge state_clk -> posedge reg_clk  : 0.92 ns
Info: Max delay posedge tx_clk    -> posedge reg_clk  : 0.94 ns
```

These are seed 1 figures. Each bound is below the shortest destination
period (6 ns at 166.7 MHz), and a word held by a handshake is stable for
at least two destination periods before it is sampled.

## Time base

The first routed time base reached 79.4 MHz against 166.7 MHz (these runs
used the default seed). The edge path ran from the sub-second count through
a compare, a 64-bit select and a 64-bit add of the synchronizer latency into
the local-time register. Registering the window decision one cycle ahead
gave 130.7 MHz, and keeping every candidate second with the latency already
added took the add out and gave 169.2 MHz. A later fix (a new TIME_SECONDS
write now disarms the load until its own product is ready) put the armed
flag back in front of the 64-bit select, and the run fell to 155.4 MHz. The
edge is now registered before it drives the select and the set value is
prepared two cycles ahead (160.9 MHz), and the window test is two constant
compares side by side instead of three chained carry chains (199.4 MHz). The
decision is 16 ns stale, well inside the 60 us window, and the set value
compensates four cycles of latency.

| Run | Change | tx_clk (MHz) |
|---|---|---|
| 1 | first RTL | 79.4 |
| 2 | window decision registered | 130.7 |
| 3 | candidate seconds carry the latency | 169.2 |
| 4 | armed flag gates the load | 155.4 |
| 5 | edge registered, set value prepared | 160.9 |
| 6 | window test as two compares | 199.4 |

## Host and counter bank size

The first host held the shadow registers in flip-flops and read them through
wide multiplexers for SPI reads and for each domain's delivery link. It took
6,500 LUT4 and 5,055 flip-flops. The shadow now sits in one DP16KD whose
read port serves SPI reads and the six delivery links in turn. The first
counter bank kept 32-bit counters and a full snapshot in flip-flops, which
cost 1,347 LUT4, 740 CCU2C and 2,979 flip-flops for the state bank alone.
The counters now live in distributed RAM and are folded in one at a time by
a scan, with a small pending count per entry between visits. The first scan
did the select, the add and the write in one cycle and reached 94.3 MHz
against 120 MHz, and it was split into two steps.

| Top | Before | After |
|---|---|---|
| `gmd_host` | 6,500 LUT4, 5,055 FF | 1,406 LUT4, 3,027 FF, 1 DP16KD |
| state bank | 1,347 LUT4, 740 CCU2C, 2,979 FF | 989 LUT4, 217 CCU2C, 581 FF |
| state bank clock | 94.3 MHz | 170.7 MHz (seed 1) |

## Not covered

The tx bank, `gmd_resets`, `gmd_us_counter` and `gmd_time_snapshot` were not
timed alone. They are small and are left to the full-design run. The routed
crossing delays above come from the host alone, and the full design will
give other figures. Only two seeds were run.
