# I/O delay run: routed delays at the pins, seed 2

nextpnr times no path that starts or ends at a pin, so the I/O budgets of
the specification (section I/O timing) need the on-chip part of each pin
path from elsewhere. This run placed and routed the full design once and
printed the routed delay of every arc into or out of an I/O cell with
`scripts/io_delays.py`, a script that nextpnr runs after routing.

The netlist was synthesized from commit 238fbe5 (its RTL is that of
c117b1d) with `make synth`, and nextpnr was run by hand with the flags of
`scripts/pnr.sh` on the committed seed, plus the post-route script:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json build/synth/gmd_top.json --lpf constraints/gmd_top.lpf \
  --pre-place scripts/floorplan.py --placer static --seed 2 \
  --post-route scripts/io_delays.py \
  --textcfg build/pnr-io/gmd_top.config --report build/pnr-io/report.json \
  -l build/pnr-io/nextpnr.log -q
```

It took 3,525 s on one core of a loaded machine.

## Delays at the pins

| Arc | Sinks | Routed delay (ns) |
|---|---|---|
| receive clock pad (PCLKT) to its DCCA | 4 | 0.250 |
| any DCCA to any I/O register clock | 139 | 0.000 |
| RXD and RX_CTL pad to the I/O logic, and through the DELAYG to the IDDRX1F | 20 | 0.050, 0.100 |
| every ODDRX1F output (RGMII, SRAM address, control, clock and DQ) to its pad | 119 | 0.100 |
| SRAM DQ pad to IDDRX1F | 72 | 0.050 |
| DQ enable inverter to the pad's tristate input | 72 | 0.563 to 1.010 |
| SPI MISO flip-flop to its pad | 1 | 3.120 |
| MDC and MDIO flip-flops to their pads | 2 | 1.452, 1.426 |
| MDIO pad to its synchronizer | 1 | 3.572 |
| PPS pad to its synchronizer | 1 | 3.632 |

```
io_delays: in_rxc[0]$TRELLIS_IO_IN | TRELLIS_IO.O | DCCA.CLKI | 1 | 0.250 | 0.250
io_delays: $glbnet$state_clk | DCCA.CLKO | SIOLOGIC.CLK | 72 | 0.000 | 0.000
io_delays: sram_dq[*]$tr_io$invert_T$conn$Z | TRELLIS_COMB.F | TRELLIS_IO.T | 72 | 0.563 | 1.010
io_delays: spi_miso_out | TRELLIS_FF.Q | TRELLIS_IO.I | 1 | 3.120 | 3.120
io_delays: pps$TRELLIS_IO_IN | TRELLIS_IO.O | TRELLIS_FF.M | 1 | 3.632 | 3.632
```

Two things follow for the budgets. nextpnr gives the global clock network
no delay, so clock insertion is not in its model, and the budgets that
depend on it take the data sheet's interface figures, marked assumed. The
DQ enable is not a single net to the pins: synthesis puts an inverter in
front of every pad's tristate input, and the long route runs from the one
`drive` flip-flop to those 72 inverters. The script of this run did not
print that net, because neither of its ends is an I/O cell. The script
now follows a tristate input back through its inverter. A second run
with the same flags, seed and logic (netlist of commit 92921c3, script
of 3ec0fcd, 3,605 s) placed and routed the design exactly as the first
and printed it:

```
io_delays: u_sram_phy.drive | TRELLIS_FF.Q | TRELLIS_COMB.A before TRELLIS_IO.T | 72 | 0.612 | 8.110
```

With 8.1 ns on that route, the first write beat after a read or an idle
cycle misses its setup at the SRAM by 4.83 ns in the budget of the
specification.

## Receive delay setting

The bitstream configuration of this run has a DEL_VALUE of 0 in every I/O
logic site, the twenty receive pins included, although `gmd_rgmii_rx` set
DELAYG to SCLK_CENTERED:

```
     50 word: IOLOGICA.DELAY.DEL_VALUE 0000000
     53 word: IOLOGICB.DELAY.DEL_VALUE 0000000
```

nextpnr uses the mode only when a DELAYG has no DEL_VALUE, and read_slang
passes the default DEL_VALUE of 0 with every primitive. A one-line design
read with `read_verilog` and no DEL_VALUE gets 39 taps (`0100111`) for
SCLK_CENTERED. `gmd_rgmii_rx` now sets USER_DEFINED with DEL_VALUE 39.
Placing and routing `gmd_rgmii_rx` alone on the pins of line 0, through
`read_slang` as the flow does, gives:

| DELAYG setting | DEL_VALUE in the bitstream, five pins |
|---|---|
| SCLK_CENTERED, DEL_VALUE 0 (before) | `0000000` |
| USER_DEFINED, DEL_VALUE 39 (after) | `0100111` |

Every bitstream up to this run therefore had no data delay on the
receive pins.

## Timing of this placement

The run also gave the first place and route of the current RTL. tx_clk
missed on the committed seed, where run 9 (commit e3cc788) had met it:

| Clock | Target (MHz) | Run 9, seed 2 | This run, seed 2 |
|---|---|---|---|
| state_clk | 90 | 94.61 | 97.27 |
| tx_clk | 125 | 129.45 | 121.08 |
| reg_clk | 30 | 65.09 | 63.76 |
| rx_clk[0] | 125 | 139.78 | 172.62 |

```
ERROR: Max frequency for clock                  '$glbnet$tx_clk': 121.08 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$state_clk': 97.27 MHz (PASS at 90.00 MHz)
```

The worst tx_clk path is in the transmit MAC of shard 2, from its load
flag through the notice entry into the sequencer state (8.26 ns, 86%
routing), the path that seed 1 missed in run 9. Between e3cc788 and this
netlist only the synchronizers' power-up values and one register-file
condition changed, so the placement alone moved tx_clk by 8 MHz on this
seed. nextpnr stopped with exit status 1 on the missed clock after the
post-route script had run, so no bitstream was packed.

## Not run

Only seed 2 was placed. Seeds 1, 3 and 4 of this netlist were not run, so
the release rule was not judged here. The full design with the new DELAYG
setting was not placed and routed. Hold was not looked at beyond
nextpnr's own report. Neither run had the new receive DELAYG setting,
which does not change placement.

## Release 1.1: DQ enable in the I/O logic, seed 2

The DQ enable of each pin is now a `syn_useioff` tristate register that
drives the BB buffer's tristate input directly, with no reset, like the
ODDRX1F and IDDRX1F of the pin, so nextpnr packs all three into the pin's
I/O logic. The netlist was synthesized from commit e4639cc with
`make pnr`, which now runs `scripts/io_delays.py` after routing and
`scripts/check_tristate.py` on the routed design. The committed seed 2
took 4,234 s on a loaded machine and met every clock:

```
tristate: 72 of 72 enables are registers in their I/O logic
io_delays: u_sram_phy.g_data[*].tristate_copy | SIOLOGIC.IOLTO | TRELLIS_IO.IOLTO | 72 | 0.050 | 0.050
io_delays: u_sram_phy.write_delay_LUT4_D_Z | TRELLIS_COMB.F | SIOLOGIC.TSDATA0 | 72 | 0.966 | 4.135
io_delays: u_sram_phy.dq_out[*] | SIOLOGIC.IOLDO | TRELLIS_IO.IOLDO | 72 | 0.100 | 0.100
io_delays: u_sram_phy.dq_pad[*] | TRELLIS_IO.O | SIOLOGIC.PADDI | 72 | 0.050 | 0.050
```

The route from the tristate register to the pad is 0.050 ns on every pin.
The fabric net into the registers (up to 4.1 ns) is timed by nextpnr as a
state_clk path, so it no longer adds to `tEN`. With the Trellis figures of
the TSREG (0.763 ns) and the LVCMOS33 enable (2.113 to 2.542 ns), `tEN`
is 2.93 to 3.35 ns. The SRAM rows of the budget in the specification
(I/O timing, SRAM) become:

| Row | 1.0 (fabric enable, second I/O delay run) | 1.1, this run |
|---|---|---|
| First write beat after a read or an idle cycle, setup at the SRAM | -4.83 | 4.05 |
| Read followed at once by a write, SRAM released before the FPGA drives | 1.40 | 0.56 |
| Read, idle cycle, write | not spent | 11.67 |
| Write followed at once by a read, FPGA released before the SRAM drives | -12.45 | -3.56, never issued |
| Write, idle cycle, read | not spent | 7.55 |
| Address, control and write data, setup and hold at the SRAM | 4.74, 2.97 | 4.74, 2.97 |
| Read data, setup and hold at edge `k + 3` | 6.42, 0.87 | 6.42, 0.87 |

Every row that the controller uses is positive. The write-to-read row back
to back is negative, so the controller never issues that sequence and the
SRAM model fails it. The read-to-write row back to back is 0.56 ns, just
above the 0.5 ns below which an idle cycle is required, and the idle
cycle is still spent (specification, I/O timing, SRAM). The rows that do
not involve the enable rest on the unchanged ODDRX1F and IDDRX1F paths
(0.100 and 0.050 ns as before).

| Clock | Target (MHz) | This run, seed 2 |
|---|---|---|
| state_clk | 90 | 96.67 |
| tx_clk | 125 | 136.28 |
| reg_clk | 30 | 59.20 |
| rx_clk[0] to rx_clk[3] | 125 | 161.26, 146.26, 160.59, 156.52 |

nextpnr reported no hold or minimum-delay violation, and the bitstream
packed (1,547,385 bytes). Only seed 2 was placed. Seeds 1, 3 and 4 and the
netlist smoke test were not run on this netlist, and the clock insertion is
still outside nextpnr's model, as above.
