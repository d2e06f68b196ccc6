# Frame classifier of the tests on short frames

import struct
import zlib

import pytest

from conftest import Rejected, classify_frame, ip_value, udp_frame, venue_x_payload

GROUP = (ip_value("239.1.1.1"), 30001)
PAYLOAD = venue_x_payload(7, [(0x41, 70001, 1, 1_000, 5, 1, 12)])


def runt(keep, good_fcs=True):
    """The first KEEP bytes of a good frame, with an FCS over them."""
    body = udp_frame(GROUP[0], GROUP[1], PAYLOAD)[:keep]
    fcs = zlib.crc32(body) ^ (0 if good_fcs else 1)
    return body + struct.pack("<I", fcs)


def category(frame):
    try:
        classify_frame(frame, [GROUP], 0)
    except Rejected as error:
        return error.category
    return "accepted"


# The input-frame rules set no minimum length: a short frame with a good FCS is
# filtered when it ends before the UDP port, and malformed after it.
@pytest.mark.parametrize("keep, good_fcs, want", [
    (40, False, "fcs"),
    (10, True, "filtered"),
    (30, True, "filtered"),
    (37, True, "filtered"),
    (38, True, "malformed"),
    (48, True, "malformed"),
])
def test_runt(keep, good_fcs, want):
    assert category(runt(keep, good_fcs)) == want


def test_whole_frame_is_accepted():
    assert category(udp_frame(GROUP[0], GROUP[1], PAYLOAD)) == "accepted"
