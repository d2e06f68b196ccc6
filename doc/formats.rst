Data formats and unit interfaces
================================

This chapter fixes every format that crosses a unit boundary, a package
boundary or the boundary between the RTL and the Python reference model.
The SystemVerilog package ``gmd_pkg`` (``rtl/gmd_pkg.sv``) holds the same
definitions for the RTL, and ``gmd_model.formats`` holds them for Python.
When you change a field here, change both.

All multi-byte fields on the wire are big-endian unless the layout says
otherwise. Byte 0 of a structure is sent first.

Lines, venues and keys
----------------------

.. list-table::
   :header-rows: 1

   * - Line
     - Venue
     - Copy
     - Layout
   * - 0
     - X
     - A
     - venue X layout
   * - 1
     - X
     - B
     - venue X layout
   * - 2
     - Y
     - A
     - venue Y layout
   * - 3
     - Y
     - B
     - venue Y layout

The venue of line ``i`` is bit 1 of ``i`` (0 for X, 1 for Y). The layout of
each line is selected by a register, and its reset value follows the table.
An instrument key is 33 bits, ``{venue, instrument_id}``.

Input frames
------------

Every input frame is Ethernet II without a VLAN tag, IPv4 with a 20-byte
header (IHL = 5), and UDP. A frame is accepted when all of these hold:

* every byte ahead of the SFD (0xD5) is 0x55, and the first byte that is
  not 0x55 is the SFD;
* the frame is at most 16,384 bytes long, destination MAC through FCS;
* the FCS is good;
* the destination MAC is the IPv4 multicast MAC of the destination address
  (``01:00:5e`` followed by the low 23 bits of the group address);
* EtherType is 0x0800, version 4, IHL 5, protocol 17, no fragment
  (MF clear and fragment offset zero), and the IPv4 header checksum is good;
* the destination IPv4 address and UDP destination port match one of the
  line's four group-table entries that is enabled;
* the IPv4 total length and UDP length agree with each other and fit in
  the frame (Ethernet padding after the UDP payload is allowed);
* the venue payload parses completely as below.

Every frame is counted once. A frame with a bad preamble or SFD is counted
as a preamble error. Otherwise a longer frame is counted as oversize, then
a bad FCS as an FCS error, and then a failed MAC, EtherType, IP address or
port match as filtered. A frame that passes the filter but fails any other
rule is counted as malformed, and a frame that passes every rule is
counted as a frame. Only that last kind delivers messages. The UDP
checksum is not checked. The filter reads the UDP destination port at its
offset for IHL 5, so a frame with another IHL is counted as filtered when
those bytes match no enabled entry, and as malformed otherwise.

The longest frame that the venue layouts can fill is 16,378 bytes (64
messages of 255 bytes under the venue Y header), so the length limit of
16,384 bytes never drops a packet that parses, and a runaway frame holds
its line for at most 131 us.

Venue X layout
~~~~~~~~~~~~~~

Big-endian. The packet header is 8 bytes:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 4
     - packet sequence number
   * - 4
     - 2
     - message count (1 to 64)
   * - 6
     - 2
     - session (not checked)

Each message follows with its own length:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - message length in bytes, including this field (28 to 255)
   * - 2
     - 1
     - message type (ASCII)
   * - 3
     - 1
     - message flags (not used)
   * - 4
     - 4
     - instrument ID
   * - 8
     - 4
     - per-instrument update sequence
   * - 12
     - 8
     - venue timestamp, nanoseconds since 1970-01-01 UTC
   * - 20
     - 4
     - price, signed ticks
   * - 24
     - 4
     - quantity
   * - 28
     - length - 28
     - venue payload, not forwarded

Message types: ``A`` add, ``M`` modify, ``D`` delete and ``T`` trade are
updates (any type other than ``H`` and ``S`` is an update), ``H`` is a
heartbeat and ``S`` is a snapshot message. A snapshot message carries the
instrument's price and quantity after the update whose sequence it
holds. A typical add message is 40 bytes
(12 bytes of order ID and side in the venue payload).

Venue Y layout
~~~~~~~~~~~~~~

Little-endian, with the whole second in the packet header. The packet
header is 12 bytes:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 4
     - packet sequence number
   * - 4
     - 4
     - venue time, whole seconds since 1970-01-01 UTC
   * - 8
     - 1
     - message count (1 to 64)
   * - 9
     - 3
     - reserved

Each message:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 1
     - message type (0x01 add, 0x02 modify, 0x03 delete, 0x04 trade,
       0x10 heartbeat, 0x20 snapshot; any other value is an update)
   * - 1
     - 1
     - message length in bytes (24 to 255)
   * - 2
     - 2
     - reserved
   * - 4
     - 4
     - nanoseconds within the header's second (0 to 999,999,999)
   * - 8
     - 4
     - instrument ID
   * - 12
     - 4
     - per-instrument update sequence
   * - 16
     - 4
     - price, signed ticks
   * - 20
     - 4
     - quantity
   * - 24
     - length - 24
     - venue payload, not forwarded

The venue timestamp is ``seconds * 1,000,000,000 + nanoseconds``. A
nanosecond field of 1,000,000,000 or more makes the packet malformed.

Parsing rules for both layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The messages must fill the UDP payload exactly: the sum of the header and
the message lengths equals the UDP payload length, and the count in the
header equals the number of messages. A message length below the layout's
minimum or, in venue X, above 255, a message that runs past the payload, or
a count of 0 or above 64 makes the packet malformed. A malformed packet
delivers none of its messages, including the ones before the fault.

The message index is the message's position in its packet, starting at 0.
Heartbeats and snapshot messages take an index like any other message.

Every packet, heartbeat packets too, takes one packet sequence number. A/B
copies of one packet carry the same packet sequence number and the same
messages in the same order.

Normalized timestamp
~~~~~~~~~~~~~~~~~~~~

The decoder subtracts the line's 64-bit offset register (two's complement)
from the venue timestamp, modulo 2^64. The result is the normalized
timestamp in nanoseconds. The decoder takes the offset at the first payload
byte of a packet and uses it for every message of that packet.

Internal record and output record
---------------------------------

One 36-byte (288-bit) structure is used from the decoder to the transmit
pins. Inside the FPGA it is ``gmd_pkg::record_t``, with byte 0 in bits
287:280. On the wire it is sent byte 0 first, each multi-byte field
big-endian.

.. list-table::
   :header-rows: 1

   * - Byte
     - Size
     - Field
     - Update
     - Snapshot
     - Gap notice
     - Reset notice
   * - 0
     - 1
     - kind
     - 0
     - 4
     - 1
     - 2
   * - 1
     - 1
     - flags
     - see below
     - 0 when it leaves, LATE inside
     - 0
     - 0
   * - 2
     - 1
     - source line (0 to 3)
     - line taken from
     - line taken from
     - line of the record that caused the notice
     - 0
   * - 3
     - 1
     - message type
     - venue type byte
     - venue type byte, 0x53 (``S``) or 0x20
     - 0
     - 0
   * - 4
     - 8
     - normalized timestamp
     - from the decoder
     - from the decoder
     - timestamp of the record that caused the notice
     - 0
   * - 12
     - 4
     - instrument ID
     - from the message
     - from the message
     - instrument
     - 0
   * - 16
     - 4
     - sequence
     - from the message
     - ``S`` from the message
     - first missing sequence
     - 0
   * - 20
     - 4
     - price
     - from the message
     - price after update ``S``
     - gap length (count of missing sequences, 0 for a shard move or a lost
       instrument state)
     - 0
   * - 24
     - 4
     - quantity
     - from the message
     - quantity after update ``S``
     - reason (see below)
     - 0
   * - 28
     - 4
     - packet sequence number
     - from the packet
     - from the packet
     - 0
     - 0
   * - 32
     - 1
     - message index
     - from the packet
     - from the packet
     - 0
     - 0
   * - 33
     - 1
     - reserved
     - 0
     - 0
     - 0
     - 0
   * - 34
     - 2
     - hold
     - state_clk cycles from the cycle the record's packet became readable
       in the reorder buffer to acceptance by the engine, saturating at
       65,535
     - as for an update
     - 0
     - 0

Kind 3 is a heartbeat record. It travels from the decoder to the merger,
which uses its timestamp to advance the line's watermark, and it never
reaches the engine or an output.

Kind 4 is a snapshot record, the state of an instrument after update
``S``. The decoder makes one of every snapshot message, with the fields of
an update, and it travels to the engine like an update. It is not an
update and stands outside the sequence rule: a snapshot with sequence
``S`` never repeats or replaces update ``S``. The engine sends it only
while the instrument is recovering (*Processing rules*, section Snapshot
recovery), and it leaves with flags 0.

Flags of an update: bit 0 ``FIRST`` (the first update of an instrument since
the table was cleared, or since its state was lost), bit 1 ``DEFERRED``
(released from the pending list).
Bit 7 ``LATE`` is set by the merger on a record older than the last
released timestamp and never leaves the engine. Other bits are zero.

Gap notice reasons: 1 gap timer expiry, 2 pending list reached its cap,
3 late update, 4 shard move (length 0), 5 gap-timer queue full, 6 instrument
state lost (length 0), 7 snapshot.

A gap notice with first missing sequence ``F`` and length ``L`` declares
``F`` to ``F + L - 1`` lost. The next update of the instrument on that shard
has sequence ``F + L``. A notice with reason 6 restarts the instrument
instead, because its expected sequence could not be read. It names the
sequence ``s`` of the update that follows it with ``FIRST`` set, and
everything before ``s`` is undefined. A shard-move notice in front of it
also carries ``s``. After a notice with reason 7, the next record of the
instrument on that shard is the snapshot with ``S = F + L - 1``, and then
the update ``F + L`` or the pending run. The comparison of the output with
the reference model ignores the hold field.

Output frames
-------------

Each shard port sends Ethernet II, IPv4 (IHL 5, TTL 1, DF set, header
checksum filled) and UDP (checksum 0) frames to the shard's multicast group,
with source and destination addresses from the shard's registers. The UDP
payload is an 8-byte shard header followed by 1 to 40 records:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 4
     - shard packet sequence number, 0 after reset of tx_clk, then +1
       per frame
   * - 4
     - 2
     - record count
   * - 6
     - 1
     - shard number
   * - 7
     - 1
     - reserved (0)

When its port is free, the TX MAC takes every record queued for the shard,
up to 40, into the next frame. A frame of 40 records is 1,494 bytes with
FCS.

Slot layout
-----------

A slot is two 72-bit SRAM beats at SRAM addresses ``{slot, 0}`` and
``{slot, 1}``. Each beat is 64 data bits and 8 SECDED check bits. Beat 0 is
``gmd_pkg::slot_tag_t`` and is the only beat that a probe reads. Beat 1 is
``gmd_pkg::slot_seq_t``.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63
     - occupied
   * - 0
     - 62:49
     - quotient (hash bits 32:19)
   * - 0
     - 48:44
     - displacement from the home slot (0 to 31)
   * - 0
     - 43:42
     - shard of the last release
   * - 0
     - 41
     - pending list empty
   * - 0
     - 40:30
     - pending list head (pool index)
   * - 0
     - 29:19
     - pending list tail (pool index)
   * - 0
     - 18:3
     - length of the last declared gap, saturating at 65,535
   * - 0
     - 2
     - recovering, set by a notice for lost content while snapshot
       recovery is enabled, cleared by a snapshot that is sent
   * - 0
     - 1:0
     - zero
   * - 1
     - 63:32
     - expected sequence ``E``
   * - 1
     - 31:0
     - first sequence of the last declared gap

Hash and probing
~~~~~~~~~~~~~~~~

``gmd_pkg::key_hash`` is an invertible mix of the 33-bit key, computed on
33 bits with ``k`` the key::

   x = k xor 0x0_9E37_79B9
   x ^= x >> 17
   x += x << 5
   x ^= x >> 11
   x += x << 9
   x ^= x >> 15
   x += x << 3
   x ^= x >> 13

Bits 18:0 of the hash give the home slot and bits 32:19 the quotient. A
slot at index ``p`` holds key ``k`` when it is occupied, its quotient equals
bits 32:19 of the hash of ``k``, and ``p - displacement`` (modulo 2^19)
equals bits 18:0. Probing visits the home slot and the next 31 slots in
order, modulo 2^19, and stops at the key's slot or at the first empty slot.
A key that finds neither in 32 slots is refused and counted. Slots are never
freed while the engine runs. The shard table index is hash bits 32:17.

Pending pool word and gap-timer entry
-------------------------------------

The pool holds 2,048 words. A word is the 288-bit record and an 11-bit next
index, 299 data bits, protected as four 64-bit groups and one 43-bit group,
each with its own SECDED check bits (8, 8, 8, 8 and 7), 338 bits in all. It
is stored in 38 EBRs of 2,048 x 9.

A gap-timer entry is ``gmd_pkg::timer_entry_t``: the slot (19 bits), the
deadline as the state-domain microsecond count modulo 2^20 (20 bits), and
the expected sequence when it was pushed (32 bits), 71 bits in all. The
queue holds 1,024 entries in 4 EBRs of 1,024 x 18.

From release 1.2 a decision that requests a walk reserves an entry with its
slot and deadline, and the walker's completion fills in its expected
sequence or voids it. The fills are kept in 2 more EBRs beside the queue,
one a place, with the expected sequence, a void bit and a valid bit that
the fetch of the place clears. From release 1.2 the queue has 2,048
places, so that void entries and open reservations have places beyond the
1,024 entries that hold a timer, and takes 12 EBRs. A direct push
writes its expected sequence into the entry as in release 1.1. At the head
a void entry is dropped like a stale one, and a reserved entry waits until
it is filled or voided. After a state-domain reset the queue clears the
valid bits, one place a cycle, and takes no push or reservation for those
2,048 cycles.

Unit interfaces
---------------

Every stream between units is a valid/ready pair with the payload held
stable while valid is high and ready is low. A transfer happens on a rising
clock edge where both are high. Records cross as ``gmd_pkg::record_t``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Clock
     - Signals
   * - RX MAC ``gmd_rx_mac``
     - decoder ``gmd_decoder``
     - rx_clk[i]
     - byte stream of the UDP payload of accepted-so-far frames:
       ``data[7:0]``, ``valid``, ``first`` (first payload byte),
       ``last`` (last payload byte), then ``end_valid`` with
       ``end_good`` one or more cycles after the FCS is checked. No ready:
       the decoder takes one byte a cycle.
   * - decoder
     - reorder buffer ``gmd_reorder``
     - rx_clk[i]
     - ``record_valid``, ``record`` (no ready; one record at most every 24
       cycles), ``packet_end`` with ``packet_good``, ``packet_seq`` and the
       packet's record count. A packet with ``packet_good`` low is rewound.
   * - reorder buffer
     - merger ``gmd_merger``
     - state_clk
     - per line ``head_valid``, ``head`` (record_t), ``head_stamp[38:0]``
       (the state-domain time at which the record's packet became readable,
       microseconds in bits 38:7 and the cycle within the microsecond in
       bits 6:0), ``head_pop``. Heartbeat records are presented like
       updates.
   * - merger
     - engine ``gmd_engine``
     - state_clk
     - ``valid``, ``ready``, ``record``; the LATE flag is set in
       ``record.flags``; the hold field is filled.
   * - engine and pool
     - formatter ``gmd_formatter``
     - state_clk
     - ``valid``, ``ready``, ``shard[1:0]``, ``record``; and from the
       formatter, per shard ``free_records[8:0]`` that the engine checks
       before it starts a release. From release 1.2 the pool no longer
       writes here, and ``free_records`` counts the places of an open
       block as used.
   * - engine delay queue (release 1.2)
     - formatter
     - state_clk
     - the port above with ``reserve`` high carries a reservation marker:
       ``shard[1:0]`` and ``reserve_count[8:0]`` (``N``, 1 to 256 record
       places), ``record`` ignored. The formatter opens the shard's block
       of ``N`` places at the queue's tail when it takes the marker.
   * - engine (release 1.2)
     - walker ``gmd_walker``, inside the pool ``gmd_pool``
     - state_clk
     - ``walk_valid``, ``walk_ready``, ``walk_request``
       (``gmd_pool_pkg::walk_request_t``, below), and from the walker
       ``walk_free[3:0]``, one bit a context. ``walk_ready`` is
       ``walk_free`` of the request's shard outside reset, and the engine
       presents a request only for a free context of its shard. A context
       is free again the cycle after both its completion and its
       ``fill_close`` are taken.
   * - walker (release 1.2)
     - engine
     - state_clk
     - completion ``done_valid``, ``done_ready``, ``done_shard[1:0]``,
       ``done_slot[18:0]``, ``done_tag`` (``slot_tag_t``), ``done_seq``
       (``slot_seq_t``), the slot's whole new content, presented after
       the walk's frees; count strobes ``count_out[3:0]`` and
       ``count_discard[3:0]`` by line, ``count_timer_full``,
       ``count_ecc_corrected``, ``count_ecc_uncorrectable``, which pulse
       at the walker's decision on each word, a few cycles before its
       record reaches the fill port.
   * - walker (release 1.2)
     - formatter
     - state_clk
     - ``fill_valid``, ``fill_ready``, ``fill_shard[1:0]``, ``fill_record``
       (``record_t``), ``fill_close`` (close the shard's block,
       ``fill_record`` ignored); and from the formatter ``block_open[3:0]``.
       The walker presents a record or a close only while the shard's
       ``block_open`` is high, and every walk, a WALK_DROP too, ends with
       one ``fill_close``. ``block_open`` falls by the second clock edge
       after the close is taken. A block closes only on ``fill_close``,
       also when all its places are filled.
   * - engine (release 1.2)
     - gap timer ``gmd_gap_timer``
     - state_clk
     - reservation ``reserve_valid``, ``reserve_ready`` (low while the
       queue is full, which the decision records as no timer, while a
       push is offered in the same cycle and for 2,048 cycles after a
       reset), ``reserve_slot[18:0]``, ``reserve_index[10:0]`` returned
       with the transfer, and ``undecided``, high while the queue is full
       only with the open reservations counted, when a push or
       reservation waits. The direct push of release 1.1 stays.
   * - walker (release 1.2)
     - gap timer
     - state_clk
     - ``timer_fill_valid``, ``timer_fill_index[10:0]``,
       ``timer_fill_void``, ``timer_fill_expected[31:0]`` into the timer's
       ``fill_valid``, ``fill_index``, ``fill_void`` and
       ``fill_expected``, the cycle after the completion is taken, for a
       walk with a reserved entry. No ready: the timer takes one fill a
       cycle.
   * - formatter
     - TX MAC ``gmd_tx_mac``
     - tx_clk
     - the shard output queue, a dual-clock queue of 512 x 144 bits
       (two entries a record), read side ``valid``, ``ready`` (the
       MAC's pop), ``data[7:0]``, ``used`` and ``open``. Each leaves a
       flip-flop and is taken into a flip-flop at the far end. The popped
       entry leaves on ``data`` a byte a clock, most significant byte
       first, starting two clocks after the pop.
   * - engine
     - SRAM PHY ``gmd_sram_phy``
     - state_clk
     - ``cmd_valid``, ``cmd_write``, ``cmd_address[19:0]``,
       ``cmd_data[71:0]`` (one beat a cycle, no ready), and
       ``read_valid``, ``read_data[71:0]`` a fixed ``SRAM_READ_LATENCY`` of
       6 state_clk cycles after the read command.

Walk request
~~~~~~~~~~~~

``gmd_pool_pkg::walk_request_t`` carries everything that the walker needs,
so it never reads the slot. ``walk_kind_t`` is 3 bits: 0 WALK_RUN, 1
WALK_EXPIRE, 2 WALK_CAP, 3 WALK_FLUSH, 4 WALK_DROP. What each does is in
*Specification*, section Walker.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 3
     - ``walk_kind_t``
   * - ``shard``
     - 2
     - shard of the block, and the context
   * - ``slot``
     - 19
     - the instrument's slot
   * - ``head``, ``tail``
     - 11 each
     - the list as the decision left it
   * - ``expected``
     - 32
     - ``E`` from which the run continues, after the update or snapshot
   * - ``flush_last``
     - 32
     - ``S`` of a WALK_FLUSH
   * - ``notice_record``
     - 288
     - ``record_t`` template of the walk's notices. The walker takes the
       line, timestamp and instrument from the head word it reads, as a
       declared gap of release 1.1 takes them from the first record. On a
       WALK_EXPIRE, kind KIND_GAP asks for a shard-move notice, built from
       the head word, ahead of the gap notice
   * - ``timer_reserved``
     - 1
     - a gap-timer entry was reserved at the decision
   * - ``timer_index``
     - 10
     - that entry
   * - ``recovery``
     - 1
     - snapshot recovery enabled for the venue at the decision
   * - ``tag``, ``seq``
     - 64 each
     - ``slot_tag_t`` and ``slot_seq_t`` after the decision; the walker
       replaces the list, ``E``, last gap and recovery flag

Dual-clock queues
~~~~~~~~~~~~~~~~~

The reorder buffers and the output queues use the same crossing. Pointers
are Gray-coded and move one step at a time, all but the reorder buffer's
commit pointer, which is read only in a flush. A reset of one side never
changes a pointer that the other side reads. The side in reset closes its
port, and a reset of either side requests a flush by handshake. In a flush,
the reader steps its read pointer, one count a clock, up to the synchronized
write pointer, and neither port reopens until the flush is acknowledged on
both sides. The write pointer is held through a reset of either side. Only
the power-up reset zeroes both pointers.

From release 1.2 the output queues count only the entries that are
written, records and skip entries, never the void places behind a skip
entry, so their pointers still move one step at a time. The entries that the transmit side jumps over at skip
entries go back to the state side as a running total in a held word, and
in a flush the transmit side reads the queue's tail, also a held word,
only after the closed level has crossed (*Specification*, section
Crossings).

Output queue entries
~~~~~~~~~~~~~~~~~~~~

A record takes one place of two 144-bit entries in its shard's queue. The
first entry holds record bits 287:144 (bytes 0 to 17) and the second bits
143:0, so the kind byte is bits 143:136 of the first entry.

From release 1.2 the formatter writes a skip entry into the first unused
place of a reserved block when the walker closes it with places left. It
is a void marker that no record or notice can be, because record kinds
run from 0 to 4:

.. list-table::
   :header-rows: 1

   * - Bits of the first entry
     - Field
   * - 143:136
     - kind 0xFF (``KIND_SKIP``)
   * - 135:128
     - 0
   * - 127:112
     - count of places to skip, this one included (1 to 256)
   * - 111:0
     - 0

The second entry of the place is not written and never read. On reading a
skip entry the transmit side moves its read address on by twice the count,
sends nothing for it and adds the entries it jumped over to the total that
it returns. A skip entry is not a record, so it counts in no counter and
in no frame's record count. It steps the published write pointer once,
but not the count of published record entries from which the MAC sizes
its frames.

Testbench and model files
-------------------------

A session is a folder. The generator writes the input files, the reference
model writes ``expected/``, and the testbench writes ``captured/``.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Contents, one item a line
   * - ``session.json``
     - generator
     - name, seed, parameters, duration in ns
   * - ``config.txt``
     - generator
     - ``write ADDR DATA`` register writes in hex, applied in order over SPI
       before traffic starts
   * - ``line<i>.frames``
     - generator
     - ``TIME_NS HEX [LEAD]``: the time of the first preamble byte at the
       pins, the frame from destination MAC through FCS, and, only for a
       frame with a bad preamble or SFD, the bytes sent in place of the
       usual seven 0x55 bytes and SFD, in hex
   * - ``events.txt``
     - generator
     - ``TIME_NS pps``, ``TIME_NS reset DOMAIN DURATION_NS`` (DOMAIN is
       ``rx0`` to ``rx3``, ``state``, ``tx``, ``reg``),
       ``TIME_NS link_down LINE``, ``TIME_NS link_up LINE``,
       ``TIME_NS write ADDR DATA``, ``TIME_NS ppm LINE VALUE``
   * - ``expected/shard<k>.records``
     - reference model
     - one record a line, 72 hex digits
   * - ``expected/counters.txt``
     - reference model
     - ``NAME VALUE`` for every counter the model predicts
   * - ``captured/shard<k>.frames``
     - testbench
     - ``TIME_NS HEX`` for every frame seen on the transmit pins, with
       ``CUT`` added for a frame that ended with TX_ER
   * - ``captured/counters.txt``
     - testbench
     - ``NAME VALUE`` read over SPI at the end of the session

Register bus
------------

SPI protocol
~~~~~~~~~~~~

The board controller is the SPI master, in mode 0 (SCLK idle low, data
sampled on the rising edge), most significant bit first. SCLK is at most
7.5 MHz, a quarter of reg_clk, because the slave samples SCLK on reg_clk.
CS_n low frames one transaction and stays high for at least 200 ns between
transactions.

A transaction starts with 16 bits on MOSI: bit 15 is 1 for a read and 0 for
a write, bits 14:0 are the word address. A write follows with 32 data bits.
A read follows with 8 turnaround bits, during which MISO is 0, and then 32
data bits on MISO, which changes on the falling edge of SCLK. Every
register is 32 bits wide. Reserved bits read 0 and ignore writes. A read
of an unmapped address returns 0xDEAD_BEEF.

Register map
~~~~~~~~~~~~

Addresses are word addresses in hex. RW registers are held in reg_clk and
delivered to the domain that uses them, and a value already delivered stays
in force through a reset of reg_clk.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 000
     - ID
     - RO
     - 474D4431
     - ASCII ``GMD1``
   * - 001
     - STATUS
     - RO
     - --
     - 0 local time valid, 1 table sweep in progress, 2 tx PLL locked,
       3 state PLL locked, 7:4 receive clock present for lines 0 to 3,
       11:8 receive domain in reset for lines 0 to 3, 12 state domain in
       reset, 13 tx domain in reset, 14 seconds load armed
   * - 002
     - SNAPSHOT
     - RW
     - 0
     - write any value: snapshot every counter; read: 0 busy,
       6:1 stale flags of rx0, rx1, rx2, rx3, state, tx
   * - 003
     - DOMAIN_RESET
     - WO
     - 0
     - write 1 to pulse a reset of one domain alone: 3:0 rx0 to rx3,
       4 state, 5 tx; each reset lasts 1 us
   * - 004
     - SCRATCH
     - RW
     - 0
     - no effect
   * - 010
     - TIME_SECONDS
     - RW
     - 0
     - whole second that the next PPS edge loads; a write arms the load
   * - 011
     - TIME_NS_LO
     - RO
     - --
     - local time, low word, captured at the last SNAPSHOT write
   * - 012
     - TIME_NS_HI
     - RO
     - --
     - local time, high word
   * - 013
     - PPS_STEP
     - RO
     - 0
     - signed step applied at the last PPS edge, ns, saturating
   * - 014
     - PPS_COUNT
     - RO
     - 0
     - PPS edges seen
   * - 020
     - MERGE_WINDOW_US
     - RW
     - 140
     - merge window W, microseconds
   * - 021
     - WATERMARK_TIMEOUT_US
     - RW
     - 140
     - watermark timeout, microseconds; a value below W acts as W
   * - 022
     - REORDER_TIMEOUT_US
     - RW
     - 25
     - reorder timeout, microseconds
   * - 023
     - GAP_TIMEOUT_US
     - RW
     - 1000
     - gap timeout, microseconds (at most 500,000)
   * - 024
     - LIST_CAP
     - RW
     - 200
     - sequence span at which a pending list declares its gap, at most
       253 (a larger write is stored as 253)
   * - 025
     - SNAPSHOT_RECOVERY
     - RW
     - 0
     - 0 snapshot recovery for venue X, 1 for venue Y
   * - 030
     - SHARD_INDEX
     - RW
     - 0
     - 15:0 shard table index, +1 after each SHARD_DATA write
   * - 031
     - SHARD_DATA
     - RW
     - --
     - 1:0 shard of the entry at SHARD_INDEX. The power-up reset sets the
       table to ``index[1:0]``, and a state-domain reset keeps it. A read
       returns the last value written.
   * - 040
     - MDIO_COMMAND
     - RW
     - 0
     - 31 start, 30 read, 25:21 PHY address, 20:16 register, 15:0 write data
   * - 041
     - MDIO_STATUS
     - RO
     - 0
     - 31 busy, 15:0 read data
   * - 100 + 20 i
     - LINE_CONFIG
     - RW
     - 1 or 3
     - line ``i``: 0 enable, 1 layout (0 venue X, 1 venue Y; resets to the
       line's venue)
   * - 101 + 20 i
     - OFFSET_LO
     - RW
     - 0
     - offset subtracted from the venue timestamp, low word, held in the
       register file until OFFSET_HI is written
   * - 102 + 20 i
     - OFFSET_HI
     - RW
     - 0
     - offset, high word. A write delivers both words together.
   * - 104 + 20 i + g
     - GROUP_ADDR
     - RW
     - 0
     - group-table entry ``g`` (0 to 3): IPv4 destination address
   * - 108 + 20 i + g
     - GROUP_PORT
     - RW
     - 0
     - 15:0 UDP destination port, 16 entry enabled
   * - 200 + 20 k
     - SHARD_SRC_MAC_HI
     - RW
     - 0
     - shard ``k`` source MAC, bits 47:32
   * - 201 + 20 k
     - SHARD_SRC_MAC_LO
     - RW
     - 0
     - source MAC, bits 31:0
   * - 202 + 20 k
     - SHARD_DST_MAC_HI
     - RW
     - 0
     - destination MAC, bits 47:32
   * - 203 + 20 k
     - SHARD_DST_MAC_LO
     - RW
     - 0
     - destination MAC, bits 31:0
   * - 204 + 20 k
     - SHARD_SRC_IP
     - RW
     - 0
     - source IPv4 address
   * - 205 + 20 k
     - SHARD_DST_IP
     - RW
     - 0
     - destination IPv4 address
   * - 206 + 20 k
     - SHARD_PORTS
     - RW
     - 0
     - 31:16 UDP source port, 15:0 UDP destination port

Counters
~~~~~~~~

Counters are 32 bits, wrap, and read the value of the last snapshot. They
are cleared by the reset of the domain that keeps them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Counts
   * - 400 + 20 i
     - FRAMES
     - rx_clk[i]
     - frames that pass every input-frame rule
   * - 401 + 20 i
     - FCS_ERRORS
     - rx_clk[i]
     - frames with a bad FCS
   * - 402 + 20 i
     - FILTERED
     - rx_clk[i]
     - frames dropped by the MAC, EtherType, address or port match
   * - 403 + 20 i
     - MALFORMED
     - rx_clk[i]
     - frames dropped by any other rule
   * - 404 + 20 i
     - PACKET_GAPS
     - rx_clk[i]
     - packets whose sequence number is not the last one plus 1
   * - 405 + 20 i
     - OVERFLOW_DROPS
     - rx_clk[i]
     - packets dropped whole for lack of reorder-buffer space
   * - 406 + 20 i
     - REORDER_SKIPS
     - state_clk
     - missing packets skipped after the reorder timeout
   * - 407 + 20 i
     - MESSAGES_IN
     - state_clk
     - update and snapshot records taken by the merger
   * - 408 + 20 i
     - MESSAGES_OUT
     - state_clk
     - updates and snapshot records sent to a shard, deferred updates
       too
   * - 409 + 20 i
     - DUPLICATES
     - state_clk
     - records counted as duplicates (merger and engine)
   * - 40A + 20 i
     - REFUSALS
     - state_clk
     - updates whose key could not be placed
   * - 40B + 20 i
     - GAP_DISCARDS
     - state_clk
     - records discarded as gap-timeout discards, snapshot records
       discarded by the engine, and pending records freed unsent
   * - 40C + 20 i
     - HEARTBEATS
     - state_clk
     - heartbeat records taken by the merger
   * - 40D + 20 i
     - SNAPSHOT_MESSAGES
     - rx_clk[i]
     - snapshot messages of packets that pass every rule, each
       forwarded as a record
   * - 40E + 20 i
     - LATE
     - state_clk
     - records marked late by the merger
   * - 40F + 20 i
     - RX_OVERSIZE
     - rx_clk[i]
     - frames longer than 16,384 bytes
   * - 410 + 20 i
     - RX_PREAMBLE_ERRORS
     - rx_clk[i]
     - frames dropped for a bad preamble or SFD
   * - 411 + 20 i
     - SNAPSHOT_DISCARDS
     - state_clk
     - snapshot records discarded by the engine, also in GAP_DISCARDS
   * - 480 + 10 k
     - SHARD_RECORDS
     - state_clk
     - updates and snapshot records written to shard ``k``'s queue
   * - 481 + 10 k
     - SHARD_NOTICES
     - state_clk
     - gap notices written to shard ``k``'s queue
   * - 482 + 10 k
     - SHARD_FRAMES
     - tx_clk
     - frames sent whole on shard ``k``
   * - 483 + 10 k
     - SHARD_ABORTS
     - tx_clk
     - frames on shard ``k`` cut short by a queue flush
   * - 484 + 10 k
     - RESERVED_WAITS
     - state_clk
     - cycles in which shard ``k``'s MAC waits for an unfilled place of an
       open block after part of it was published (release 1.2)
   * - 4C0
     - TIMER_EXPIRIES
     - state_clk
     - gap timers that declared a gap
   * - 4C1
     - LIST_CAPS
     - state_clk
     - gaps declared because a list reached its cap
   * - 4C2
     - POOL_FULL
     - state_clk
     - updates discarded because the pool was full
   * - 4C3
     - SHARD_MOVES
     - state_clk
     - instruments that moved shard
   * - 4C4
     - ECC_CORRECTED
     - state_clk
     - single-bit errors corrected in the SRAM or the pool
   * - 4C5
     - ECC_UNCORRECTABLE
     - state_clk
     - double-bit errors found in the SRAM or the pool
   * - 4C6
     - POOL_IN_USE
     - state_clk
     - pool words in use at the snapshot
   * - 4C7
     - STATE_LOSSES
     - state_clk
     - instruments restarted after their slot could not be read
   * - 4C8
     - RECOVERIES
     - state_clk
     - snapshot records sent
   * - 4C9
     - POOL_SWEPT
     - state_clk
     - pending records freed by the pool sweep
   * - 4CA
     - WALK_FULL_WAITS
     - state_clk
     - cycles a decision waits for its shard's walker context (release 1.2)
   * - 4CB
     - ROOM_WAITS
     - state_clk
     - cycles a decision waits for room in its shard's queue (release 1.2)
   * - 4CC
     - SAME_KEY_WAITS
     - state_clk
     - cycles a decision waits for a walk on its key or slot (release 1.2)
   * - 4CD
     - POOL_FULL_WAITS
     - state_clk
     - cycles an insert waits for an open walk's frees (release 1.2)

Per line, when the engine is drained, MESSAGES_IN = MESSAGES_OUT +
DUPLICATES + REFUSALS + GAP_DISCARDS.
