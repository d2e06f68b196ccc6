Interface
=========

This chapter describes what you see at the pins and over the register bus.
The data on the Ethernet ports (input frames, output frames and the
36-byte record) is in *Data formats and unit interfaces*. How the design
behaves behind the ports is in *Processing rules* and *Specification*.

Ports
-----

The pins below are taken from the generated pin and bank plan
(``constraints/gmd_top.lpf``, written by ``scripts/pinplan.py`` from the
Trellis package database). If the two ever differ, the generated
constraints rule and this table must be regenerated. Buses are listed
with their pins in bit order, bit 0 first. Line ``i`` and shard ``k`` use
bit ``i`` or ``k`` of the one-bit-a-PHY buses and bits ``4i+3:4i`` or
``4k+3:4k`` of the data buses.

.. list-table::
   :header-rows: 1
   :widths: 14 6 5 8 12 25 30

   * - Port
     - Dir
     - Bank
     - Standard
     - Clock
     - Function
     - Pins, from bit 0 up
   * - ``osc_25m``
     - in
     - 7
     - LVCMOS33
     - clock
     - 25 MHz oscillator, reference of both PLLs
     - C2
   * - ``board_reset_n``
     - in
     - 2
     - LVCMOS25
     - async
     - board reset, low asserts the power-up reset
     - F25
   * - ``in_rxc[3:0]``
     - in
     - 6, 3
     - LVCMOS25
     - rx_clk[i]
     - receive clock of line i
     - H2, H3, H25, H24
   * - ``in_rx_ctl[3:0]``
     - in
     - 6, 3
     - LVCMOS25
     - rx_clk[i], both edges
     - RX_DV and RX_ER of line i
     - J1, P5, J26, P22
   * - ``in_rxd[15:0]``
     - in
     - 6, 3
     - LVCMOS25
     - rx_clk[i], both edges
     - receive data, bits 4i+3:4i for line i
     - L3, L2, M1, K1, P6, N4, R4, T5, L24, L25, M26, K26, P21, N23, R23, T22
   * - ``in_txc[3:0]``
     - out
     - 6, 3
     - LVCMOS25
     - tx_clk
     - transmit clock to the PHY of line i, held low
     - L1, R6, L26, R21
   * - ``in_tx_ctl[3:0]``
     - out
     - 6, 3
     - LVCMOS25
     - tx_clk
     - held low, nothing is sent to a line PHY
     - N1, T4, N26, T23
   * - ``in_txd[15:0]``
     - out
     - 6, 3
     - LVCMOS25
     - tx_clk
     - held low
     - N2, N3, M3, P4, V4, U5, U6, U4, N25, N24, M24, P23, V23, U22, U21, U23
   * - ``out_rxc[3:0]``
     - in
     - 6, 3
     - LVCMOS25
     - none
     - receive side of the PHY of shard k, not used
     - W4, V1, W23, V26
   * - ``out_rx_ctl[3:0]``
     - in
     - 6, 3
     - LVCMOS25
     - none
     - not used
     - V6, U2, V21, U25
   * - ``out_rxd[15:0]``
     - in
     - 6, 3
     - LVCMOS25
     - none
     - not used
     - W5, W6, T3, U3, U1, T1, V3, W1, W22, W21, T24, U24, U26, T26, V24, W26
   * - ``out_txc[3:0]``
     - out
     - 6, 3
     - LVCMOS25
     - tx_clk
     - transmit clock of shard k, from an ODDRX1F
     - R3, J3, R24, J24
   * - ``out_tx_ctl[3:0]``
     - out
     - 6, 3
     - LVCMOS25
     - tx_clk, both edges
     - TX_EN and TX_ER of shard k
     - P3, H1, P24, H26
   * - ``out_txd[15:0]``
     - out
     - 6, 3
     - LVCMOS25
     - tx_clk, both edges
     - transmit data, bits 4k+3:4k for shard k
     - P2, P1, T2, R1, K2, K3, W2, W3, P25, P26, T25, R26, K25, K24, W25, W24
   * - ``mdc``
     - out
     - 2
     - LVCMOS25
     - reg_clk
     - MDIO clock, 2.5 MHz or less
     - C23
   * - ``mdio``
     - inout
     - 2
     - LVCMOS25
     - mdc
     - MDIO data, shared by the eight PHYs
     - C24
   * - ``phy_reset_n[7:0]``
     - out
     - 2
     - LVCMOS25
     - async
     - PHY resets, bits 3:0 line PHYs 0 to 3, bits 7:4 shard PHYs 0 to 3
     - D23, D24, B26, B24, D25, E26, E24, D26
   * - ``irq_n``
     - out
     - 2
     - LVCMOS25
     - reg_clk
     - interrupt to the board controller, low while a receive clock is missing
     - F26
   * - ``led[2:0]``
     - out
     - 2
     - LVCMOS25
     - async
     - status LEDs, high is lit
     - E23, F24, F22
   * - ``spi_sclk``
     - in
     - 7
     - LVCMOS33
     - async, sampled on reg_clk
     - SPI clock from the board controller
     - M6
   * - ``spi_cs_n``
     - in
     - 7
     - LVCMOS33
     - async, sampled on reg_clk
     - SPI chip select
     - K4
   * - ``spi_mosi``
     - in
     - 7
     - LVCMOS33
     - async, sampled on reg_clk
     - SPI data in
     - L4
   * - ``spi_miso``
     - out
     - 7
     - LVCMOS33
     - reg_clk
     - SPI data out, high impedance while spi_cs_n is high
     - N6
   * - ``pps``
     - in
     - 7
     - LVCMOS33
     - async, sampled on tx_clk
     - pulse per second, rising edge
     - N5
   * - ``sram_clk``
     - out
     - 7
     - LVCMOS33
     - sram_clk
     - SRAM clock from an ODDRX1F
     - H4
   * - ``sram_a[19:0]``
     - out
     - 7
     - LVCMOS33
     - sram_clk
     - SRAM address, beat address {slot, beat}
     - C4, C3, D4, D3, B1, B3, D2, E1, E3, D1, F2, F1, E4, F3, F5, F4, H5, H6, J6, K6
   * - ``sram_dq[71:0]``
     - inout
     - 0, 1
     - LVCMOS33
     - sram_clk
     - SRAM data, 64 data and 8 SECDED bits a beat
     - B4, A4, D5, C5, E6, D6, C6, B6, A5, A6, A8, A9, B8, C8, E8, D8, D9, C9, E10, D10, C10, B10, A10, A11, A2, A3, C11, B11, E11, D11, A12, A13, B13, B14, A14, A15, D16, E16, B16, C16, A16, A17, B17, C17, D17, E17, C18, D18, E19, D19, C19, B19, A18, A19, A21, A22, B21, C21, D21, E21, C22, D22, A23, B23, E13, E14, D13, D14, C13, C14, A24, A25
   * - ``sram_we_n``
     - out
     - 7
     - LVCMOS33
     - sram_clk
     - write enable
     - L5
   * - ``sram_adv_ld_n``
     - out
     - 7
     - LVCMOS33
     - sram_clk
     - held low, every cycle loads a new address
     - J4
   * - ``sram_cen_n``
     - out
     - 7
     - LVCMOS33
     - sram_clk
     - clock enable, held low
     - M4
   * - ``sram_oe_n``
     - out
     - 7
     - LVCMOS33
     - static
     - output enable, held low, the SRAM drives DQ only in read data cycles
     - C1
   * - ``sram_ce1_n``
     - out
     - 7
     - LVCMOS33
     - sram_clk
     - chip enable, low while a command is issued
     - K5
   * - ``sram_bw_n[7:0]``
     - out
     - 4
     - LVCMOS33
     - sram_clk
     - byte writes, all low, every write is a whole beat
     - AA22, AA23, AB24, AA24, AB25, AA25, AE25, AD25
   * - ``sram_ce2``
     - out
     - 4
     - LVCMOS33
     - static
     - chip enable 2, held high
     - AF25
   * - ``sram_ce3_n``
     - out
     - 4
     - LVCMOS33
     - static
     - chip enable 3, held low
     - AE26
   * - ``sram_zz``
     - out
     - 4
     - LVCMOS33
     - static
     - sleep, held low
     - AD26
   * - ``sram_mode``
     - out
     - 4
     - LVCMOS33
     - static
     - burst order, held low (no bursts are used)
     - AC26

The line PHYs and the shard PHYs are full RGMII PHYs on the board. The
design only receives on a line PHY and only transmits on a shard PHY. It
holds the transmit pins of the line PHYs low and ignores the receive pins
of the shard PHYs.

A shard frame ends with TX_EN low after its FCS. A frame whose queue is
flushed under it (a state_clk reset) cannot be completed, because its
records are gone, and cannot be shortened, because its length fields are
already on the wire. It ends instead after the last whole record half, or
after the header when none was sent. TX_ER is asserted with that last byte
alone, TX_EN is low from the next byte time, and the 12-byte gap follows,
so the PHY sends an error code and the receiver drops the frame. The frame
used a shard packet sequence number and is counted in SHARD_ABORTS, not in
SHARD_FRAMES. A tx_clk reset instead stops the frame within two byte
times, with TX_EN low and no TX_ER, and clears both counters.

.. list-table::
   :header-rows: 1

   * - LED
     - Lit while
   * - ``led[0]``
     - both PLLs are locked (STATUS bits 2 and 3)
   * - ``led[1]``
     - local time is valid (STATUS bit 0)
   * - ``led[2]``
     - no table sweep is running (STATUS bit 1 clear)

``phy_reset_n`` is low while the power-up reset is asserted. ``irq_n`` is
low while any receive clock is missing (a STATUS bit in 7:4 clear), so the
board controller can read STATUS and the counters when a link drops.

Port timing
~~~~~~~~~~~

The RGMII ports run at 1 Gb/s with the PHYs' internal delays on both
directions (RGMII-ID, set by strap or over MDIO, assumed). The receive
pins are captured with IDDRX1F behind a DELAYG, and the transmit pins,
``out_txc`` included, come from ODDRX1F on tx_clk. The SRAM pins are
registered in the I/O cells, ``sram_clk`` is forwarded through an ODDRX1F,
and the read data reach the fabric 6 state_clk cycles after the command.
The timing budget of every interface, with the phase of ``sram_clk``, is
in *Specification*, section I/O timing. The SPI timing is in
*Specification*, section SPI. The ``pps`` pulse must be high for at least
100 ns.

Register bus
------------

The board controller reaches every register over SPI. The transaction
format is in *Data formats and unit interfaces*, section SPI protocol, with
the MISO timing corrected in *Specification* (erratum E1). Addresses are
word addresses in hex. Per-line blocks repeat every 0x20 words for line
``i`` (0 to 3), and per-shard blocks every 0x20 words for shard ``k``, or
every 0x10 words for the shard counters.

The domain column gives the clock domain that uses a value or keeps it. An
RW value is held in the register file on reg_clk and delivered to that
domain by handshake within about 1 us. When a domain leaves reset, the
register file delivers its whole configuration again. A read of an RW
register returns the value held in the register file, whether or not it
has been delivered yet. Reserved bits read 0 and ignore writes. A write to
an RO register or an unmapped address is ignored, and a read of an
unmapped address returns 0xDEADBEEF.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 10 10 24 24

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Fields
     - Side effects
   * - 000
     - ID
     - RO
     - 474D4431
     - reg_clk
     - 31:0 ASCII ``GMD1``
     - none
   * - 001
     - STATUS
     - RO
     - see fields
     - each bit from its domain
     - 0 local time valid, 1 table sweep in progress, 2 tx PLL locked,
       3 state PLL locked, 7:4 receive clock present for lines 0 to 3,
       11:8 receive domain in reset for lines 0 to 3, 12 state domain in
       reset, 13 tx domain in reset, 14 seconds load armed
     - none. Each bit is synchronized on its own and lags its domain by
       up to three reg_clk cycles. Bit 1 covers the SRAM sweep after
       power-up and after every state-domain reset, and the shard-table
       sweep after power-up only.
   * - 002
     - SNAPSHOT
     - RW
     - 0
     - reg_clk and every domain
     - read: 0 busy, 6:1 stale flags of rx0, rx1, rx2, rx3, state, tx
     - A write of any value starts a snapshot of every counter bank and
       of TIME_NS_LO and TIME_NS_HI. Each stale flag is updated when its
       domain answers (cleared) or when 255 reg_clk cycles (8.5 us) pass
       without an answer (set). A write while busy starts the snapshot
       again, and a domain that has not yet answered is not asked twice.
   * - 003
     - DOMAIN_RESET
     - WO
     - 0
     - target domains
     - 3:0 rx0 to rx3, 4 state, 5 tx
     - Each bit written as 1 resets its domain alone for 1 us. Reads
       return 0.
   * - 004
     - SCRATCH
     - RW
     - 0
     - reg_clk
     - 31:0
     - none
   * - 010
     - TIME_SECONDS
     - RW
     - 0
     - tx_clk
     - 31:0 whole second, seconds since 1970-01-01 UTC
     - A write arms the load (STATUS bit 14). The next PPS edge after
       delivery sets local time to TIME_SECONDS x 10^9, marks it valid and
       clears the arm. The arm is not renewed by the reload after a tx_clk
       reset (erratum E9).
   * - 011
     - TIME_NS_LO
     - RO
     - 0
     - tx_clk
     - 31:0 local time, low word
     - captured at the last snapshot
   * - 012
     - TIME_NS_HI
     - RO
     - 0
     - tx_clk
     - 31:0 local time, high word
     - captured at the last snapshot, together with the low word
   * - 013
     - PPS_STEP
     - RO
     - 0
     - tx_clk
     - 31:0 signed step applied at the last PPS edge, ns, saturating
     - updated a few reg_clk cycles after each PPS edge. An edge that sets
       no time records 0, and a TIME_SECONDS load records its step.
   * - 014
     - PPS_COUNT
     - RO
     - 0
     - tx_clk
     - 31:0 PPS edges seen, wrapping
     - updated a few reg_clk cycles after each PPS edge, 0 while the
       tx_clk domain is in reset

Engine and merge settings
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 6 8 10 30 20

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Fields
     - Side effects
   * - 020
     - MERGE_WINDOW_US
     - RW
     - 140
     - state_clk
     - 31:0 merge window ``W``, us
     - applies to the next candidate
   * - 021
     - WATERMARK_TIMEOUT_US
     - RW
     - 140
     - state_clk
     - 31:0 watermark timeout, us. A value below ``W`` acts as ``W``.
     - applies to the next candidate
   * - 022
     - REORDER_TIMEOUT_US
     - RW
     - 25
     - state_clk
     - 31:0 reorder timeout, us
     - applies to the next held packet
   * - 023
     - GAP_TIMEOUT_US
     - RW
     - 1000
     - state_clk
     - 31:0 gap timeout, us. A value above 500,000 is stored as 500,000
       (erratum E4).
     - applies to timers pushed after delivery
   * - 024
     - LIST_CAP
     - RW
     - 200
     - state_clk
     - 31:0 sequence span at which a pending list declares its gap. A
       value above 253 is stored as 253, so one operation never needs more
       room than a 256-record shard queue. 0 and 1 act alike: the first
       update beyond a gap declares it with reason 2 and follows the notice
       at once, flagged DEFERRED, and no list is left pending.
     - applies to the next operation
   * - 025
     - SNAPSHOT_RECOVERY
     - RW
     - 0
     - state_clk
     - 1:0 snapshot recovery enabled for venue X (bit 0, lines 0 and 1)
       and venue Y (bit 1, lines 2 and 3)
     - The engine uses the value delivered at each operation's decision.
       Clearing a bit leaves the recovery flags already set in the table,
       and they take effect again when you set the bit.
   * - 030
     - SHARD_INDEX
     - RW
     - 0
     - reg_clk
     - 15:0 shard table index
     - incremented after each SHARD_DATA write, wrapping to 0
   * - 031
     - SHARD_DATA
     - RW
     - 0
     - state_clk
     - 1:0 shard of the entry at SHARD_INDEX
     - A write sends (SHARD_INDEX, data) to the engine's table. The table
       is set to ``index[1:0]`` by a sweep after power-up only and keeps
       every entry through a state-domain reset. A read returns the last
       value written, not the table entry.
   * - 040
     - MDIO_COMMAND
     - RW
     - 0
     - reg_clk
     - 31 start, 30 read, 25:21 PHY address, 20:16 register, 15:0 write
       data
     - A write with bit 31 set starts a clause 22 transaction. A write
       while MDIO_STATUS bit 31 is set starts nothing and leaves the running
       transaction unchanged, but its value is kept and read back.
   * - 041
     - MDIO_STATUS
     - RO
     - 0
     - reg_clk
     - 31 busy, 15:0 read data
     - read data are valid once busy clears

Line settings
~~~~~~~~~~~~~

All are delivered to rx_clk[i].

.. list-table::
   :header-rows: 1
   :widths: 14 16 6 8 30 26

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Side effects
   * - 100 + 20 i
     - LINE_CONFIG
     - RW
     - 1 (lines 0, 1), 3 (lines 2, 3)
     - 0 enable, 1 layout (0 venue X, 1 venue Y)
     - A disabled line filters every frame that passes the length and FCS
       checks and counts it in FILTERED (erratum E8). The layout applies
       from the next packet.
   * - 101 + 20 i
     - OFFSET_LO
     - RW
     - 0
     - 31:0 offset subtracted from the venue timestamp, low word
     - held in the register file, and read back, until OFFSET_HI is
       written
   * - 102 + 20 i
     - OFFSET_HI
     - RW
     - 0
     - 31:0 offset, high word
     - delivers both words together, applied from the next packet
   * - 104 + 20 i + g
     - GROUP_ADDR
     - RW
     - 0
     - 31:0 IPv4 destination address of group entry ``g`` (0 to 3)
     - applies from the next frame
   * - 108 + 20 i + g
     - GROUP_PORT
     - RW
     - 0
     - 15:0 UDP destination port, 16 entry enabled
     - applies from the next frame

Shard settings
~~~~~~~~~~~~~~

All are delivered to tx_clk and apply from the next frame of shard ``k``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 6 8 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 200 + 20 k
     - SHARD_SRC_MAC_HI
     - RW
     - 0
     - 15:0 source MAC, bits 47:32
   * - 201 + 20 k
     - SHARD_SRC_MAC_LO
     - RW
     - 0
     - 31:0 source MAC, bits 31:0
   * - 202 + 20 k
     - SHARD_DST_MAC_HI
     - RW
     - 0
     - 15:0 destination MAC, bits 47:32
   * - 203 + 20 k
     - SHARD_DST_MAC_LO
     - RW
     - 0
     - 31:0 destination MAC, bits 31:0
   * - 204 + 20 k
     - SHARD_SRC_IP
     - RW
     - 0
     - 31:0 source IPv4 address
   * - 205 + 20 k
     - SHARD_DST_IP
     - RW
     - 0
     - 31:0 destination IPv4 address
   * - 206 + 20 k
     - SHARD_PORTS
     - RW
     - 0
     - 31:16 UDP source port, 15:0 UDP destination port

A MAC address is written as two words, so a frame built between the two
writes carries a mixed address. Write the shard addresses before you
enable the lines, or while the shard carries no traffic.

Counters
~~~~~~~~

Every counter is RO, 32 bits, wraps, and reads the value of the last
snapshot. A reset of the domain that keeps it clears the count, which the
next snapshot shows. Every counter reads 0 after configuration until the
first snapshot.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Address
     - Name
     - Domain
     - Incremented for every
   * - 400 + 20 i
     - FRAMES
     - rx_clk[i]
     - frame that passes every input-frame rule, whether its packet is
       delivered or dropped whole for lack of reorder-buffer space
   * - 401 + 20 i
     - FCS_ERRORS
     - rx_clk[i]
     - frame with a bad FCS or with RX_ER asserted
   * - 402 + 20 i
     - FILTERED
     - rx_clk[i]
     - frame dropped by the MAC, EtherType, address or port match, and
       every frame of a disabled line that reaches the filter
   * - 403 + 20 i
     - MALFORMED
     - rx_clk[i]
     - frame dropped by any other rule, payload rules included
   * - 404 + 20 i
     - PACKET_GAPS
     - rx_clk[i]
     - packet whose sequence number is not the previous one plus 1
   * - 405 + 20 i
     - OVERFLOW_DROPS
     - rx_clk[i]
     - packet dropped whole for lack of reorder-buffer space
   * - 406 + 20 i
     - REORDER_SKIPS
     - state_clk
     - missing packet skipped after the reorder timeout (a skip of n
       packets adds n)
   * - 407 + 20 i
     - MESSAGES_IN
     - state_clk
     - update or snapshot record taken by the merger
   * - 408 + 20 i
     - MESSAGES_OUT
     - state_clk
     - update or snapshot record sent to a shard, deferred updates on
       their own line
   * - 409 + 20 i
     - DUPLICATES
     - state_clk
     - record counted as a duplicate by the merger or the engine
   * - 40A + 20 i
     - REFUSALS
     - state_clk
     - update whose key could not be placed
   * - 40B + 20 i
     - GAP_DISCARDS
     - state_clk
     - update or snapshot record discarded as a gap-timeout discard, and
       a pending record freed unsent (dropped with a lost instrument state,
       flushed by a snapshot or freed by the pool sweep)
   * - 40C + 20 i
     - HEARTBEATS
     - state_clk
     - heartbeat record taken by the merger
   * - 40D + 20 i
     - SNAPSHOT_MESSAGES
     - rx_clk[i]
     - snapshot message of a packet that passes every rule, forwarded
       to the merger as a record. Release 1.0 counted the same messages
       and dropped them.
   * - 40E + 20 i
     - LATE
     - state_clk
     - record marked late by the merger
   * - 40F + 20 i
     - RX_OVERSIZE
     - rx_clk[i]
     - frame longer than 16,384 bytes from destination MAC to FCS
   * - 410 + 20 i
     - RX_PREAMBLE_ERRORS
     - rx_clk[i]
     - frame dropped for a bad preamble or SFD
   * - 411 + 20 i
     - SNAPSHOT_DISCARDS
     - state_clk
     - snapshot record discarded by the engine, also counted in
       GAP_DISCARDS. A pending record flushed by a snapshot is not
       counted here.
   * - 480 + 10 k
     - SHARD_RECORDS
     - state_clk
     - update or snapshot record written to the queue of shard ``k``
   * - 481 + 10 k
     - SHARD_NOTICES
     - state_clk
     - gap notice written to the queue of shard ``k``
   * - 482 + 10 k
     - SHARD_FRAMES
     - tx_clk
     - frame sent whole on shard ``k``
   * - 483 + 10 k
     - SHARD_ABORTS
     - tx_clk
     - frame on shard ``k`` cut short by a flush of its queue and ended
       with TX_ER
   * - 484 + 10 k
     - RESERVED_WAITS
     - state_clk
     - cycle in which shard ``k``'s MAC has sent everything published
       while the shard's reserved block is open, its next place is
       unfilled and part of it is already published (release 1.2)
   * - 4C0
     - TIMER_EXPIRIES
     - state_clk
     - gap timer that declared a gap
   * - 4C1
     - LIST_CAPS
     - state_clk
     - gap declared because a list reached its cap
   * - 4C2
     - POOL_FULL
     - state_clk
     - update discarded because the pool was full
   * - 4C3
     - SHARD_MOVES
     - state_clk
     - instrument that moved shard
   * - 4C4
     - ECC_CORRECTED
     - state_clk
     - read that corrects a single-bit error in a used word. An SRAM beat
       is used when a scan or decision takes it, so a stored error counts
       at every such read until a decision writes the slot. A pool record
       is used at each read of it while it is pending (the walk of an
       insert or lookup, the first record at an expiry, and every record
       that a release reads, including the one it stops on). A word taken
       from the free list is checked in its link bits only. In release 1.2
       the walker counts the head of an expiry or a reason-5 declaration
       twice, as release 1.1 read it twice, and the head of a snapshot
       flush once, where release 1.1 counted it twice.
   * - 4C5
     - ECC_UNCORRECTABLE
     - state_clk
     - read that finds a double-bit error in a used word, counted as for
       ECC_CORRECTED. The engine never writes a slot back from such a
       beat. The error counts again at each later use until a recovery or
       another decision writes the slot whole, and reads after that are
       clean.
   * - 4C6
     - POOL_IN_USE
     - state_clk
     - not a counter, the pool words in use at the snapshot
   * - 4C7
     - STATE_LOSSES
     - state_clk
     - instrument restarted because its slot could not be read, once per
       notice with reason 6
   * - 4C8
     - RECOVERIES
     - state_clk
     - snapshot record sent, each clearing a recovery flag, also
       counted in MESSAGES_OUT
   * - 4C9
     - POOL_SWEPT
     - state_clk
     - pending record freed by the pool sweep after its slot lost beat 0,
       also counted in GAP_DISCARDS on the record's line
   * - 4CA
     - WALK_FULL_WAITS
     - state_clk
     - cycle in which the oldest undecided operation needs a walk and
       waits for the walker context of its shard (release 1.2)
   * - 4CB
     - ROOM_WAITS
     - state_clk
     - cycle in which the oldest undecided operation waits for room in
       its shard's queue (release 1.2)
   * - 4CC
     - SAME_KEY_WAITS
     - state_clk
     - cycle in which the oldest undecided operation waits for the
       completion of a walk on its key, or on its slot for an expiry
       (release 1.2)
   * - 4CD
     - POOL_FULL_WAITS
     - state_clk
     - cycle in which an insert that found the pool full waits for an
       open walk's frees (release 1.2)

The five wait counters of release 1.2 count state_clk cycles, not events,
and are outside the accounting identity. A cycle in which an operation
waits for more than one reason counts once, under the first of
SAME_KEY_WAITS, WALK_FULL_WAITS and ROOM_WAITS that applies
(*Specification*, section Order of decisions).

Per line, when no record is in the engine or the pool,
MESSAGES_IN = MESSAGES_OUT + DUPLICATES + REFUSALS + GAP_DISCARDS, modulo
2^32, snapshot records included. The pending records of a slot lost in
beat 0 are freed by the pool sweep and counted in GAP_DISCARDS and
POOL_SWEPT. A slot lost while one sweep runs and another waits is not
swept, and its records stay in POOL_IN_USE, in none of these counters,
until a state-domain reset.

Every frame that the receive MAC sees from its first byte is counted in
exactly one of FRAMES, FCS_ERRORS, FILTERED, MALFORMED, RX_OVERSIZE and
RX_PREAMBLE_ERRORS. The checks are applied in this order, and the first
that fails names the counter:

1. Preamble. Every byte ahead of the SFD must be 0x55, and the first other
   byte must be the SFD (0xD5). The MAC drops the frame at the first wrong
   byte. A preamble may be of any length, none included. An RX_DV burst
   that ends before any other byte than 0x55 is not a frame and is not
   counted.
2. Length. A frame of more than 16,384 bytes from destination MAC to FCS
   is oversize. Its payload may already be in the decoder, which discards
   it at the frame end.
3. FCS, with RX_ER anywhere after the SFD counted as a bad FCS.
4. The filter, then the other rules of *Data formats and unit interfaces*,
   section Input frames.

FRAMES is counted by the decoder when the packet parses, so it lags the
other counters of the frame by the decoder's latency.

Snapshot procedure
~~~~~~~~~~~~~~~~~~

To read the counters:

1. Write any value to SNAPSHOT.
2. Read SNAPSHOT until bit 0 is clear.
3. Read the counters and the time registers.
4. Check bits 6:1. A set flag means that the domain did not answer
   within 8.5 us because its clock has stopped, and its counters still
   hold the previous snapshot.

Requests that meet
------------------

Where two requests can reach one address or resource at once, the outcome
is given below. "Order free" means that either order can occur and both
outcomes are correct, and a test must accept both. Rows marked *(untested)*
were derived from the RTL and the engine's ordering rules, or for release
1.2 from *Specification*, section Release runs beside the sequencer, and
no test exercises them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - An SPI write to any register while a snapshot is busy
     - The write completes normally and does not disturb the snapshot. A
       write to SNAPSHOT itself starts the snapshot again.
   * - An SPI read of a counter while a snapshot is busy
     - The snapshot registers are read across the clock boundary, so the
       word can mix bits of the previous and the new value. Read the
       counters only after bit 0 of SNAPSHOT clears.
   * - A counter increment in the cycle in which its bank is captured
     - The increment is in the next snapshot, not this one. No increment
       is lost or counted twice.
   * - DOMAIN_RESET during a snapshot
     - The domain still answers, because the snapshot handshake is not
       reset. Its counters read the values before the reset or 0 (cleared
       by the reset). Order free.
   * - A snapshot while a receive clock is stopped
     - That domain does not answer, its stale flag is set after 8.5 us, and
       its counters keep the previous values. It answers the same request
       when its clock returns. Each of its counters then reads its value
       from before the clock stopped, or 0. Order free. The other domains
       complete normally.
   * - DOMAIN_RESET with several bits set
     - The named domains are reset together for 1 us.
   * - DOMAIN_RESET of a domain already in reset
     - No further effect. The domain leaves reset when every cause has
       ended.
   * - DOMAIN_RESET of the state domain during a table sweep
     - The sweep starts again from the beginning when the reset ends.
   * - A configuration write to a domain in reset
     - The SPI write completes and the value is held in the register file.
       The domain receives its whole configuration, this value included,
       when it leaves reset, and never runs with part of a configuration.
   * - Two writes to one register before the first is delivered
     - The domain ends with the last value. The earlier value may never be
       used.
   * - A reg_clk reset during an SPI transaction
     - The transaction is lost. Values already delivered stay in force.
   * - An SPI transaction cut short by CS_n
     - A write with fewer than 32 data bits is discarded. A read simply
       ends.
   * - A shard-table write while the engine reads the same entry
     - The lookup in that cycle gets the old or the new entry. Order free.
       Each operation uses one value from start to end, and the
       instrument's next operation uses the new entry, with a shard-move
       notice if the shard changed.
   * - A shard-table write while the state domain is in reset or
       sweeping
     - Up to 32 writes are queued in the register file while the state
       domain is in reset and applied in order when the reset ends, and a
       write that finds the queue full is lost. During the SRAM sweep that
       follows a state-domain reset, writes are applied at once and kept.
       The power-up sweep overwrites every entry it has not reached yet, so
       after power-up write the table only once STATUS bit 1 has cleared.
   * - A state-domain reset after shard-table writes
     - The table keeps every entry. An instrument that comes back after
       the sweep is inserted on its entry's shard, with no shard-move
       notice.
   * - Two updates of one instrument in the engine at once
     - They take effect in the order the merger passed them. The second
       sees the first one's result through the table of recent decisions, exactly
       as if it had arrived later.
   * - A gap-timer expiry and a message on the same slot
     - They take effect in issue order, each seeing the other's result.
       Order free. If the message fills the gap first, the expiry finds a
       changed ``E`` and is dropped. If the expiry comes first, the gap is
       declared and the message is discarded as in the last gap.
   * - A SNAPSHOT_RECOVERY write while records of the venue are in the
       engine
     - Each operation uses the value delivered to the state domain at its
       decision. Operations decided before the delivery use the old value,
       and later ones the new value, so one that is decided within the
       delivery time can see either. Order free. A set bit makes the next
       notices for lost content set the flag, and it never sets a flag for
       a notice already sent. A cleared bit stops new flags and discards
       snapshot records, and the flags already set stay in the table.
       Session ``snap_toggle``, whose writes keep the 10 us guard of the
       processing rules, so the order-free window itself is not exercised.
   * - A snapshot record behind an update or expiry of the same instrument
       that sets the recovery flag, both in the engine at once
     - They are decided in the order the merger passed them, and the
       snapshot record takes the slot from the table of recent decisions,
       with the flag that the operation ahead set. It is judged against
       the new ``E`` and sent if ``S + 1 >= E``. This holds for an update
       and the snapshot record at the next message index of one packet.
       Session ``snap_same_packet``.
   * - A snapshot record and a gap-timer expiry of the same slot
     - They take effect in the order they entered the engine, each seeing
       the other's result. Order free. If the expiry comes first, it
       declares the gap with reason 1 and sets the flag, and the snapshot
       record is then judged against the new ``E``. If the snapshot record
       is taken first, ``E`` changes, and the expiry finds its entry stale
       and is dropped. Sessions ``snap_expiry`` and ``snap_same_packet``.
   * - A snapshot record and a release run of the same instrument
     - A release run belongs to the one operation that releases it, so a
       snapshot record never splits one. It is decided before or after
       that operation, and everything it sends follows the run on the
       shard or comes before it. Session ``snap_list_cap``.
   * - A walk completion and a decision on the same slot (release 1.2)
     - Not order free. An operation on the walk's key, or an expiry of its
       slot, waits at its turn until the completion is taken, counted in
       SAME_KEY_WAITS, and then decides on the completion's content, as
       the next operation after a release run did in release 1.1. An
       operation of another key whose scan ends on the slot while the walk
       is open takes it as another key's and goes on from the next probe,
       or is refused at probe 31. A completion takes the SRAM write path
       ahead of decision write-backs, but never ahead of the write-back of
       the decision that requested its walk. The engine testbench's
       ``walks`` test (two completions inside one ring of decisions on a
       shared home slot) and session ``walk_hot_next``.
   * - A snapshot flush and an update of the same instrument (release 1.2)
     - Not order free. The update waits at its turn until the flush's walk
       completes, counted in SAME_KEY_WAITS, and is then decided against
       ``E = S + 1`` and the list that the walk left, so the shard carries
       the snapshot notice, the snapshot record and the pending run before
       anything of the update, as in release 1.1. Session
       ``walk_snap_flush``. It failed on the first integration (commit
       4e92a19), where an expiry walk set the recovery flag only while
       both venues had SNAPSHOT_RECOVERY set, and passes since 9c1e60e.
   * - A state-domain reset while a walk is open (release 1.2)
     - The walk ends with the rest of the state domain. No completion is
       written, the open blocks, completion entries and timer reservations
       are emptied with the pool and the timers, and the table sweep
       clears every slot. The output queues are flushed from their state
       side, every shard starts with a reset notice after the sweep, and
       no record is sent twice. Session ``reset_state_in_walk``, in which
       the testbench asserts the reset while a walk of 252 records is
       open, and the resets inside walks of ``tb_walker`` and
       ``tb_reserve``. Session ``walk_reset_state`` resets after its walk
       has completed.
   * - A tx_clk reset while a walk is open (release 1.2)
     - The shard's queue is flushed from its read side, and records
       already written into the open block are lost like any queued
       record. ``block_open`` stays low, so the walker's fills wait, until
       the flush is acknowledged on both sides. The formatter moves the
       open block, with the places that the walk has not used, to the new
       tail, so the rest of the run follows the shard's reset notice and
       comes before any later record of the shard. No record is sent
       twice, and no block stays open once the walk completes. Session
       ``reset_tx_in_walk``, in which the testbench asserts the reset while
       a walk of 252 records is open with 143 records in its block, and
       the tx_clk resets inside blocks of ``tb_reserve``. Session
       ``walk_reset_tx`` requests its walk while the queues still flush.
   * - A late update and a snapshot record of a recovering venue
     - The late update with ``s = E`` sends its notice with reason 3 and
       sets the flag, so the next snapshot record of the instrument that
       is new enough is taken. Session ``snap_late``.
   * - Two lines presenting records with equal order keys
     - Not possible, because the line is the last part of the key.
   * - An offset or layout change during a packet
     - The packet keeps the offset and layout it had at its first payload
       byte, and the change applies from the next packet. A change
       delivered within about 1 us of a packet's first payload byte can
       apply to that packet or the next one. Order free.
   * - OFFSET_LO written, then a reset of the line or of reg_clk before
       OFFSET_HI
     - The line keeps the old offset, including through the reload after
       its reset. The OFFSET_HI write then delivers both new words
       together.
   * - A group-table change during a frame
     - The frame is filtered with the old or the new entry. Order free.
       The change applies in full from the next frame.
   * - A shard address change during a frame
     - The frame carries the old or the new value of each field. Order
       free. The change applies in full from the next frame.
   * - A TIME_SECONDS write close to a PPS edge
     - If the delivered arm reaches tx_clk before the edge, that edge
       loads the value. Otherwise the next edge does. Order free within
       the delivery time, so write TIME_SECONDS well inside the second.
   * - A second TIME_SECONDS write while armed
     - Replaces the value. One edge loads the last value delivered.
   * - A tx_clk reset while TIME_SECONDS is armed
     - The arm is cleared. Local time stays invalid until you write
       TIME_SECONDS again and an edge loads it (erratum E9).
   * - A TIME_SECONDS write while the tx_clk domain is in reset
     - The write is kept and arms the load as soon as the domain leaves
       reset.
   * - A PPS edge in the cycle in which the 1.6 s time-out expires
     - Order free. Local time may be invalid for one cycle, and an edge
       within 60 us of a whole second then realigns it as usual.
   * - A frame arriving while its receive domain is in reset
     - Dropped and not counted. A frame whose start was missed is dropped
       too. It is not counted unless the first byte seen after the reset
       is 0x55 or 0xD5, in which case it can be counted in FCS_ERRORS or
       RX_OVERSIZE. It is never counted in RX_PREAMBLE_ERRORS, because the
       MAC counts a preamble error only after it has seen the line idle
       since the reset.
   * - A snapshot while a frame is being received *(untested)*
     - The frame is in no counter of this snapshot unless its count has
       already been made. RX_PREAMBLE_ERRORS is counted at the first wrong
       byte, the other MAC counters three cycles after the last byte, and
       FRAMES when the decoder closes the packet. The frame is counted
       exactly once, in this snapshot or a later one. Order free.
   * - A receive-domain reset during an oversize frame *(untested)*
     - Dropped and not counted, as any frame cut by a reset.
   * - An update that recovers a lost slot (notice reason 6) while another
       operation of the same key is in flight *(untested)*
     - They take effect in the order the merger passed them. The recovery
       is a decision that settles the slot, so the later operation takes
       the recovered content from the table of recent decisions and never
       reads the lost beat. One reason-6 notice is sent and STATE_LOSSES
       counts 1. A later update with sequence ``s + 1`` is released as
       usual.
   * - Two keys whose scans pass the same slot lost in beat 0 *(untested)*
     - The first decision places its key there. The second finds the slot
       taken in the table of recent decisions and treats it as it treats an
       empty slot that the table shows taken, so it never overwrites the
       first key's recovery.
   * - A gap-timer expiry of a slot being recovered *(untested)*
     - The expiry takes the recovered content from the table of recent
       decisions, finds a changed ``E`` and is dropped as stale.
   * - A table sweep and a lost slot *(untested)*
     - The sweep runs only in a state-domain reset, when no record is
       taken, and writes every slot empty with clean check bits. No slot is
       lost afterwards, the pool is emptied, and STATE_LOSSES reads 0 at
       the next snapshot.
   * - A counter snapshot during a state-loss recovery *(untested)*
     - STATE_LOSSES, SHARD_NOTICES and the GAP_DISCARDS of a dropped
       pending list can land in different snapshots, because a bank is
       copied entry by entry. Order free. The accounting identity holds
       once the pool is drained.
   * - A state-domain reset while instruments are recovering
     - The table sweep clears every slot, recovery flags included, and the
       pool, its sweeps and the gap timers are emptied. A snapshot record
       taken after the sweep finds no key and is discarded. Session
       ``snap_resets``.
   * - A tx_clk reset while instruments are recovering
     - The output queues are flushed as for any tx_clk reset, so a snapshot
       notice or snapshot record still queued can be lost with them. The
       engine keeps its state, the flag stays cleared, and each shard
       starts with a reset notice. Session ``snap_resets``.
   * - A receive-domain reset while instruments are recovering
     - Packets are lost as for any receive reset. A snapshot message in a
       lost packet never reaches the engine on that line, and the flag
       stays set until a snapshot record is taken from the other line or a
       later cycle. Session ``snap_resets``.
   * - Words appended for a slot while its pool sweep runs
     - The sweep frees only the words of the slot's former list. A word
       appended after the recovery is never freed by it.
       Session ``lost_pending``.
   * - A slot lost in beat 0 while a pool sweep runs
     - Its sweep waits and starts when the running one ends. The pool
       holds one waiting request. A further loss while one sweep runs and
       another waits is refused and counted nowhere, and its words stay in
       use until a state-domain reset (*Specification*, Known issues).
       Pool unit testbench (two requests back to back); the refused third
       request is *(untested)*.
   * - A counter snapshot during a pool sweep *(untested)*
     - POOL_SWEPT, GAP_DISCARDS and POOL_IN_USE can show part of the sweep.
       Order free. The accounting identity holds once the pool is
       drained.
   * - A queue flush while the shard's frame is on the wire
     - The transmit MAC sends the entries it already holds. At the first
       entry that the flush removed, it ends the frame after the last whole
       record half, or after the header, with TX_ER on that last byte alone
       and no FCS, so the receiver drops it. The frame is counted in
       SHARD_ABORTS and not in SHARD_FRAMES. Entries after the flush go in
       the next frame, which starts with the reset notice. The output unit
       testbench (``tb_tx_flush``) checks how such a frame ends.
   * - A tx_clk reset while a shard frame is on the wire *(untested)*
     - TX_EN falls in the first reset cycle, without TX_ER, so the
       receiver sees a short frame with a bad FCS. The reset clears the
       tx counters, so the frame is in neither SHARD_FRAMES nor
       SHARD_ABORTS.
   * - A snapshot while a shard frame is on the wire *(untested)*
     - SHARD_FRAMES or SHARD_ABORTS counts the frame when its last byte
       has been sent, so the snapshot shows it or not. Order free.
   * - A transfer offered in the first cycle after a port reopens
     - Taken normally.
   * - A write to the output queue while its read side is flushing
     - Refused (ready low) until both sides acknowledge the flush. Records
       already in the queue are discarded by the flush and none is sent
       twice. The shard then starts with a reset notice.
