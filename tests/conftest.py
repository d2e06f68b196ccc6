# Model test helpers

import json
import os
import struct
import sys
import zlib

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "model")
# GMD_TEST_BUILD moves the test output, so a second run can go beside CI
BUILD = os.environ.get("GMD_TEST_BUILD", os.path.join(ROOT, "build", "tests"))

# Use the package on PYTHONPATH when there is one, so that a copy of the model can be tested.
try:
    import gmd_model
except ImportError:
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import gmd_model

MODEL_PATH = os.path.dirname(os.path.dirname(os.path.abspath(gmd_model.__file__)))

MASK32 = (1 << 32) - 1
MASK33 = (1 << 33) - 1
MASK64 = (1 << 64) - 1

# Local time loads this second at the PPS edge placed at 10 us.
SECONDS = 1_797_000_000
BASE_NS = SECONDS * 1_000_000_000
PPS_AT_NS = 10_000

KIND_UPDATE, KIND_GAP, KIND_RESET, KIND_SNAPSHOT = 0, 1, 2, 4
FIRST, DEFERRED, LATE = 0x01, 0x02, 0x80
REASONS = {"timer": 1, "list_cap": 2, "late": 3, "shard_move": 4, "timer_full": 5,
           "state_lost": 6, "snapshot": 7}


@pytest.hookimpl(tryfirst=True)
def pytest_configure(config):
    # Keep pytest's scratch folders and cache under the build tree.
    os.makedirs(BUILD, exist_ok=True)
    if not config.option.basetemp:
        config.option.basetemp = os.path.join(BUILD, "pytest")
    config._inicache["cache_dir"] = os.path.join(BUILD, "pytest-cache")


# register map, word addresses

REG_TIME_SECONDS = 0x010
REGISTERS = {
    "MERGE_WINDOW_US": 0x020,
    "WATERMARK_TIMEOUT_US": 0x021,
    "REORDER_TIMEOUT_US": 0x022,
    "GAP_TIMEOUT_US": 0x023,
    "LIST_CAP": 0x024,
    "SNAPSHOT_RECOVERY": 0x025,
}
REG_SHARD_INDEX = 0x030
REG_SHARD_DATA = 0x031


def reg_line(line, offset):
    return 0x100 + 0x20 * line + offset


def reg_shard(shard, offset):
    return 0x200 + 0x20 * shard + offset


LINE_COUNTER_NAMES = ("FRAMES", "FCS_ERRORS", "FILTERED", "MALFORMED", "PACKET_GAPS",
                      "OVERFLOW_DROPS", "REORDER_SKIPS", "MESSAGES_IN", "MESSAGES_OUT",
                      "DUPLICATES", "REFUSALS", "GAP_DISCARDS", "HEARTBEATS",
                      "SNAPSHOT_MESSAGES", "LATE", "RX_OVERSIZE", "RX_PREAMBLE_ERRORS",
                      "SNAPSHOT_DISCARDS")
GLOBAL_COUNTER_NAMES = ("TIMER_EXPIRIES", "LIST_CAPS", "POOL_FULL", "SHARD_MOVES",
                        "ECC_CORRECTED", "ECC_UNCORRECTABLE", "POOL_IN_USE", "STATE_LOSSES",
                        "RECOVERIES", "POOL_SWEPT")


def counter_addresses():
    result = {}
    for line in range(4):
        for offset, name in enumerate(LINE_COUNTER_NAMES):
            result[f"{name}_{line}"] = 0x400 + 0x20 * line + offset
    for shard in range(4):
        for offset, name in enumerate(("SHARD_RECORDS", "SHARD_NOTICES", "SHARD_FRAMES",
                                       "SHARD_ABORTS")):
            result[f"{name}_{shard}"] = 0x480 + 0x10 * shard + offset
    for offset, name in enumerate(GLOBAL_COUNTER_NAMES):
        result[name] = 0x4C0 + offset
    return result


COUNTER_ADDRESSES = counter_addresses()
PREDICTED_COUNTERS = [name for name in COUNTER_ADDRESSES
                      if not name.startswith(("SHARD_FRAMES", "SHARD_ABORTS"))]


# key hash, retyped from the package function

def spec_hash(key):
    x = (key ^ 0x0_9E37_79B9) & MASK33
    x ^= x >> 17
    x = (x + (x << 5)) & MASK33
    x ^= x >> 11
    x = (x + (x << 9)) & MASK33
    x ^= x >> 15
    x = (x + (x << 3)) & MASK33
    x ^= x >> 13
    return x


def spec_key(venue, instrument):
    return (venue << 32) | (instrument & MASK32)


def home_of(venue, instrument):
    return spec_hash(spec_key(venue, instrument)) & 0x7FFFF


def table_index_of(venue, instrument):
    return spec_hash(spec_key(venue, instrument)) >> 17


def default_shard(venue, instrument):
    return table_index_of(venue, instrument) & 3


# checksums and frames

def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def ones_complement_sum(data):
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_complement_sum(header) & 0xFFFF


def ip_value(text):
    return int.from_bytes(bytes(int(part) for part in text.split(".")), "big")


def group_mac(ip):
    return 0x01005E000000 | (ip & 0x7FFFFF)


def udp_frame(dst_ip, dst_port, payload, src_ip=0x0A010001, src_port=40001,
              src_mac=0x02000A010001, dst_mac=None, ttl=32, flags=0x4000, ident=0,
              version_ihl=0x45, protocol=17, ethertype=0x0800, total_length=None,
              udp_length=None, bad_checksum=False, bad_fcs=False, pad_to=60):
    if dst_mac is None:
        dst_mac = group_mac(dst_ip)
    if udp_length is None:
        udp_length = 8 + len(payload)
    if total_length is None:
        total_length = 20 + 8 + len(payload)
    udp = struct.pack(">HHHH", src_port, dst_port, udp_length, 0) + payload
    header = struct.pack(">BBHHHBBH", version_ihl, 0, total_length, ident, flags, ttl,
                         protocol, 0) + struct.pack(">II", src_ip, dst_ip)
    checksum = ipv4_checksum(header) ^ (0x0001 if bad_checksum else 0)
    header = header[:10] + struct.pack(">H", checksum) + header[12:]
    frame = dst_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big") + \
        struct.pack(">H", ethertype) + header + udp
    if len(frame) < pad_to:
        frame += bytes(pad_to - len(frame))
    fcs = zlib.crc32(frame) ^ (0x01 if bad_fcs else 0)
    return frame + struct.pack("<I", fcs)


def frame_end_ns(start_ns, frame):
    return start_ns + (8 + len(frame)) * 8


# venue payloads

X_CODES = {"add": 0x41, "modify": 0x4D, "delete": 0x44, "trade": 0x54, "heartbeat": 0x48,
           "snapshot": 0x53}
Y_CODES = {"add": 0x01, "modify": 0x02, "delete": 0x03, "trade": 0x04, "heartbeat": 0x10,
           "snapshot": 0x20}


def filler(length):
    return bytes((0x5A + 3 * index) & 0xFF for index in range(length))


def venue_x_payload(packet_seq, messages, session=0):
    """messages: (code, instrument, seq, timestamp, price, quantity, extra bytes)"""
    body = b""
    for code, instrument, seq, timestamp, price, quantity, extra in messages:
        body += struct.pack(">HBBIIQiI", 28 + extra, code, 0, instrument, seq,
                            timestamp & MASK64, price, quantity) + filler(extra)
    return struct.pack(">IHH", packet_seq, len(messages), session) + body


def venue_y_payload(packet_seq, seconds, messages):
    """messages: (code, instrument, seq, nanoseconds, price, quantity, extra bytes)"""
    body = b""
    for code, instrument, seq, nanoseconds, price, quantity, extra in messages:
        body += struct.pack("<BBHIIIiI", code, 24 + extra, 0, nanoseconds, instrument, seq,
                            price, quantity) + filler(extra)
    return struct.pack("<IIB", packet_seq, seconds, len(messages)) + b"\0\0\0" + body


# records

RECORD_LAYOUT = ">BBBBQIIiIIBBH"
RECORD_FIELDS = ("kind", "flags", "line", "msg_type", "timestamp", "instrument", "seq",
                 "price", "quantity", "packet_seq", "msg_index", "reserved", "hold")


def record_bytes(kind=0, flags=0, line=0, msg_type=0, timestamp=0, instrument=0, seq=0,
                 price=0, quantity=0, packet_seq=0, msg_index=0, reserved=0, hold=0):
    return struct.pack(RECORD_LAYOUT, kind, flags, line, msg_type, timestamp, instrument,
                       seq & MASK32, price, quantity, packet_seq, msg_index, reserved, hold)


def record_dict(data):
    return dict(zip(RECORD_FIELDS, struct.unpack(RECORD_LAYOUT, data)))


def read_record_file(path):
    with open(path) as handle:
        rows = [text.strip() for text in handle if text.strip()]
    for text in rows:
        assert len(text) == 72, f"{path}: record line of {len(text)} hex digits"
    return [bytes.fromhex(text) for text in rows]


def read_counter_file(path):
    values = {}
    with open(path) as handle:
        for text in handle:
            if text.strip():
                name, value = text.split()
                values[name] = int(value, 0)
    return values


# shard output frames

def shard_address(shard):
    group = ip_value(f"239.100.0.{shard + 1}")
    return {"src_mac": 0x02000A640001 + shard, "dst_mac": group_mac(group),
            "src_ip": ip_value(f"10.100.0.{shard + 1}"), "dst_ip": group,
            "src_port": 50000 + shard, "dst_port": 51000 + shard}


def shard_frame(shard, shard_seq, records, address_of=None):
    address = shard_address(shard if address_of is None else address_of)
    payload = struct.pack(">IHBB", shard_seq, len(records), shard, 0) + b"".join(records)
    return udp_frame(address["dst_ip"], address["dst_port"], payload, src_ip=address["src_ip"],
                     src_port=address["src_port"], src_mac=address["src_mac"],
                     dst_mac=address["dst_mac"], ttl=1, flags=0x4000)


def write_capture(directory, shard_records, counters, per_frame=40, repeat=None, drop=None):
    """Write captured/ from records; repeat or drop one (shard, frame)."""
    folder = os.path.join(directory, "captured")
    os.makedirs(folder, exist_ok=True)
    for shard in range(4):
        records = shard_records[shard]
        frames = []
        time_ns = 5_000
        sequence = 0
        chunks = [records[index:index + per_frame]
                  for index in range(0, len(records), per_frame)]
        for number, chunk in enumerate(chunks):
            copies = 2 if repeat == (shard, number) else 1
            for _ in range(copies):
                frame = shard_frame(shard, sequence, chunk)
                sequence += 1
                if drop != (shard, number):
                    frames.append(f"{time_ns} {frame.hex()}")
                time_ns += (len(frame) + 20) * 8
        with open(os.path.join(folder, f"shard{shard}.frames"), "w") as handle:
            handle.write("".join(text + "\n" for text in frames))
    with open(os.path.join(folder, "counters.txt"), "w") as handle:
        for name, value in counters.items():
            handle.write(f"{name} {value}\n")


def write_expected(directory, shard_records, counters):
    folder = os.path.join(directory, "expected")
    os.makedirs(folder, exist_ok=True)
    for shard in range(4):
        with open(os.path.join(folder, f"shard{shard}.records"), "w") as handle:
            handle.write("".join(record.hex() + "\n" for record in shard_records[shard]))
    with open(os.path.join(folder, "counters.txt"), "w") as handle:
        for name in PREDICTED_COUNTERS:
            handle.write(f"{name} {counters.get(name, 0)}\n")


# hand-built sessions

GROUPS = [("239.1.1.1", 30001), ("239.1.2.1", 30002), ("239.2.1.1", 31001), ("239.2.2.1", 31002)]


def venue_of(line):
    return line >> 1


def case_names():
    return sorted(name[:-5] for name in os.listdir(CASES) if name.endswith(".json"))


class HandCase:
    """A session in tests/cases/model/ and the outcome written beside it."""

    def __init__(self, name, spec=None):
        if spec is None:
            with open(os.path.join(CASES, name + ".json")) as handle:
                spec = json.load(handle)
        self.spec = spec
        self.name = name
        self.local_time = self.spec.get("local_time", True)
        self.offsets = {int(line): value for line, value in self.spec.get("offsets_ns", {}).items()}
        self.messages = {}
        self.frames = [[] for _ in range(4)]
        self.frame_lines = [0] * 4
        self.build_frames()

    def normalized(self, message):
        return BASE_NS + int(round(message["ts_us"] * 1000))

    def build_frames(self):
        for packet in self.spec["packets"]:
            lines = {int(line): at_us for line, at_us in packet["lines"].items()}
            venue = {venue_of(line) for line in lines}
            assert len(venue) == 1, f"{self.name}: packet {packet['seq']} spans venues"
            venue = venue.pop()
            for index, message in enumerate(packet["messages"]):
                message.setdefault("type", "add")
                codes = X_CODES if venue == 0 else Y_CODES
                message["code"] = codes[message["type"]]
                message["venue"] = venue
                message["packet_seq"] = packet["seq"]
                message["msg_index"] = index
                if "name" in message:
                    assert message["name"] not in self.messages, message["name"]
                    self.messages[message["name"]] = message
            for line, at_us in lines.items():
                payload = self.payload(line, venue, packet)
                group, port = GROUPS[line]
                frame = udp_frame(ip_value(group), port, payload,
                                  src_ip=ip_value(f"10.{venue + 1}.0.{line + 1}"),
                                  src_port=40001 + line, ident=packet["seq"] & 0xFFFF)
                self.frames[line].append((int(round(at_us * 1000)), frame))
                self.frame_lines[line] += 1
        for line in range(4):
            self.frames[line].sort()

    def payload(self, line, venue, packet):
        offset = self.offsets.get(line, 0)
        rows = []
        stamps = []
        for message in packet["messages"]:
            venue_time = (self.normalized(message) + offset) & MASK64
            stamps.append(venue_time)
            rows.append([message["code"], message.get("instrument", 0), message.get("seq", 0),
                         venue_time, message.get("price", 0), message.get("quantity", 0),
                         message.get("extra", 12)])
        if venue == 0:
            return venue_x_payload(packet["seq"], rows)
        seconds = stamps[0] // 1_000_000_000
        for row in rows:
            assert row[3] // 1_000_000_000 == seconds, f"{self.name}: packet spans a second"
            row[3] -= seconds * 1_000_000_000
        return venue_y_payload(packet["seq"], seconds, rows)

    # session files

    def config(self):
        writes = []
        for line in range(4):
            group, port = GROUPS[line]
            offset = self.offsets.get(line, 0) & MASK64
            enable = 0 if line in self.spec.get("disabled_lines", []) else 1
            writes += [(reg_line(line, 0), enable | (venue_of(line) << 1)),
                       (reg_line(line, 1), offset & MASK32), (reg_line(line, 2), offset >> 32),
                       (reg_line(line, 4), ip_value(group)), (reg_line(line, 8), 0x10000 | port)]
        for shard in range(4):
            address = shard_address(shard)
            writes += [(reg_shard(shard, 0), address["src_mac"] >> 32),
                       (reg_shard(shard, 1), address["src_mac"] & MASK32),
                       (reg_shard(shard, 2), address["dst_mac"] >> 32),
                       (reg_shard(shard, 3), address["dst_mac"] & MASK32),
                       (reg_shard(shard, 4), address["src_ip"]),
                       (reg_shard(shard, 5), address["dst_ip"]),
                       (reg_shard(shard, 6), (address["src_port"] << 16) | address["dst_port"])]
        for name, value in self.spec.get("registers", {}).items():
            writes.append((REGISTERS[name], value))
        if self.local_time:
            writes.append((REG_TIME_SECONDS, SECONDS))
        return writes

    def events(self):
        rows = []
        if self.local_time:
            rows.append(f"{PPS_AT_NS} pps")
        for move in self.spec.get("shard_moves", []):
            time_ns = int(move["at_us"] * 1000)
            index = table_index_of(move["venue"], move["instrument"])
            rows.append(f"{time_ns} write {REG_SHARD_INDEX:04x} {index:08x}")
            rows.append(f"{time_ns} write {REG_SHARD_DATA:04x} {self.moved_shard(move):08x}")
        for write in self.spec.get("writes", []):
            address = REGISTERS[write["register"]]
            rows.append(f"{int(write['at_us'] * 1000)} write {address:04x} {write['value']:08x}")
        rows.sort(key=lambda row: int(row.split()[0]))
        return rows

    def moved_shard(self, move):
        return (default_shard(move["venue"], move["instrument"]) + move.get("step", 1)) & 3

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        meta = {"name": f"model-{self.name}", "seed": 0,
                "duration_ns": int(self.spec["duration_us"] * 1000),
                "description": self.spec["description"], "parameters": {}}
        with open(os.path.join(directory, "session.json"), "w") as handle:
            json.dump(meta, handle, indent=1)
        with open(os.path.join(directory, "config.txt"), "w") as handle:
            for address, data in self.config():
                handle.write(f"write {address:04x} {data & MASK32:08x}\n")
        for line in range(4):
            with open(os.path.join(directory, f"line{line}.frames"), "w") as handle:
                for time_ns, frame in self.frames[line]:
                    handle.write(f"{time_ns} {frame.hex()}\n")
        with open(os.path.join(directory, "events.txt"), "w") as handle:
            handle.write("".join(row + "\n" for row in self.events()))
        return directory

    # outcome

    def shard_now(self, venue, instrument, entry):
        if "shard" in entry:
            return entry["shard"]
        for move in self.spec.get("shard_moves", []):
            if (move["venue"], move["instrument"]) == (venue, instrument) and entry.get("moved"):
                return self.moved_shard(move)
        return default_shard(venue, instrument)

    def expected_outputs(self):
        """Per shard: [(record fields without hold, hold in us or None)]."""
        shards = [[(record_dict(record_bytes(kind=KIND_RESET)), None)] for _ in range(4)]
        for entry in self.spec["expect"]["outputs"]:
            if "msg" in entry or "snap" in entry:
                message = self.messages[entry.get("msg", entry.get("snap"))]
                flags = (FIRST if "F" in entry.get("flags", "") else 0) | \
                    (DEFERRED if "D" in entry.get("flags", "") else 0)
                fields = record_dict(record_bytes(
                    kind=KIND_UPDATE if "msg" in entry else KIND_SNAPSHOT, flags=flags, line=entry["line"], msg_type=message["code"],
                    timestamp=self.normalized(message), instrument=message["instrument"],
                    seq=message["seq"], price=message.get("price", 0),
                    quantity=message.get("quantity", 0), packet_seq=message["packet_seq"],
                    msg_index=message["msg_index"]))
            else:
                message = self.messages[entry["cause"]]
                first, length, reason = entry["gap"]
                fields = record_dict(record_bytes(
                    kind=KIND_GAP, line=entry["line"], timestamp=self.normalized(message),
                    instrument=message["instrument"], seq=first, price=length,
                    quantity=REASONS[reason]))
            shard = self.shard_now(message["venue"], message["instrument"], entry)
            shards[shard].append((fields, entry.get("hold_us")))
        return shards

    def expected_records(self):
        return [[record_bytes(**fields) for fields, _ in outputs]
                for outputs in self.expected_outputs()]

    def expected_counters(self):
        counters = {name: 0 for name in PREDICTED_COUNTERS}
        for line in range(4):
            if line in self.spec.get("disabled_lines", []):
                counters[f"FILTERED_{line}"] = self.frame_lines[line]
            else:
                counters[f"FRAMES_{line}"] = self.frame_lines[line]
        for shard, outputs in enumerate(self.expected_outputs()):
            counters[f"SHARD_RECORDS_{shard}"] = sum(f["kind"] in (KIND_UPDATE, KIND_SNAPSHOT)
                                                     for f, _ in outputs)
            counters[f"SHARD_NOTICES_{shard}"] = sum(f["kind"] == KIND_GAP for f, _ in outputs)
        for name, value in self.spec["expect"]["counters"].items():
            assert name in counters, f"{self.name}: unknown counter {name}"
            counters[name] = value
        return counters


@pytest.fixture
def hand_case():
    return HandCase


@pytest.fixture(scope="session")
def build_dir():
    os.makedirs(BUILD, exist_ok=True)
    return BUILD


# input frames, parsed from the rules alone

class Rejected(Exception):
    def __init__(self, category, reason):
        super().__init__(f"{category}: {reason}")
        self.category = category


def classify_frame(frame, groups, layout):
    """Return (packet_seq, [(class, code, instrument, seq, venue_time, index)]) or raise."""
    if len(frame) > 16_384:
        raise Rejected("oversize", "longer than 16,384 bytes")
    if len(frame) < 4 or zlib.crc32(frame[:-4]) != struct.unpack("<I", frame[-4:])[0]:
        raise Rejected("fcs", "FCS")
    body = frame[:-4]

    # Read the filter fields; the rules set no minimum length, so a field that the
    # frame ends before fails its match
    def field(start, size):
        chunk = body[start:start + size]
        return int.from_bytes(chunk, "big") if len(chunk) == size else None

    ethertype, dst_ip, dst_port = field(12, 2), field(30, 4), field(36, 2)
    if ethertype != 0x0800:
        raise Rejected("filtered", "EtherType")
    if dst_ip is None or field(0, 6) != group_mac(dst_ip):
        raise Rejected("filtered", "MAC")
    if (dst_ip, dst_port) not in groups:
        raise Rejected("filtered", "group")
    ip = body[14:]
    if ip[0] != 0x45 or ip[9] != 17:
        raise Rejected("malformed", "version, IHL or protocol")
    total_length, _, flags = struct.unpack(">HHH", ip[2:8])
    if flags & 0x3FFF:
        raise Rejected("malformed", "fragment")
    if ones_complement_sum(ip[:20]) != 0xFFFF:
        raise Rejected("malformed", "checksum")
    if len(ip) < 28:
        raise Rejected("malformed", "UDP header")
    udp_length = struct.unpack(">H", ip[24:26])[0]
    if total_length != 20 + udp_length or udp_length < 8 or total_length > len(ip):
        raise Rejected("malformed", "lengths")
    return parse_venue(ip[28:20 + udp_length], layout)


def parse_venue(payload, layout):
    if layout == 0:
        if len(payload) < 8:
            raise Rejected("malformed", "header")
        packet_seq, count = struct.unpack(">IH", payload[:6])
        position, minimum, seconds = 8, 28, 0
    else:
        if len(payload) < 12:
            raise Rejected("malformed", "header")
        packet_seq, seconds, count = struct.unpack("<IIB", payload[:9])
        position, minimum = 12, 24
    if not 1 <= count <= 64:
        raise Rejected("malformed", "count")
    messages = []
    while position < len(payload):
        if position + 2 > len(payload):
            raise Rejected("malformed", "overrun")
        if layout == 0:
            length = struct.unpack(">H", payload[position:position + 2])[0]
        else:
            length = payload[position + 1]
        if length < minimum or length > 255 or position + length > len(payload):
            raise Rejected("malformed", "message length")
        chunk = payload[position:position + length]
        if layout == 0:
            _, code, _, instrument, seq, venue_time = struct.unpack(">HBBIIQ", chunk[:20])
            kind = {0x48: "heartbeat", 0x53: "snapshot"}.get(code, "update")
        else:
            code, _, _, nanoseconds, instrument, seq = struct.unpack("<BBHIII", chunk[:16])
            if nanoseconds >= 1_000_000_000:
                raise Rejected("malformed", "nanoseconds")
            venue_time = seconds * 1_000_000_000 + nanoseconds
            kind = {0x10: "heartbeat", 0x20: "snapshot"}.get(code, "update")
        messages.append((kind, code, instrument, seq, venue_time, len(messages)))
        position += length
    if len(messages) != count:
        raise Rejected("malformed", "count")
    return packet_seq, messages


def read_config_file(path):
    writes = []
    with open(path) as handle:
        for text in handle:
            if not text.strip():
                continue
            word, address, data = text.split()
            assert word == "write" and len(address) == 4 and len(data) == 8, text
            writes.append((int(address, 16), int(data, 16)))
    return writes


class LineSetup:
    """Group table, layout and offset of each line after config.txt."""

    def __init__(self, writes):
        registers = {}
        for address, data in writes:
            registers[address] = data
        self.groups, self.layouts, self.offsets, self.enabled = [], [], [], []
        for line in range(4):
            config = registers.get(reg_line(line, 0), 1 | (venue_of(line) << 1))
            self.enabled.append(bool(config & 1))
            self.layouts.append((config >> 1) & 1)
            self.offsets.append((registers.get(reg_line(line, 2), 0) << 32) |
                                registers.get(reg_line(line, 1), 0))
            table = []
            for entry in range(4):
                port = registers.get(reg_line(line, 8 + entry), 0)
                if port >> 16 & 1:
                    table.append((registers.get(reg_line(line, 4 + entry), 0), port & 0xFFFF))
            self.groups.append(table)


# Listed misses: each fails today for the reason given in known_misses_pytest.txt,
# and is marked strict so that one that starts passing is reported at once
def pytest_collection_modifyitems(config, items):
    listed = []
    path = os.path.join(os.path.dirname(__file__), "known_misses_pytest.txt")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                prefix, reason = line.split(None, 1)
                listed.append((prefix, reason))
    for item in items:
        for prefix, reason in listed:
            if item.nodeid.startswith(prefix):
                item.add_marker(pytest.mark.xfail(strict=True, reason=reason))
