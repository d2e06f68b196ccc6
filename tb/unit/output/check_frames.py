#!/usr/bin/env python3
"""Output frame check with the reference model's parser"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from gmd_model import formats  # noqa: E402


def check_shard(directory, shard):
    """Parse every captured frame of one shard; return the fault count."""
    faults = 0
    frames = formats.read_frames(os.path.join(directory, f"shard{shard}.frames"))
    with open(os.path.join(directory, f"shard{shard}.records")) as handle:
        decoded = [line.strip() for line in handle if line.strip()]
    records = []
    expected_seq = None
    restarts = 0
    for number, (time_ns, frame) in enumerate(frames):
        where = f"shard {shard} frame {number} at {time_ns} ns"
        try:
            parsed = formats.parse_output_frame(frame)
        except ValueError as error:
            print(f"FAIL {where}: {error}")
            faults += 1
            continue
        if parsed.shard != shard:
            print(f"FAIL {where}: shard header names shard {parsed.shard}")
            faults += 1

        # Accept a restart at 0 only with a reset notice first
        if parsed.shard_seq == 0 and expected_seq not in (None, 0) \
                and parsed.records[0].kind == formats.KIND_RESET:
            restarts += 1
        elif expected_seq is not None and parsed.shard_seq not in (expected_seq, expected_seq + 1):
            print(f"FAIL {where}: shard sequence {parsed.shard_seq}, expected {expected_seq}")
            faults += 1
        expected_seq = (parsed.shard_seq + 1) & formats.MASK32
        records.extend(parsed.records)

    # Compare the model's reading of each record with the testbench's
    if len(records) != len(decoded):
        print(f"FAIL shard {shard}: {len(records)} records parsed, testbench decoded {len(decoded)}")
        faults += 1
    for index, (record, text) in enumerate(zip(records, decoded)):
        if record.hex() != text:
            print(f"FAIL shard {shard} record {index}: model reads {record.describe()}")
            faults += 1
            break
    print(f"  shard {shard}: {len(frames)} frames, {len(records)} records, {restarts} restarts, "
          f"{faults} faults")
    return faults


def main(directory):
    print(f"checking frames in {directory}")
    faults = 0
    for shard in range(formats.SHARDS):
        path = os.path.join(directory, f"shard{shard}.frames")
        if not os.path.exists(path):
            print(f"FAIL {path} is missing")
            faults += 1
            continue
        faults += check_shard(directory, shard)
    print("PASS" if faults == 0 else f"FAIL: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_frames.py CAPTURE_DIRECTORY")
    sys.exit(main(sys.argv[1]))
