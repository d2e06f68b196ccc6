# Receive line out of context

This record covers the timing of one receive line placed and routed alone:
`gmd_rx_mac`, `gmd_decoder` and the line's reorder buffer (`gmd_reorder`,
instantiated unchanged). The line runs on its PHY's 125 MHz receive clock and
is timed at 165 MHz, about a third above that, to leave room for the
placement that the full design will force on it. The buffer's read side runs
on the state clock and is timed at 120 MHz in the same run, for reference
only.

You can repeat the run with `tb/unit/rx/ooc.sh`. The wrapper registers the
reset and the GMII inputs, as the reset block and `gmd_rgmii_rx` do in the
full design, so that those paths are timed. The script synthesizes with
`read_slang` and `synth_ecp5 -nowidelut` (Yosys 0.69), sets both clocks in a
pre-pack script and places and routes seeds 1 to 4 side by side with
nextpnr-ecp5 0.11.1:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --pre-pack clocks.py --placer static --seed N --timing-allow-fail \
  --json gmd_rx_line.json
```

The script judges the receive clock on each seed and ends with
`N passed, N failed`. With `REORDER=0` it leaves the buffer out and times the
MAC and decoder alone. Everything it writes stays under `build/ooc/rx/`.

## Result

The MAC and decoder meet 165 MHz on all four seeds with at least 1.18 ns of
slack. With the buffer included, three of four seeds meet. On every seed of
those runs the worst path lies inside the buffer's write side, so none of the
receive line's own paths is limiting.

The buffer was timed in two versions. The first is the buffer as committed.
The second is a later version in the working tree that registers the
descriptor queue's open flag and selects the next write pointer instead of
adding the write strobe to it.

| Seed | MAC and decoder, before | MAC and decoder, after | Committed buffer, before | Committed buffer, after | Later buffer, after |
|---|---|---|---|---|---|
| 1 | 184.3 | 205.0 | 145.2 | 171.4 | 181.5 |
| 2 | 175.1 | 219.5 | 144.9 | 182.3 | 182.0 |
| 3 | 176.5 | 211.0 | 144.9 | 158.9 | 174.1 |
| 4 | 172.9 | 216.2 | 152.7 | 174.9 | 161.0 |

All figures are the receive clock Fmax in MHz.

```
Info: Max frequency for clock 'clk': 204.96 MHz (PASS at 165.02 MHz)
Info:     Total LUT4s:      1323/83640     1%
Info:      Total DFFs:      1695/83640     2%

Warning: Max frequency for clock    'clk': 158.93 MHz (FAIL at 165.02 MHz)
Info: 2.02 ns logic, 4.28 ns routing
```

The first block is the MAC and decoder alone (seed 1), the second the line
with the committed buffer (seed 3), whose worst path runs from the buffer's
free pointer synchronizer to its commit pointer. Yosys maps the MAC and
decoder to 773 logic LUTs and 275 carry cells, down from 1,017 and 281. The
flip-flop count rose from 1,612 to 1,695 because of the input register and
the field flags. Both counts include the wrapper's copy of the decoder
outputs, which stands in for the buffer when it is left out.

## Cause

In the first full place and route the units of a line were spread across the
die, and three kinds of rx path failed. In the MAC, the header byte index fed
a six-way select of the group's MAC address byte, an 8-bit compare and the
match flags, eight LUT levels in all. In the decoder, `payload_valid` from the
MAC passed through the state and layout logic into the clock enables of the
32-bit field registers (`instrument` and others), with 9 ns of routing. On
lines 2 and 3 the receive reset passed through the buffer's write enable
into the write ports of its memories. The run with the registered wrapper and
the buffer showed the same MAC chain on seeds 2 and 3 (`header_index` to
`mac_match`, 6.9 ns). On seeds 1 and 4 the worst path ran from the venue Y
`nanoseconds` field through its range compare and the parser conditions into
the decoder state (6.9 and 6.5 ns).

## Fix

The MAC now chooses the source of each expected header byte two bytes ahead
as a one-hot register, loads the expected byte of every group entry one byte
ahead, and compares the received byte with that flip-flop. The destination
MAC, address and port checks share one match flag per entry.

The decoder registers the payload stream and the end signals at its input.
The bytes are shifted into a 32-bit word, and each wide field is loaded from
that word by a flag register set on the field's last byte. Venue Y fields are
byte-swapped at the load. The record is emitted a cycle after the message's
last byte, once its last field has been loaded. It is loaded every cycle, so
no 288-bit clock enable remains, and it is only valid with `record_valid`.
The state is set to header byte 0 as the first byte enters the input
register, which removes the select on `payload_first` from the parser.
Faults of a packet are collected in one flag that marks it bad a cycle
later. This is safe because no message can close in that cycle. The end of
the header, the end of a message, the last message, the message bytes that
are checked and the sequence compare are prepared as flip-flops a byte or
more ahead.

Both units keep a local copy of the reset, so the receive reset net drives a
single flip-flop and no data path. After synthesis the wrapper's reset feeds
exactly one flip-flop (before, 13 LUT inputs in the two units).

The decoder outputs leave from flip-flops as before. The changes add the
following latency at the ports. The first two figures were measured in the
decoder testbench with time stamps added, and the third follows from the
local reset register. The record spacing of at least 24 cycles is
unchanged.

| Event | Before (cycles) | After (cycles) |
|---|---|---|
| Last payload byte of a message to `record_valid` | 2 | 4 |
| `end_valid` to `packet_end` | 1 | 2 |
| `rst` to cleared outputs of the MAC and decoder | 1 | 2 |

The venue Y nanosecond check is now made at message byte 10 instead of
byte 8, after the field has been loaded and compared. Because a message is at
least 24 bytes long, the same packets are refused.

The receive testbench passes 34 cases and the decoder testbench 77,
including the agreement with the reference model. The decoder has simulation
checks for a record still in the pipeline at a packet end and for a packet
start that meets an open packet, and neither fired. Seeded faults were run
against both testbenches on copies of the RTL, and each made cases fail: a
wrong source for the low port byte, a wrong expected byte after the SFD, an
early emit, a missing nanosecond check, a misplaced length check, a fault
that never marks the packet bad, unswapped venue Y fields and a wrong
sequence expectation. A seeded fault that removed the check on bytes after
the last message made no case fail. Such a packet is already refused
because its last message does not end on the last byte, so that check was
removed as redundant.

## Open items

With either buffer version one seed misses 165 MHz on a buffer path. In the
committed buffer the paths run from the room flags and the free pointer
synchronizer through `write_record` into the `write_pointer` and
`commit_pointer` increment (5.5 to 6.3 ns). In the later version the worst
path runs through `write_record` into `final_count = record_count +
write_record` and on to the descriptor queue's data input (6.2 ns). The fix
belongs in `gmd_reorder`. The committed descriptor queue also carries the
receive reset combinationally through `wr_open`, which was the limiting path
of lines 2 and 3 in the full design. The later version removes it.

Hold was not checked, because the nextpnr log gives no hold figures for this
run. The RGMII capture is not part of the build, because its timing is set by
the IDDRX1F and DELAYG cells against RXC at the pins. The full design has not
been placed and routed with these changes.

The first version of this record timed the MAC and decoder without the
buffer and with unregistered inputs. It reached 171.9 to 185.1 MHz after
field flags in the MAC, a message byte counter in the decoder, a split IPv4
checksum fold, early length sums, a per-frame copy of the group table and a
registered frame verdict.

## Snapshot records

From release 1.1 the decoder delivers snapshot messages as kind-4 records
instead of dropping them (commit c3a8ccb). The record strobe no longer
depends on the snapshot flag, and the kind field takes that flag as a third
choice. The MAC and decoder were timed again with `REORDER=0`, seeds 1 and 2
first and then 3 and 4, each pair side by side. Every seed meets 165 MHz,
and the logic is unchanged at 790 LUT4, 275 CCU2C and 1,702 flip-flops.

| Seed | MAC and decoder, 1.0 | MAC and decoder, snapshot records |
|---|---|---|
| 1 | 205.0 | 213.7 |
| 2 | 219.5 | 218.2 |
| 3 | 211.0 | 213.8 |
| 4 | 216.2 | 212.5 |

All figures are the receive clock Fmax in MHz. The reorder buffer was not
placed with it, because it is unchanged.
