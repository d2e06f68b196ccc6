# Wire formats and register map

import struct
import zlib
from dataclasses import dataclass, field, replace

# sizes
LINES = 4
SHARDS = 4
REORDER_DEPTH = 1024
REORDER_PACKETS = 16
POOL_DEPTH = 2048
TIMER_DEPTH = 1024
OUTPUT_QUEUE_RECORDS = 256
SLOT_BITS = 19
PROBE_LIMIT = 32
SHARD_TABLE_BITS = 16
FRAME_RECORDS_MAX = 40
RECORD_BYTES = 36
STATE_CYCLES_PER_US = 90
STATE_CYCLE_NS = 1000.0 / 90
TX_BYTE_NS = 8

# record kinds
KIND_UPDATE = 0
KIND_GAP = 1
KIND_RESET = 2
KIND_HEARTBEAT = 3
KIND_SNAPSHOT = 4

# record flags
FLAG_FIRST = 0x01
FLAG_DEFERRED = 0x02
FLAG_LATE = 0x80

# gap notice reasons
GAP_TIMER = 1
GAP_LIST_CAP = 2
GAP_LATE = 3
GAP_SHARD_MOVE = 4
GAP_TIMER_FULL = 5
GAP_STATE_LOST = 6
GAP_SNAPSHOT = 7

VENUE_X = 0
VENUE_Y = 1
LAYOUT_X = 0
LAYOUT_Y = 1

MASK32 = 0xFFFF_FFFF
MASK33 = (1 << 33) - 1
MASK64 = (1 << 64) - 1

# Longest input frame, destination MAC through FCS
MAX_FRAME_BYTES = 16_384


def line_venue(line):
    return (line >> 1) & 1


# serial-number arithmetic on 32 bits

def seq_less(a, b):
    return ((a - b) & MASK32) >> 31 == 1


def seq_diff(a, b):
    """Signed distance a - b in serial-number arithmetic."""
    difference = (a - b) & MASK32
    return difference - (1 << 32) if difference >> 31 else difference


# key hash, bit-exact with gmd_pkg::key_hash

def key_of(venue, instrument):
    return ((venue & 1) << 32) | (instrument & MASK32)


def key_hash(key):
    x = (key ^ 0x9E37_79B9) & MASK33
    x ^= x >> 17
    x = (x + (x << 5)) & MASK33
    x ^= x >> 11
    x = (x + (x << 9)) & MASK33
    x ^= x >> 15
    x = (x + (x << 3)) & MASK33
    x ^= x >> 13
    return x


def home_slot(key):
    return key_hash(key) & ((1 << SLOT_BITS) - 1)


def quotient(key):
    return key_hash(key) >> SLOT_BITS


def shard_index(key):
    return key_hash(key) >> 17


# register map, word addresses

REG_ID = 0x000
REG_STATUS = 0x001
REG_SNAPSHOT = 0x002
REG_DOMAIN_RESET = 0x003
REG_SCRATCH = 0x004
REG_TIME_SECONDS = 0x010
REG_TIME_NS_LO = 0x011
REG_TIME_NS_HI = 0x012
REG_PPS_STEP = 0x013
REG_PPS_COUNT = 0x014
REG_MERGE_WINDOW_US = 0x020
REG_WATERMARK_TIMEOUT_US = 0x021
REG_REORDER_TIMEOUT_US = 0x022
REG_GAP_TIMEOUT_US = 0x023
REG_LIST_CAP = 0x024
REG_SNAPSHOT_RECOVERY = 0x025
REG_SHARD_INDEX = 0x030
REG_SHARD_DATA = 0x031
REG_MDIO_COMMAND = 0x040
REG_MDIO_STATUS = 0x041

ID_VALUE = 0x474D_4431
UNMAPPED_VALUE = 0xDEAD_BEEF

RESET_VALUES = {
    REG_MERGE_WINDOW_US: 140,
    REG_WATERMARK_TIMEOUT_US: 140,
    REG_REORDER_TIMEOUT_US: 25,
    REG_GAP_TIMEOUT_US: 1000,
    REG_LIST_CAP: 200,
    REG_SNAPSHOT_RECOVERY: 0,
}

DOMAIN_RESET_BITS = {"rx0": 0, "rx1": 1, "rx2": 2, "rx3": 3, "state": 4, "tx": 5}
DOMAINS = ("rx0", "rx1", "rx2", "rx3", "state", "tx", "reg")


def reg_line_config(line):
    return 0x100 + 0x20 * line


def reg_offset_lo(line):
    return 0x101 + 0x20 * line


def reg_offset_hi(line):
    return 0x102 + 0x20 * line


def reg_group_addr(line, entry):
    return 0x104 + 0x20 * line + entry


def reg_group_port(line, entry):
    return 0x108 + 0x20 * line + entry


def reg_shard_src_mac_hi(shard):
    return 0x200 + 0x20 * shard


def reg_shard_src_mac_lo(shard):
    return 0x201 + 0x20 * shard


def reg_shard_dst_mac_hi(shard):
    return 0x202 + 0x20 * shard


def reg_shard_dst_mac_lo(shard):
    return 0x203 + 0x20 * shard


def reg_shard_src_ip(shard):
    return 0x204 + 0x20 * shard


def reg_shard_dst_ip(shard):
    return 0x205 + 0x20 * shard


def reg_shard_ports(shard):
    return 0x206 + 0x20 * shard


# counters: name, address and the domain that clears them

LINE_COUNTERS = (
    ("FRAMES", 0x0, "rx"),
    ("FCS_ERRORS", 0x1, "rx"),
    ("FILTERED", 0x2, "rx"),
    ("MALFORMED", 0x3, "rx"),
    ("PACKET_GAPS", 0x4, "rx"),
    ("OVERFLOW_DROPS", 0x5, "rx"),
    ("REORDER_SKIPS", 0x6, "state"),
    ("MESSAGES_IN", 0x7, "state"),
    ("MESSAGES_OUT", 0x8, "state"),
    ("DUPLICATES", 0x9, "state"),
    ("REFUSALS", 0xA, "state"),
    ("GAP_DISCARDS", 0xB, "state"),
    ("HEARTBEATS", 0xC, "state"),
    ("SNAPSHOT_MESSAGES", 0xD, "rx"),
    ("LATE", 0xE, "state"),
    ("RX_OVERSIZE", 0xF, "rx"),
    ("RX_PREAMBLE_ERRORS", 0x10, "rx"),
    ("SNAPSHOT_DISCARDS", 0x11, "state"),
)

SHARD_COUNTERS = (
    ("SHARD_RECORDS", 0x0, "state"),
    ("SHARD_NOTICES", 0x1, "state"),
    ("SHARD_FRAMES", 0x2, "tx"),
    ("SHARD_ABORTS", 0x3, "tx"),
)

GLOBAL_COUNTERS = (
    ("TIMER_EXPIRIES", 0x4C0, "state"),
    ("LIST_CAPS", 0x4C1, "state"),
    ("POOL_FULL", 0x4C2, "state"),
    ("SHARD_MOVES", 0x4C3, "state"),
    ("ECC_CORRECTED", 0x4C4, "state"),
    ("ECC_UNCORRECTABLE", 0x4C5, "state"),
    ("POOL_IN_USE", 0x4C6, "state"),
    ("STATE_LOSSES", 0x4C7, "state"),
    ("RECOVERIES", 0x4C8, "state"),
    ("POOL_SWEPT", 0x4C9, "state"),
)


def counter_map():
    """Every counter as {name: (address, domain)}, names like FRAMES_2."""
    result = {}
    for line in range(LINES):
        for name, offset, domain in LINE_COUNTERS:
            clear = f"rx{line}" if domain == "rx" else domain
            result[f"{name}_{line}"] = (0x400 + 0x20 * line + offset, clear)
    for shard in range(SHARDS):
        for name, offset, domain in SHARD_COUNTERS:
            result[f"{name}_{shard}"] = (0x480 + 0x10 * shard + offset, domain)
    for name, address, domain in GLOBAL_COUNTERS:
        result[name] = (address, domain)
    return result


COUNTERS = counter_map()


def read_counters(path):
    """Read NAME VALUE lines, values decimal or 0x hex."""
    values = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            parts = text.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: expected NAME VALUE, got {text!r}")
            values[parts[0]] = int(parts[1], 0)
    return values


def write_counters(path, values):
    with open(path, "w") as handle:
        for name in sorted(values, key=lambda item: COUNTERS.get(item, (0x1000,))[0]):
            handle.write(f"{name} {values[name]}\n")


# checksums

def crc32(data):
    return zlib.crc32(data) & MASK32


def fcs_bytes(frame):
    return struct.pack("<I", crc32(frame))


def fcs_good(frame_with_fcs):
    return len(frame_with_fcs) >= 4 and fcs_bytes(frame_with_fcs[:-4]) == frame_with_fcs[-4:]


def ip_checksum(header):
    if len(header) % 2:
        header += b"\0"
    total = sum(struct.unpack(f"!{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


# addresses

def mac_bytes(value):
    return value.to_bytes(6, "big")


def ip_bytes(text_or_int):
    if isinstance(text_or_int, int):
        return text_or_int.to_bytes(4, "big")
    return bytes(int(part) for part in text_or_int.split("."))


def ip_int(text_or_int):
    return int.from_bytes(ip_bytes(text_or_int), "big")


def ip_text(value):
    return ".".join(str(byte) for byte in ip_bytes(value))


def multicast_mac(group):
    return 0x0100_5E00_0000 | (ip_int(group) & 0x7F_FFFF)


# Ethernet II, IPv4, UDP

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_VLAN = 0x8100
MIN_FRAME_NO_FCS = 60


@dataclass
class UdpFrame:
    dst_mac: int
    src_mac: int
    src_ip: int
    dst_ip: int
    src_port: int
    dst_port: int
    payload: bytes
    ttl: int = 32
    identification: int = 0
    dont_fragment: bool = True
    # fault knobs, left at None for a good frame
    ethertype: int = ETHERTYPE_IPV4
    vlan: int = None
    version: int = 4
    ihl: int = 5
    protocol: int = 17
    more_fragments: bool = False
    fragment_offset: int = 0
    total_length: int = None
    udp_length: int = None
    checksum_error: bool = False
    fcs_error: bool = False


def build_frame(spec):
    """Frame from destination MAC through FCS."""
    payload = spec.payload
    udp_length = 8 + len(payload) if spec.udp_length is None else spec.udp_length
    udp = struct.pack("!HHHH", spec.src_port, spec.dst_port, udp_length, 0) + payload

    options = b""
    if spec.ihl > 5:
        # Repeat the ports in the options so that a fixed-offset port match still passes.
        word = struct.pack("!HH", spec.src_port, spec.dst_port)
        options = (word * (spec.ihl - 5))[: 4 * (spec.ihl - 5)]
    header_length = 20 + len(options)
    total_length = header_length + len(udp) if spec.total_length is None else spec.total_length
    flags = (0x4000 if spec.dont_fragment else 0) | (0x2000 if spec.more_fragments else 0)
    flags |= spec.fragment_offset & 0x1FFF
    header = struct.pack(
        "!BBHHHBBH4s4s",
        (spec.version << 4) | (spec.ihl & 0xF), 0, total_length & 0xFFFF,
        spec.identification & 0xFFFF, flags, spec.ttl, spec.protocol, 0,
        ip_bytes(spec.src_ip), ip_bytes(spec.dst_ip),
    ) + options
    checksum = ip_checksum(header)
    if spec.checksum_error:
        checksum ^= 0x0101
    header = header[:10] + struct.pack("!H", checksum) + header[12:]

    ethernet = mac_bytes(spec.dst_mac) + mac_bytes(spec.src_mac)
    if spec.vlan is not None:
        ethernet += struct.pack("!HH", ETHERTYPE_VLAN, spec.vlan)
    ethernet += struct.pack("!H", spec.ethertype)
    frame = ethernet + header + udp
    if len(frame) < MIN_FRAME_NO_FCS:
        frame += bytes(MIN_FRAME_NO_FCS - len(frame))
    fcs = fcs_bytes(frame)
    if spec.fcs_error:
        fcs = bytes([fcs[0] ^ 0x01]) + fcs[1:]
    return frame + fcs


class FrameError(Exception):
    """A frame rule failed; category is fcs, filtered or malformed."""

    def __init__(self, category, reason):
        super().__init__(f"{category}: {reason}")
        self.category = category
        self.reason = reason


@dataclass
class ParsedFrame:
    dst_mac: int
    src_mac: int
    src_ip: int
    dst_ip: int
    src_port: int
    dst_port: int
    ttl: int
    identification: int
    flags: int
    payload: bytes


def parse_frame(frame, groups=None):
    """Apply the input-frame rules; groups is a list of enabled (ip, port).

    A frame longer than MAX_FRAME_BYTES is oversize whatever it holds. The rules set no
    minimum length. A short frame with a bad FCS is an FCS error, one that ends before
    the UDP destination port cannot match a group and is filtered, and one that holds
    the port but ends before its IPv4 total length is malformed.
    """
    if len(frame) > MAX_FRAME_BYTES:
        raise FrameError("oversize", f"frame of {len(frame)} bytes")
    if len(frame) < 4 or not fcs_good(frame):
        raise FrameError("fcs", "bad FCS")
    body = frame[:-4]
    if len(body) < 14 + 24:
        raise FrameError("filtered", f"frame of {len(frame)} bytes ends before the UDP port")
    dst_mac = int.from_bytes(body[0:6], "big")
    src_mac = int.from_bytes(body[6:12], "big")
    ethertype = int.from_bytes(body[12:14], "big")
    if ethertype != ETHERTYPE_IPV4:
        raise FrameError("filtered", f"EtherType {ethertype:#06x}")
    ip = body[14:]
    dst_ip = int.from_bytes(ip[16:20], "big")
    if dst_mac != multicast_mac(dst_ip):
        raise FrameError("filtered", "destination MAC")
    # The port sits at a fixed offset for IHL 5, which the filter assumes.
    dst_port = int.from_bytes(ip[22:24], "big")
    if groups is not None and (dst_ip, dst_port) not in groups:
        if dst_ip not in {address for address, _ in groups}:
            raise FrameError("filtered", f"group {ip_text(dst_ip)}")
        raise FrameError("filtered", f"port {dst_port}")
    version, ihl = ip[0] >> 4, ip[0] & 0xF
    if version != 4:
        raise FrameError("malformed", f"IP version {version}")
    if ihl != 5:
        raise FrameError("malformed", f"IHL {ihl}")
    total_length, identification, flags = struct.unpack("!HHH", ip[2:8])
    ttl, protocol = ip[8], ip[9]
    if protocol != 17:
        raise FrameError("malformed", f"protocol {protocol}")
    if flags & 0x3FFF:
        raise FrameError("malformed", "fragment")
    if ip_checksum(ip[:20]) != 0:
        raise FrameError("malformed", "IPv4 header checksum")
    if len(ip) < 28:
        raise FrameError("malformed", "frame ends inside the UDP header")
    src_port, _, udp_length = struct.unpack("!HHH", ip[20:26])
    if total_length != 20 + udp_length or udp_length < 8 or total_length > len(ip):
        raise FrameError("malformed", f"lengths IP {total_length} UDP {udp_length}")
    return ParsedFrame(
        dst_mac, src_mac, int.from_bytes(ip[12:16], "big"), dst_ip, src_port, dst_port,
        ttl, identification, flags, bytes(ip[28:20 + udp_length]),
    )


# venue messages

X_TYPES = {"add": ord("A"), "modify": ord("M"), "delete": ord("D"), "trade": ord("T"),
           "heartbeat": ord("H"), "snapshot": ord("S")}
Y_TYPES = {"add": 0x01, "modify": 0x02, "delete": 0x03, "trade": 0x04,
           "heartbeat": 0x10, "snapshot": 0x20}
X_HEADER = 8
Y_HEADER = 12
X_MESSAGE_MIN = 28
Y_MESSAGE_MIN = 24
MESSAGE_MAX = 255
COUNT_MAX = 64
NS_PER_SECOND = 1_000_000_000


def type_code(layout, name):
    return (X_TYPES if layout == LAYOUT_X else Y_TYPES)[name]


def message_class(layout, code):
    table = X_TYPES if layout == LAYOUT_X else Y_TYPES
    if code == table["heartbeat"]:
        return "heartbeat"
    if code == table["snapshot"]:
        return "snapshot"
    return "update"


@dataclass
class Message:
    msg_type: int
    instrument: int
    seq: int
    timestamp: int
    price: int = 0
    quantity: int = 0
    extra: int = 12

    def length(self, layout):
        return (X_MESSAGE_MIN if layout == LAYOUT_X else Y_MESSAGE_MIN) + self.extra


@dataclass
class VenuePacket:
    layout: int
    packet_seq: int
    messages: list
    session: int = 0
    # fault knobs
    count: int = None
    length_override: dict = field(default_factory=dict)
    nanoseconds_override: dict = field(default_factory=dict)
    truncate: int = 0


def _filler(length):
    return bytes((index * 37 + 11) & 0xFF for index in range(length))


def build_venue_payload(packet):
    count = len(packet.messages) if packet.count is None else packet.count
    body = b""
    if packet.layout == LAYOUT_X:
        header = struct.pack(">IHH", packet.packet_seq & MASK32, count & 0xFFFF, packet.session)
        for index, message in enumerate(packet.messages):
            length = message.length(LAYOUT_X)
            field_length = packet.length_override.get(index, length)
            body += struct.pack(
                ">HBBIIQiI", field_length, message.msg_type, 0, message.instrument & MASK32,
                message.seq & MASK32, message.timestamp & MASK64, message.price,
                message.quantity & MASK32,
            ) + _filler(length - X_MESSAGE_MIN)
    else:
        seconds = packet.messages[0].timestamp // NS_PER_SECOND if packet.messages else 0
        header = struct.pack("<IIB3s", packet.packet_seq & MASK32, seconds & MASK32,
                             count & 0xFF, b"\0\0\0")
        for index, message in enumerate(packet.messages):
            length = message.length(LAYOUT_Y)
            field_length = packet.length_override.get(index, length)
            nanoseconds = message.timestamp - seconds * NS_PER_SECOND
            if not 0 <= nanoseconds < NS_PER_SECOND:
                raise ValueError("venue Y packet spans a second boundary")
            nanoseconds = packet.nanoseconds_override.get(index, nanoseconds)
            body += struct.pack(
                "<BBHIIIiI", message.msg_type, field_length & 0xFF, 0, nanoseconds & MASK32,
                message.instrument & MASK32, message.seq & MASK32, message.price,
                message.quantity & MASK32,
            ) + _filler(length - Y_MESSAGE_MIN)
    payload = header + body
    if packet.truncate:
        payload = payload[:-packet.truncate]
    return payload


def parse_venue_payload(layout, payload):
    """Return (packet_seq, [Message]) or raise FrameError('malformed', ...)."""
    def bad(reason):
        return FrameError("malformed", reason)

    if layout == LAYOUT_X:
        if len(payload) < X_HEADER:
            raise bad("short venue header")
        packet_seq, count, _ = struct.unpack(">IHH", payload[:X_HEADER])
        position, minimum, seconds = X_HEADER, X_MESSAGE_MIN, 0
    else:
        if len(payload) < Y_HEADER:
            raise bad("short venue header")
        packet_seq, seconds, count = struct.unpack("<IIB", payload[:9])
        position, minimum = Y_HEADER, Y_MESSAGE_MIN
    if count == 0 or count > COUNT_MAX:
        raise bad(f"message count {count}")

    messages = []
    while position < len(payload):
        if layout == LAYOUT_X:
            if position + 2 > len(payload):
                raise bad("message runs past the payload")
            length = int.from_bytes(payload[position:position + 2], "big")
        else:
            if position + 2 > len(payload):
                raise bad("message runs past the payload")
            length = payload[position + 1]
        if length < minimum or length > MESSAGE_MAX:
            raise bad(f"message length {length}")
        if position + length > len(payload):
            raise bad("message runs past the payload")
        chunk = payload[position:position + length]
        if layout == LAYOUT_X:
            _, msg_type, _, instrument, seq, timestamp, price, quantity = struct.unpack(
                ">HBBIIQiI", chunk[:28])
        else:
            msg_type, _, _, nanoseconds, instrument, seq, price, quantity = struct.unpack(
                "<BBHIIIiI", chunk[:24])
            if nanoseconds >= NS_PER_SECOND:
                raise bad(f"nanoseconds {nanoseconds}")
            timestamp = seconds * NS_PER_SECOND + nanoseconds
        messages.append(Message(msg_type, instrument, seq, timestamp, price, quantity,
                                length - minimum))
        position += length
    if len(messages) != count:
        raise bad(f"count {count} for {len(messages)} messages")
    return packet_seq, messages


# 36-byte record

RECORD_FORMAT = ">BBBBQIIiIIBBH"


@dataclass(frozen=True)
class Record:
    kind: int = KIND_UPDATE
    flags: int = 0
    line: int = 0
    msg_type: int = 0
    timestamp: int = 0
    instrument: int = 0
    seq: int = 0
    price: int = 0
    quantity: int = 0
    packet_seq: int = 0
    msg_index: int = 0
    reserved: int = 0
    hold: int = 0

    def pack(self):
        return struct.pack(
            RECORD_FORMAT, self.kind, self.flags, self.line, self.msg_type,
            self.timestamp & MASK64, self.instrument & MASK32, self.seq & MASK32,
            _signed32(self.price), self.quantity & MASK32, self.packet_seq & MASK32,
            self.msg_index, self.reserved, min(self.hold, 0xFFFF),
        )

    def hex(self):
        return self.pack().hex()

    def key(self):
        """Merge order key: timestamp, packet sequence, message index, line."""
        return (self.timestamp, self.packet_seq, self.msg_index, self.line)

    def venue(self):
        return line_venue(self.line)

    def without_hold(self):
        return replace(self, hold=0)

    def describe(self):
        kind = {0: "update", 1: "gap", 2: "reset", 3: "heartbeat",
                4: "snapshot"}.get(self.kind, str(self.kind))
        return (f"{kind} line {self.line} instrument {self.instrument} seq {self.seq} "
                f"ts {self.timestamp} flags {self.flags:#04x} price {self.price} "
                f"quantity {self.quantity} packet {self.packet_seq}/{self.msg_index}")


def _signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def unpack_record(data):
    if len(data) != RECORD_BYTES:
        raise ValueError(f"record is {len(data)} bytes, expected {RECORD_BYTES}")
    return Record(*struct.unpack(RECORD_FORMAT, data))


def record_from_hex(text):
    return unpack_record(bytes.fromhex(text.strip()))


def gap_notice(line, timestamp, instrument, first, length, reason):
    return Record(kind=KIND_GAP, line=line, timestamp=timestamp, instrument=instrument,
                  seq=first & MASK32, price=_signed32(length), quantity=reason)


RESET_NOTICE = Record(kind=KIND_RESET)


def read_records(path):
    with open(path) as handle:
        return [record_from_hex(text) for text in handle if text.strip()]


def write_records(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write(record.hex() + "\n")


# output frames

SHARD_HEADER = 8


@dataclass
class ShardAddress:
    src_mac: int
    dst_mac: int
    src_ip: int
    dst_ip: int
    src_port: int
    dst_port: int


def build_output_frame(address, shard, shard_seq, records, identification=0):
    payload = struct.pack(">IHBB", shard_seq & MASK32, len(records), shard, 0)
    payload += b"".join(record.pack() for record in records)
    spec = UdpFrame(address.dst_mac, address.src_mac, address.src_ip, address.dst_ip,
                    address.src_port, address.dst_port, payload, ttl=1,
                    identification=identification, dont_fragment=True)
    return build_frame(spec)


@dataclass
class OutputFrame:
    shard_seq: int
    shard: int
    records: list
    parsed: ParsedFrame


def parse_output_frame(frame):
    """Check one shard frame; raise ValueError naming the first fault."""
    if not fcs_good(frame):
        raise ValueError("bad FCS")
    body = frame[:-4]
    if len(body) < 14 + 20 + 8 + SHARD_HEADER:
        raise ValueError(f"frame of {len(frame)} bytes is too short")
    if int.from_bytes(body[12:14], "big") != ETHERTYPE_IPV4:
        raise ValueError("EtherType is not IPv4")
    ip = body[14:]
    if ip[0] != 0x45:
        raise ValueError(f"IP version/IHL byte {ip[0]:#04x}")
    if ip_checksum(ip[:20]) != 0:
        raise ValueError("IPv4 header checksum")
    total_length, _, flags = struct.unpack("!HHH", ip[2:8])
    if ip[8] != 1:
        raise ValueError(f"TTL {ip[8]}")
    if ip[9] != 17:
        raise ValueError(f"protocol {ip[9]}")
    if flags != 0x4000:
        raise ValueError(f"IP flags {flags:#06x}, expected DF only")
    src_port, dst_port, udp_length, udp_checksum = struct.unpack("!HHHH", ip[20:28])
    if udp_checksum != 0:
        raise ValueError("UDP checksum is not 0")
    if total_length != 20 + udp_length or total_length > len(ip):
        raise ValueError(f"lengths IP {total_length} UDP {udp_length}")
    payload = ip[28:20 + udp_length]
    shard_seq, count, shard, reserved = struct.unpack(">IHBB", payload[:SHARD_HEADER])
    if not 1 <= count <= FRAME_RECORDS_MAX:
        raise ValueError(f"record count {count}")
    if reserved != 0:
        raise ValueError("shard header reserved byte is not 0")
    if len(payload) != SHARD_HEADER + RECORD_BYTES * count:
        raise ValueError(f"payload of {len(payload)} bytes for {count} records")
    if len(body) > MIN_FRAME_NO_FCS and len(body) != 14 + total_length:
        raise ValueError("bytes after the UDP payload")
    records = [unpack_record(payload[SHARD_HEADER + RECORD_BYTES * index:
                                     SHARD_HEADER + RECORD_BYTES * (index + 1)])
               for index in range(count)]
    parsed = ParsedFrame(int.from_bytes(body[0:6], "big"), int.from_bytes(body[6:12], "big"),
                         int.from_bytes(ip[12:16], "big"), int.from_bytes(ip[16:20], "big"),
                         src_port, dst_port, ip[8], 0, flags, bytes(payload))
    return OutputFrame(shard_seq, shard, records, parsed)


# frame files: TIME_NS HEX [LEAD_HEX] a line

def read_frames(path, leads=None, cut=False):
    """Read TIME_NS HEX [LEAD_HEX | CUT] lines. The leads that a line gives, the bytes
    sent in place of the preamble and SFD, go into the dictionary LEADS by frame index.
    A line ending in CUT is a frame that ended with TX_ER; it is left out, or with
    cut=True every frame comes with its flag."""
    frames = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split()
            if len(parts) not in (2, 3):
                raise ValueError(f"{path}:{number}: expected TIME_NS HEX [LEAD_HEX | CUT]")
            flagged = len(parts) == 3 and parts[2] == "CUT"
            if len(parts) == 3 and not flagged:
                if leads is None:
                    raise ValueError(f"{path}:{number}: a lead is given but not read")
                leads[len(frames)] = bytes.fromhex(parts[2])
            if cut:
                frames.append((int(parts[0]), bytes.fromhex(parts[1]), flagged))
            elif not flagged:
                frames.append((int(parts[0]), bytes.fromhex(parts[1])))
    return frames


def write_frames(path, frames, leads=None):
    leads = leads or {}
    with open(path, "w") as handle:
        for index, (time_ns, frame, *cut) in enumerate(frames):
            lead = f" {leads[index].hex()}" if index in leads else ""
            flag = " CUT" if cut and cut[0] else ""
            handle.write(f"{int(time_ns)} {frame.hex()}{lead}{flag}\n")


PREAMBLE = bytes([0x55] * 7 + [0xD5])


def lead_ok(lead):
    """True when the bytes ahead of a frame are 0x55 up to an SFD that ends them."""
    return lead[-1:] == b"\xd5" and set(lead[:-1]) <= {0x55}


def frame_wire_ns(frame_length, ppm=0.0):
    """Time on the RGMII pins from the first preamble byte to the last FCS byte."""
    return (8 + frame_length) * TX_BYTE_NS / (1.0 + ppm * 1e-6)
