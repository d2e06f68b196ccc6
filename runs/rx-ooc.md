# Receive line out of context

This record covers the timing of one receive line, `gmd_rx_mac` followed by
`gmd_decoder`, placed and routed alone. The line runs on its PHY's 125 MHz
receive clock. It is timed at 165 MHz, about a third above that, to leave room
for the placement that the full design will force on it.

You can repeat the run with `tb/unit/rx/ooc.sh`. The script wraps the two
units with their configuration as plain ports, synthesizes them with
`read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69), and places and routes
seeds 1 to 4 side by side with nextpnr-ecp5 0.11.1:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 165 \
  --placer static --seed N --json gmd_rx_line.json
```

Everything it writes stays under `build/ooc/rx/`.

## Result

All four seeds meet 165 MHz on the final RTL.

| Seed | Fmax (MHz) | Slack at 165 MHz (ns) |
|---|---|---|
| 1 | 171.9 | 0.24 |
| 2 | 185.1 | 0.66 |
| 3 | 184.3 | 0.63 |
| 4 | 174.4 | 0.33 |

```
Info: Max frequency for clock 'clk': 185.12 MHz (PASS at 165.00 MHz)
Info:     Total LUT4s:      1578/83640     1%
Info:      Total DFFs:      1358/83640     1%
```

The line uses 1,016 logic LUTs, 281 carry cells (562 LUT4 sites) and 1,358
flip-flops, and no block RAM or multiplier. The budgets of the two units are
2,400 and 2,200 LUTs.

## First run and fixes

The first RTL met 165 MHz on seed 1 only (168.8, 159.3, 158.6 and 155.2 MHz).
Two kinds of path set the limit. In the MAC, the header fields were selected
with range compares on the byte index (for example `header_index >= 30 &&
header_index <= 33`), which Yosys maps to carry chains, and the result fed
the per-entry match flags through three more LUT levels. In the decoder, the
end of a message was found by comparing the byte position with the stored
message length, and that compare fed the message index and the state.

The MAC now marks each header field one byte ahead in a flip-flop
(`in_mac_field`, `in_address_field`, `at_port_high` and the rest). The
decoder counts the bytes left in a message down from its length and selects
each field by equality on the position's upper bits. This gave 170.5, 172.3,
175.1 and 169.8 MHz.

After the UDP port match was moved to its fixed IHL 5 offset and the group
table became packed ports, seed 4 fell to 161.8 MHz. Its paths were the IPv4
checksum fold (two adders and a compare in one cycle), the IPv4 and UDP
length compare (a subtraction and a compare), and the index compare that
starts the payload. The fold is now split over two header bytes and its
end-around carry is handled by comparing with 0xFFFE, `total_length - 20`
and `total_length + 18` are computed at byte 18, and the start of the payload
and the remaining-byte test are flip-flops.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| First RTL | 168.8 | 159.3 | 158.6 | 155.2 |
| Field flags and message byte counter | 170.5 | 172.3 | 175.1 | 169.8 |
| Fixed port offset, packed group ports | 174.6 | 166.8 | 179.8 | 161.8 |
| Split checksum fold, early length sums | 180.5 | 175.5 | 182.6 | 182.1 |
| Group table and offset held per frame | 176.4 | 176.0 | 166.2 | 184.2 |
| Registered verdict, simpler snapshot count | 171.9 | 185.1 | 184.3 | 174.4 |

The MAC then copies the group table at the SFD and the decoder holds the
layout and offset for the whole packet, so that a register write during a
frame cannot mix old and new values. That left seed 3 at 166.2 MHz, limited
by the snapshot backlog, which added the packet's snapshot count to the
running backlog in the cycle of the MAC's end verdict. The backlog is now
loaded instead of added to, because it is always empty at the next packet
end (a packet carries at most 64 messages and takes more than 100 cycles).
A simulation check in the decoder reports any packet end that finds it not
empty, and it did not fire in the unit testbench. The MAC also registers its
frame verdict for one cycle before it reports it.

The worst paths of the final RTL run from the payload byte and the byte
position into the decoder's state (seeds 1, 3 and 4, 5.4 to 5.8 ns), where
the length, count and nanosecond checks decide a malformed packet, and from
the header index into the MAC's address match flags (seed 2).

## Not covered

The nextpnr log gives no hold figures for this run, so hold was not
checked. The RGMII capture (`gmd_rgmii_rx`) is not part of the build,
because its timing is set by the IDDRX1F and DELAYG cells against RXC at the
pins and can only be judged in the full design with its pin constraints.
