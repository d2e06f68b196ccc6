# Invariant checker on snapshot records

import pytest

from gmd_model import checker, formats
from gmd_model.formats import FLAG_DEFERRED, FLAG_FIRST, KIND_SNAPSHOT, Record

INSTRUMENT = 77


def update(seq, flags=0, timestamp=None, index=0):
    return Record(line=0, msg_type=0x4D, timestamp=timestamp or 1_000 * seq, instrument=INSTRUMENT,
                  seq=seq, price=seq, quantity=1, packet_seq=seq, msg_index=index, flags=flags)


def snapshot(seq, timestamp=None, packet=None, index=3, flags=0):
    return Record(kind=KIND_SNAPSHOT, line=0, msg_type=0x53, timestamp=timestamp or 1_000 * seq + 500,
                  instrument=INSTRUMENT, seq=seq, price=-1, quantity=5,
                  packet_seq=seq if packet is None else packet, msg_index=index, flags=flags)


def notice(first, length, reason, timestamp=1):
    return formats.gap_notice(0, timestamp, INSTRUMENT, first, length, reason)


def violations(records):
    findings = checker.Findings(log=lambda text: None)
    shards = [[(position, record) for position, record in enumerate(records)], [], [], []]
    checker.check_sequences(shards, findings)
    checker.check_order(shards, findings)
    return sorted(findings.violations)


# A gap declared by the timer, the snapshot that recovers 4 to 7, and the run behind it
GOOD = [update(1, FLAG_FIRST), notice(2, 1, formats.GAP_TIMER, 3_000), update(3, FLAG_DEFERRED),
        notice(4, 4, formats.GAP_SNAPSHOT, 7_500), snapshot(7), update(8, FLAG_DEFERRED),
        update(9)]


def test_recovery_passes():
    assert violations(GOOD) == []


def test_snapshot_equal_to_expected_passes():
    records = GOOD[:3] + [snapshot(3, timestamp=3_600), update(4)]
    assert violations(records) == []


def test_deferred_run_may_follow_the_snapshot():
    assert violations(GOOD[:6]) == []


@pytest.mark.parametrize("case, records, invariant", [
    ("snapshot sent as an update repeats a sequence",
     GOOD[:3] + [update(3, timestamp=3_600, index=3), update(4)], "consecutive sequences"),
    ("snapshot message also sent as an update",
     GOOD[:5] + [Record(**{**snapshot(7).__dict__, "kind": formats.KIND_UPDATE, "seq": 8})],
     "no message twice"),
    ("wrong S after a snapshot notice", GOOD[:4] + [snapshot(6)] + GOOD[5:],
     "snapshot after notice"),
    ("update where the notice promised the snapshot", GOOD[:4] + GOOD[5:],
     "snapshot after notice"),
    ("flushed record sent after the snapshot", GOOD[:5] + [update(6, FLAG_DEFERRED)] + GOOD[5:],
     "consecutive sequences"),
    ("flushed record sent before the notice", GOOD[:3] + [update(4)] + GOOD[3:],
     "consecutive sequences"),
    ("snapshot without its notice", GOOD[:3] + [snapshot(7)] + GOOD[5:], "snapshot sequence"),
    ("snapshot with the FIRST flag", GOOD[:4] + [snapshot(7, flags=FLAG_FIRST)] + GOOD[5:],
     "snapshot flags"),
    ("snapshot out of timestamp order", GOOD[:4] + [snapshot(7, timestamp=500)] + GOOD[5:],
     "timestamp order"),
    ("snapshot sent twice", GOOD[:5] + [snapshot(7)] + GOOD[5:], "no message twice"),
])
def test_catches(case, records, invariant):
    found = violations(records)
    print(f"{case}: {found}")
    assert invariant in found
