# Frame, record and hash formats

import random
import struct

import pytest

from conftest import (COUNTER_ADDRESSES, GROUPS, MASK32, crc32_bitwise, ip_value,
                      record_bytes, shard_address, shard_frame, spec_hash, udp_frame,
                      venue_x_payload, venue_y_payload)
from gmd_model import formats
from gmd_model.formats import FrameError, Message, VenuePacket

GROUP_IP = ip_value("239.1.1.1")
GROUP_PORT = 30001
TABLE = [(GROUP_IP, GROUP_PORT)]


def hexbytes(text):
    return bytes.fromhex("".join(text.split()))


# checksums

def test_crc32_check_value():
    assert formats.crc32(b"123456789") == 0xCBF43926
    assert crc32_bitwise(b"123456789") == 0xCBF43926


def test_fcs_of_known_frame():
    payload = venue_x_payload(7, [(0x41, 1001, 1, 5, 10, 20, 12)])
    frame = formats.build_frame(formats.UdpFrame(
        dst_mac=formats.multicast_mac("239.1.1.1"), src_mac=0x02000A010001,
        src_ip=ip_value("10.1.0.1"), dst_ip=GROUP_IP, src_port=40001, dst_port=GROUP_PORT,
        payload=payload))
    body = frame[:-4]
    assert frame[-4:] == struct.pack("<I", crc32_bitwise(body))
    # The CRC over a frame with its FCS leaves the fixed residue.
    assert crc32_bitwise(frame) == 0x2144DF1C
    assert frame == udp_frame(GROUP_IP, GROUP_PORT, payload, src_ip=ip_value("10.1.0.1"))
    assert formats.fcs_good(frame)
    assert not formats.fcs_good(frame[:-1] + bytes([frame[-1] ^ 0x10]))


def test_ipv4_header_checksum():
    header = hexbytes("4500 0073 0000 4000 4011 0000 c0a8 0001 c0a8 00c7")
    assert formats.ip_checksum(header) == 0xB861
    assert formats.ip_checksum(header[:10] + b"\xb8\x61" + header[12:]) == 0


def test_multicast_mac():
    assert formats.multicast_mac("239.1.2.1") == 0x01005E010201
    assert formats.multicast_mac("239.129.2.1") == 0x01005E010201
    assert formats.multicast_mac("224.255.255.255") == 0x01005E7FFFFF


# record layout

def test_update_record_bytes():
    record = formats.Record(kind=0, flags=0x03, line=2, msg_type=0x4D,
                            timestamp=0x0102030405060708, instrument=0x11223344,
                            seq=0x55667788, price=-2, quantity=0x99AABBCC,
                            packet_seq=0xDDEEFF00, msg_index=0x3F, reserved=0, hold=0x1234)
    wire = hexbytes("00 03 02 4d 0102030405060708 11223344 55667788 fffffffe 99aabbcc"
                    " ddeeff00 3f 00 1234")
    assert len(wire) == 36
    assert record.pack() == wire
    assert record.hex() == wire.hex()
    assert formats.unpack_record(wire) == record
    assert formats.record_from_hex(wire.hex()) == record


def test_hold_saturates():
    assert formats.Record(hold=70_000).pack()[34:36] == b"\xff\xff"


def test_gap_notice_bytes():
    notice = formats.gap_notice(3, 0x00000A0B0C0D0E0F, 9, 100, 5, 1)
    wire = hexbytes("01 00 03 00 00000a0b0c0d0e0f 00000009 00000064 00000005 00000001"
                    " 00000000 00 00 0000")
    assert notice.pack() == wire


def test_reset_notice_bytes():
    assert formats.RESET_NOTICE.pack() == b"\x02" + bytes(35)


def test_record_is_rejected_at_wrong_length():
    with pytest.raises(ValueError):
        formats.unpack_record(bytes(35))


# venue X

X_WIRE = hexbytes(
    "01020304 0001 0000"
    " 0028 41 00 0a0b0c0d 10203040 1122334455667788 ffffffff 00000010")


def test_venue_x_payload_bytes():
    packet = VenuePacket(layout=0, packet_seq=0x01020304, messages=[
        Message(msg_type=0x41, instrument=0x0A0B0C0D, seq=0x10203040,
                timestamp=0x1122334455667788, price=-1, quantity=0x10, extra=12)])
    payload = formats.build_venue_payload(packet)
    assert len(payload) == 8 + 40
    assert payload[:36] == X_WIRE


def test_venue_x_parse():
    payload = X_WIRE + bytes(12)
    packet_seq, messages = formats.parse_venue_payload(0, payload)
    assert packet_seq == 0x01020304
    assert len(messages) == 1
    message = messages[0]
    assert (message.msg_type, message.instrument, message.seq, message.timestamp,
            message.price, message.quantity) == (
        0x41, 0x0A0B0C0D, 0x10203040, 0x1122334455667788, -1, 0x10)


# venue Y

Y_WIRE = hexbytes(
    "04030201 400b1c6b 01 000000"
    " 02 18 0000 15cd5b07 0d0c0b0a 40302010 feffffff 07000000")
Y_TIMESTAMP = 1_797_000_000 * 1_000_000_000 + 123_456_789


def test_venue_y_payload_bytes():
    packet = VenuePacket(layout=1, packet_seq=0x01020304, messages=[
        Message(msg_type=0x02, instrument=0x0A0B0C0D, seq=0x10203040, timestamp=Y_TIMESTAMP,
                price=-2, quantity=7, extra=0)])
    assert formats.build_venue_payload(packet) == Y_WIRE


def test_venue_y_parse_seconds_and_nanoseconds():
    packet_seq, messages = formats.parse_venue_payload(1, Y_WIRE)
    assert packet_seq == 0x01020304
    message = messages[0]
    assert message.timestamp == Y_TIMESTAMP
    assert (message.msg_type, message.instrument, message.seq, message.price,
            message.quantity) == (0x02, 0x0A0B0C0D, 0x10203040, -2, 7)


def test_venue_y_last_nanosecond():
    payload = venue_y_payload(5, 10, [(0x01, 1, 1, 999_999_999, 0, 0, 0)])
    _, messages = formats.parse_venue_payload(1, payload)
    assert messages[0].timestamp == 10_999_999_999


def test_venue_y_nanoseconds_out_of_range():
    payload = venue_y_payload(5, 10, [(0x01, 1, 1, 1_000_000_000, 0, 0, 0)])
    with pytest.raises(FrameError) as error:
        formats.parse_venue_payload(1, payload)
    assert error.value.category == "malformed"


def test_message_classes():
    assert [formats.message_class(0, ord(code)) for code in "AMDTHSZ"] == \
        ["update"] * 4 + ["heartbeat", "snapshot", "update"]
    assert [formats.message_class(1, code) for code in (1, 2, 3, 4, 0x10, 0x20, 0x7F)] == \
        ["update"] * 4 + ["heartbeat", "snapshot", "update"]


# payload parsing rules

def x_message(extra=0, length=None):
    body = struct.pack(">HBBIIQiI", 28 + extra if length is None else length, 0x41, 0, 1, 1, 5,
                       0, 0) + bytes(extra)
    return body


def x_header(count):
    return struct.pack(">IHH", 9, count, 0)


def y_message(extra=0, length=None):
    return struct.pack("<BBHIIIiI", 1, 24 + extra if length is None else length, 0, 5, 1, 1,
                       0, 0) + bytes(extra)


def y_header(count):
    return struct.pack("<IIB", 9, 10, count) + bytes(3)


BAD_PAYLOADS = {
    "x count zero": (0, x_header(0) + x_message()),
    "x count above 64": (0, x_header(65) + x_message() * 65),
    "x count above messages": (0, x_header(2) + x_message()),
    "x count below messages": (0, x_header(1) + x_message() * 2),
    "x length below 28": (0, x_header(1) + x_message(length=27)),
    "x message overruns": (0, x_header(1) + x_message(extra=4)[:-1]),
    "x trailing byte": (0, x_header(1) + x_message() + b"\0"),
    "x short header": (0, x_header(1)[:6]),
    "y count zero": (1, y_header(0) + y_message()),
    "y count above 64": (1, y_header(65) + y_message() * 65),
    "y count above messages": (1, y_header(2) + y_message()),
    "y length below 24": (1, y_header(1) + y_message(length=23)),
    "y message overruns": (1, y_header(1) + y_message(extra=4)[:-2]),
}


@pytest.mark.parametrize("label", sorted(BAD_PAYLOADS))
def test_malformed_payload(label):
    layout, payload = BAD_PAYLOADS[label]
    with pytest.raises(FrameError) as error:
        formats.parse_venue_payload(layout, payload)
    assert error.value.category == "malformed"


def test_sixty_four_messages_and_length_limits():
    _, messages = formats.parse_venue_payload(0, x_header(64) + x_message() * 64)
    assert len(messages) == 64
    _, messages = formats.parse_venue_payload(0, x_header(1) + x_message(extra=227))
    assert len(messages) == 1
    _, messages = formats.parse_venue_payload(1, y_header(2) + y_message() + y_message(231))
    assert len(messages) == 2


# input frame rules

GOOD_PAYLOAD = venue_x_payload(3, [(0x41, 1001, 1, 5, 10, 20, 12)])


def frame_with(**changes):
    return udp_frame(GROUP_IP, GROUP_PORT, GOOD_PAYLOAD, **changes)


def test_good_frame_parses():
    parsed = formats.parse_frame(frame_with(), TABLE)
    assert parsed.payload == GOOD_PAYLOAD
    assert (parsed.dst_ip, parsed.dst_port) == TABLE[0]


def test_padding_after_payload_is_allowed():
    payload = x_header(1)
    frame = udp_frame(GROUP_IP, GROUP_PORT, payload)
    assert len(frame) == 64 and frame[50:60] == bytes(10)
    assert formats.parse_frame(frame, TABLE).payload == payload


BAD_FRAMES = {
    "fcs": ("fcs", dict(bad_fcs=True)),
    "destination MAC": ("filtered", dict(dst_mac=0x01005E090909)),
    "EtherType": ("filtered", dict(ethertype=0x86DD)),
    "VLAN tag": ("filtered", dict(ethertype=0x8100)),
    "group address": ("filtered", dict(dst_mac=0x01005E010102)),
    "port": ("filtered", dict()),
    "version": ("malformed", dict(version_ihl=0x65)),
    "IHL": ("malformed", dict(version_ihl=0x46)),
    "protocol": ("malformed", dict(protocol=6)),
    "more fragments": ("malformed", dict(flags=0x2000)),
    "fragment offset": ("malformed", dict(flags=0x4001)),
    "IP checksum": ("malformed", dict(bad_checksum=True)),
    "IP total length": ("malformed", dict(total_length=20 + 8 + len(GOOD_PAYLOAD) + 2)),
    "UDP length": ("malformed", dict(udp_length=8 + len(GOOD_PAYLOAD) - 2)),
}


@pytest.mark.parametrize("label", sorted(BAD_FRAMES))
def test_bad_frame_category(label):
    category, changes = BAD_FRAMES[label]
    frame = frame_with(**changes)
    table = TABLE
    if label == "group address":
        frame = udp_frame(ip_value("239.1.1.2"), GROUP_PORT, GOOD_PAYLOAD)
    if label == "port":
        frame = udp_frame(GROUP_IP, GROUP_PORT + 1, GOOD_PAYLOAD)
    with pytest.raises(FrameError) as error:
        formats.parse_frame(frame, table)
    assert error.value.category == category


def test_disabled_group_entry_filters():
    frame = udp_frame(ip_value(GROUPS[1][0]), GROUPS[1][1], GOOD_PAYLOAD)
    with pytest.raises(FrameError) as error:
        formats.parse_frame(frame, TABLE)
    assert error.value.category == "filtered"


# output frames

def test_output_frame_fields():
    records = [record_bytes(kind=0, line=1, instrument=5, seq=index + 1) for index in range(3)]
    address = shard_address(2)
    frame = formats.build_output_frame(formats.ShardAddress(**address), 2, 0x01020304,
                                       [formats.unpack_record(item) for item in records])
    assert frame[:6] == address["dst_mac"].to_bytes(6, "big")
    assert frame[6:12] == address["src_mac"].to_bytes(6, "big")
    assert frame[12:14] == b"\x08\x00"
    ip = frame[14:34]
    assert ip[0] == 0x45 and ip[8] == 1 and ip[9] == 17
    assert struct.unpack(">H", ip[6:8])[0] == 0x4000
    assert formats.ip_checksum(ip) == 0
    assert struct.unpack(">HHHH", frame[34:42]) == (
        address["src_port"], address["dst_port"], 8 + 8 + 3 * 36, 0)
    assert frame[42:50] == hexbytes("01020304 0003 02 00")
    assert frame[50:50 + 108] == b"".join(records)
    assert crc32_bitwise(frame) == 0x2144DF1C


def test_full_output_frame_is_1494_bytes():
    records = [formats.Record(seq=index) for index in range(40)]
    frame = formats.build_output_frame(formats.ShardAddress(**shard_address(0)), 0, 0, records)
    assert len(frame) == 1494
    assert len(formats.parse_output_frame(frame).records) == 40


def test_output_frame_parse():
    records = [record_bytes(kind=0, line=1, instrument=5, seq=index + 1) for index in range(2)]
    parsed = formats.parse_output_frame(shard_frame(1, 77, records))
    assert (parsed.shard_seq, parsed.shard) == (77, 1)
    assert [item.pack() for item in parsed.records] == records


def rebuilt(frame, position, value):
    """Frame with one byte changed, IPv4 checksum and FCS made good again."""
    body = bytearray(frame[:-4])
    body[position] = value
    body[24:26] = b"\0\0"
    body[24:26] = struct.pack(">H", formats.ip_checksum(bytes(body[14:34])))
    return bytes(body) + struct.pack("<I", crc32_bitwise(bytes(body)))


BAD_OUTPUT = {
    "bad FCS": lambda frame: frame[:-1] + bytes([frame[-1] ^ 1]),
    "TTL 2": lambda frame: rebuilt(frame, 22, 2),
    "DF clear": lambda frame: rebuilt(frame, 20, 0),
    "UDP checksum": lambda frame: rebuilt(frame, 41, 1),
    "record count 0": lambda frame: rebuilt(frame, 47, 0),
    "record count above payload": lambda frame: rebuilt(frame, 47, 2),
    "reserved byte": lambda frame: rebuilt(frame, 49, 1),
}


@pytest.mark.parametrize("label", sorted(BAD_OUTPUT))
def test_output_frame_faults(label):
    frame = shard_frame(0, 1, [record_bytes(seq=1)])
    with pytest.raises(ValueError):
        formats.parse_output_frame(BAD_OUTPUT[label](frame))


def test_record_count_above_40():
    records = [record_bytes(seq=index) for index in range(41)]
    with pytest.raises(ValueError):
        formats.parse_output_frame(shard_frame(0, 1, records))


# key hash and sequences

HAND_KEYS = [0, 1, 2, 0x9E3779B9, 0xFFFFFFFF, 1 << 32, (1 << 33) - 1, (1 << 32) | 1001]


def test_key_hash_matches_definition():
    keys = HAND_KEYS + [random.Random(5).randrange(1 << 33) for _ in range(2000)]
    for key in keys:
        assert formats.key_hash(key) == spec_hash(key), f"key {key:#x}"


def test_key_hash_fields():
    for venue, instrument in ((0, 1001), (1, 7), (1, 0xFFFFFFFF)):
        key = formats.key_of(venue, instrument)
        assert key == (venue << 32) | instrument
        value = spec_hash(key)
        assert formats.home_slot(key) == value & 0x7FFFF
        assert formats.quotient(key) == value >> 19
        assert formats.shard_index(key) == value >> 17


def test_key_hash_is_invertible_on_a_range():
    base = 1 << 32
    values = {spec_hash(base + index) for index in range(1 << 16)}
    assert len(values) == 1 << 16
    homes = {value & 0x7FFFF for value in values}
    assert len(homes) > 40_000


@pytest.mark.parametrize("a,b", [(0, 1), (1, 0), (0xFFFFFFFF, 0), (0, 0xFFFFFFFF),
                                 (5, 5), (0, 0x7FFFFFFF), (0, 0x80000000), (0x80000000, 0),
                                 (100, 0x80000063)])
def test_seq_less(a, b):
    assert formats.seq_less(a, b) == bool(((a - b) & MASK32) >> 31)


def test_seq_diff():
    assert formats.seq_diff(1, 0xFFFFFFFF) == 2
    assert formats.seq_diff(0xFFFFFFFF, 1) == -2
    assert formats.seq_diff(70_011, 11) == 70_000


# register map

def test_counter_addresses():
    assert {name: address for name, (address, _) in formats.COUNTERS.items()} == \
        COUNTER_ADDRESSES


def test_register_addresses():
    assert (formats.REG_MERGE_WINDOW_US, formats.REG_WATERMARK_TIMEOUT_US,
            formats.REG_REORDER_TIMEOUT_US, formats.REG_GAP_TIMEOUT_US,
            formats.REG_LIST_CAP) == (0x20, 0x21, 0x22, 0x23, 0x24)
    assert (formats.REG_SHARD_INDEX, formats.REG_SHARD_DATA) == (0x30, 0x31)
    assert formats.reg_line_config(3) == 0x160
    assert (formats.reg_offset_lo(1), formats.reg_offset_hi(1)) == (0x121, 0x122)
    assert formats.reg_group_addr(2, 3) == 0x147 and formats.reg_group_port(2, 3) == 0x14B
    assert formats.reg_shard_src_mac_hi(1) == 0x220 and formats.reg_shard_ports(3) == 0x266
    assert formats.ID_VALUE == 0x474D4431 and formats.UNMAPPED_VALUE == 0xDEADBEEF


def test_register_reset_values():
    values = formats.RESET_VALUES
    assert values[0x20] == 140 and values[0x21] == 140 and values[0x22] == 25
    assert values[0x23] == 1000 and values[0x24] == 200
