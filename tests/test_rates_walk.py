# Latency checks of release 1.2 on small synthetic traces

import os
import shutil
import subprocess
import sys

import pytest

from conftest import (KIND_UPDATE, ROOT, X_CODES, ip_value, record_bytes, shard_frame, udp_frame,
                      venue_x_payload)
from gmd_model import formats

SCRIPT = os.path.join(ROOT, "scripts", "release", "rates.py")
CASES = os.path.join(ROOT, "tests", "cases", "rates")

# Times of the traces in tests/cases/rates: the packet of both records starts at 20 us on
# line 0, the records are accepted at 30.0 and 30.1 us, and one frame carries both at 35 us
PACKET_START_NS = 20_000
ACCEPTED_NS = (30_000, 30_100)
FRAME_START_NS = 35_000
INSTRUMENTS = (101, 102)
PACKET_SEQ = 7
SHARD = 1
# Latency less the fixed part of the pipeline: each record's hold leaves 300 ns of its wait
LEFT_NS = 300


def session(folder, trace, deferred=()):
    """A session folder around one of the traces: the input packet, the captured frame with both
    records and their holds, and the session's time zero."""
    messages = [(X_CODES["modify"], instrument, 1, 1_797_000_000_000_000_000 + index, 5, 6, 4)
                for index, instrument in enumerate(INSTRUMENTS)]
    frame = udp_frame(ip_value("239.1.1.1"), 30001, venue_x_payload(PACKET_SEQ, messages))
    end = PACKET_START_NS + formats.frame_wire_ns(len(frame))
    os.makedirs(os.path.join(folder, "captured"))
    for line in range(4):
        with open(os.path.join(folder, f"line{line}.frames"), "w") as handle:
            if line == 0:
                handle.write(f"{PACKET_START_NS} {frame.hex()}\n")
    records = []
    for index, instrument in enumerate(INSTRUMENTS):
        hold = round((ACCEPTED_NS[index] - end - LEFT_NS) * 90 / 1000)
        records.append(record_bytes(kind=KIND_UPDATE, flags=formats.FLAG_DEFERRED if index in deferred else 0,
                                    line=0, msg_type=X_CODES["modify"], timestamp=1, instrument=instrument,
                                    seq=1, packet_seq=PACKET_SEQ, msg_index=index, hold=hold))
    for shard in range(4):
        with open(os.path.join(folder, "captured", f"shard{shard}.frames"), "w") as handle:
            if shard == SHARD:
                handle.write(f"{FRAME_START_NS} {shard_frame(shard, 0, records).hex()}\n")
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write("tb: session time zero at 0.000 us\n")
    shutil.copy(os.path.join(CASES, trace), os.path.join(folder, "engine.trace"))


def judge(folder):
    result = subprocess.run([sys.executable, SCRIPT, folder], capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def run(tmp_path, trace, deferred=()):
    folder = str(tmp_path / trace.split(".")[0])
    session(folder, trace, deferred)
    return judge(folder)


# Each new check passes on the good traces and fails on its bad one
@pytest.mark.parametrize("trace, deferred, passes, messages", [
    ("on_time.trace", (), True,
     ["the trace carries every cause and event of release 1.2: PASS",
      "latency, 1.2 definition, updates without a listed cause, max 1887 ns against 2000 ns: PASS"]),
    ("walker.trace", (1,), True,
     ["| deferred, behind the records ahead in its own run | 1 |",
      "no update is written late behind another instrument's walk, 0 are: PASS"]),
    ("no_header.trace", (), False,
     ["missing a same-key wait (k), a pool-full wait (o), a wait for reserved room (m), a wait for a "
      "free walk context (q), walker writes into reserved entries (f), open walks (v), block openings (n), "
      "MAC waits on a reserved entry (u): FAIL",
      "no MAC waits on a reserved entry, the probe gives no RESERVED_WAITS line or u trace: FAIL"]),
    ("no_cause.trace", (), False,
     ["every late queue write has a listed cause of release 1.2, 1 without one: FAIL",
      "latency, 1.2 definition, updates without a listed cause, max 4887 ns against 2000 ns: FAIL",
      "spread, 1.2 definition, updates without a listed cause, 3000 ns against 100 ns: FAIL"]),
    ("behind_walk.trace", (), False,
     ["no update is written late behind another instrument's walk, 1 are: FAIL"]),
    ("no_walks.trace", (), False,
     ["no update is written late behind another instrument's walk, the probe traces no walks: FAIL"]),
    ("behind_run.trace", (), False,
     ["no update is written late behind another instrument's walk, 1 are: FAIL",
      "| on arrival, sequencer in a release run on another shard | 1 |"]),
    ("reserved_wait.trace", (), False,
     ["no MAC waits on a reserved entry, 9 cycles: FAIL"]),
    ("walker_slow.trace", (1,), True,
     ["0 of 2 updates were written, or for a walker record had its block opened, more than 2 cycles",
      "| 1.2 definition, deferred | 1 | 1878 | 1878 |"]),
    ("walker_open_late.trace", (1,), False,
     ["every late queue write has a listed cause of release 1.2, 1 without one: FAIL",
      "| 1.2 definition, deferred | 1 | 3077 | 3077 |"]),
    ("walker_open_wait.trace", (1,), True,
     ["| deferred, block opened late, behind a wait for a free walk context | 1 | 1199 |",
      "latency, 1.2 definition, updates without a listed cause, max 1887 ns against 2000 ns: PASS"]),
    ("insert_train.trace", (0,), False,
     ["| on arrival, behind a train of pending-list inserts | 1 | 3009 | 0 | 0 | 0 | 0 | 0 | 1 | no |",
      "every late queue write has a listed cause of release 1.2, 1 without one: FAIL",
      "latency, 1.2 definition, updates without a listed cause, max 4887 ns against 2000 ns: FAIL"]),
    ("far_stream.trace", (), True,
     ["| on arrival, behind a probe stream of 16 reads or more | 1 | 3009 | 0 | 0 | 0 | 0 | 0 | 1 | yes |",
      "latency, 1.2 definition, updates without a listed cause, max 1887 ns against 2000 ns: PASS"]),
    ("walker_no_open.trace", (1,), False,
     ["FAIL cannot read the session: walker record at 34400.000 ns on shard 1 has no block opening "
      "before it"]),
])
def test_checks(tmp_path, trace, deferred, passes, messages):
    code, output = run(tmp_path, trace, deferred)
    assert (code == 0) == passes, output
    for message in messages:
        assert message in output


# A late write inside a wait of release 1.2 is put down to that wait and excused
@pytest.mark.parametrize("kind, cause", [
    ("k", "on arrival, behind a same-key wait"),
    ("o", "on arrival, behind a pool-full wait"),
    ("m", "on arrival, behind a wait for reserved room"),
    ("q", "on arrival, behind a wait for a free walk context"),
])
def test_listed_waits(tmp_path, kind, cause):
    code, output = run(tmp_path, f"wait_{kind}.trace")
    assert code == 0, output
    assert f"| {cause} | 1 | 3009 |" in output
    assert "no update is written late behind another instrument's walk, 0 are: PASS" in output
    assert "latency, 1.2 definition, updates without a listed cause, max 1887 ns" in output


# The 1.1 figure leaves the engine wait out and is reported only
def test_both_definitions(tmp_path):
    _, output = run(tmp_path, "no_cause.trace")
    assert "| 1.1 definition, queueing from the release time, all updates | 2 | 1878 | 1878 |" in output
    assert "| 1.2 definition, queueing from the queue write, all updates | 2 | 1887 | 4887 |" in output
    assert "1.1 definition, reported and not judged: max 1878 ns, spread 0 ns" in output


# A probe line with the counter stands in for the u trace
def test_reserved_waits_counter(tmp_path):
    folder = str(tmp_path / "counter")
    session(folder, "no_header.trace")
    with open(os.path.join(folder, "sim.log"), "a") as handle:
        handle.write("probe: RESERVED_WAITS 0\n")
    code, output = judge(folder)
    assert "no MAC waits on a reserved entry, 0 cycles: PASS" in output
    assert "MAC waits on a reserved entry (u)" not in output
    assert code != 0


# A trace line of an unknown kind cannot be judged
def test_unknown_line(tmp_path):
    folder = str(tmp_path / "unknown")
    session(folder, "on_time.trace")
    with open(os.path.join(folder, "engine.trace"), "a") as handle:
        handle.write("z 1.0 2.0\n")
    code, output = judge(folder)
    assert code != 0
    assert "FAIL cannot read the session: unknown engine trace line: z 1.0 2.0" in output
