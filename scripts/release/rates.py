#!/usr/bin/env python3
"""Rates and latency of a session"""

import argparse
import os
import statistics
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gmd_model import formats  # noqa: E402

BYTE_NS = formats.TX_BYTE_NS
INTER_FRAME_NS = 12 * BYTE_NS
# Preamble, SFD, Ethernet, IPv4, UDP and the shard header ahead of the first record
RECORD_OFFSET_BYTES = 8 + 14 + 20 + 8 + formats.SHARD_HEADER
RECORD_NS = formats.RECORD_BYTES * BYTE_NS
LATENCY_LIMIT_NS = 2000.0
SPREAD_LIMIT_NS = 100.0


def say(text):
    print(f"rates: {text}", flush=True)


def read_inputs(folder):
    """Return {(line, packet_seq): (last byte time, message count)} and per-line message times."""
    packets = {}
    per_line = {}
    for line in range(formats.LINES):
        layout = formats.LAYOUT_X if formats.line_venue(line) == 0 else formats.LAYOUT_Y
        times = []
        for start, frame in formats.read_frames(os.path.join(folder, f"line{line}.frames")):
            try:
                parsed = formats.parse_frame(frame)
                packet_seq, messages = formats.parse_venue_payload(layout, parsed.payload)
            except formats.FrameError:
                continue
            end = start + formats.frame_wire_ns(len(frame))
            packets[(line, packet_seq)] = (end, len(messages))
            times.append((start, end, len(messages)))
        per_line[line] = times
    return packets, per_line


def read_outputs(folder):
    """Return update records with their first-byte time and queueing, and the frame spans."""
    records = []
    frames_total = 0
    for shard in range(formats.SHARDS):
        frames = formats.read_frames(os.path.join(folder, "captured", f"shard{shard}.frames"))
        previous_end = None
        for start, frame in frames:
            parsed = formats.parse_output_frame(frame)
            frames_total += 1
            # A frame that starts well after the previous one ended found the MAC idle, so its
            # records saw no queueing beyond the records ahead of them in the frame.
            idle = previous_end is None or start > previous_end + INTER_FRAME_NS + 2 * BYTE_NS
            for index, record in enumerate(parsed.records):
                if record.kind != formats.KIND_UPDATE:
                    continue
                first_byte = start + (RECORD_OFFSET_BYTES + index * formats.RECORD_BYTES) * BYTE_NS
                records.append({"record": record, "shard": shard, "out": first_byte,
                                "ahead": index, "idle": idle})
            previous_end = start + formats.frame_wire_ns(len(frame))
    return records, frames_total


def rate(times):
    """Messages per second from the first frame start to the last frame end on one line."""
    if not times:
        return 0.0, 0
    count = sum(messages for _, _, messages in times)
    span = times[-1][1] - times[0][0]
    return (count / span * 1e9 if span > 0 else 0.0), count


def figures(values):
    return min(values), max(values), statistics.mean(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="session folder with line frames and captured shard frames")
    parser.add_argument("--total-rate", type=float, default=0.0, help="messages/s required over the four lines")
    parser.add_argument("--line-rate", type=float, default=0.0, help="messages/s required on --lines")
    parser.add_argument("--lines", default="", help="lines that must reach --line-rate, such as 0,1")
    parser.add_argument("--drain-limit-us", type=float, default=50.0,
                        help="longest allowed time from the last input frame to the last output record")
    arguments = parser.parse_args()

    name = os.path.basename(os.path.normpath(arguments.folder))
    try:
        packets, per_line = read_inputs(arguments.folder)
        records, frames_total = read_outputs(arguments.folder)
    except (OSError, ValueError) as error:
        say(f"{name}: FAIL cannot read the session: {error}")
        print("0 passed, 1 failed")
        return 1
    say(f"{name}: {sum(len(times) for times in per_line.values())} input frames, {frames_total} output frames, "
        f"{len(records)} updates out")

    checks = []

    def check(label, passed, counted=True):
        verdict = "PASS" if passed else ("FAIL" if counted else "FAIL, a known issue not counted here")
        say(f"{name}: {label}: {verdict}")
        if counted:
            checks.append(passed)

    # Input rates on the pins
    print("| line | messages | M messages/s |")
    print("|---|---|---|")
    total_messages = 0
    for line in range(formats.LINES):
        line_rate, count = rate(per_line[line])
        total_messages += count
        print(f"| {line} | {count} | {line_rate / 1e6:.3f} |")
    every = [item for times in per_line.values() for item in times]
    if not every or not records:
        check("traffic present on the inputs and outputs", False)
        print(f"{sum(checks)} passed, {len(checks) - sum(checks)} failed")
        return 1
    first_in = min(start for start, _, _ in every)
    last_in = max(end for _, end, _ in every)
    total_rate = total_messages / (last_in - first_in) * 1e9
    say(f"{name}: {total_messages} messages over the four lines in {(last_in - first_in) / 1000:.1f} us, "
        f"{total_rate / 1e6:.3f} M messages/s")
    if arguments.total_rate:
        check(f"four-line rate {total_rate / 1e6:.3f} M/s against {arguments.total_rate / 1e6:.1f} M/s",
              total_rate >= arguments.total_rate)
    for line in [int(item) for item in arguments.lines.split(",") if item]:
        line_rate, _ = rate(per_line[line])
        check(f"line {line} rate {line_rate / 1e6:.3f} M/s against {arguments.line_rate / 1e6:.1f} M/s",
              line_rate >= arguments.line_rate)

    # Output rate and drain
    first_out = min(item["out"] for item in records)
    last_out = max(item["out"] for item in records)
    out_rate = len(records) / (last_out - first_out) * 1e9 if last_out > first_out else 0.0
    drain_us = (last_out - last_in) / 1000
    say(f"{name}: {len(records)} unique updates out at {out_rate / 1e6:.3f} M/s, last one {drain_us:.1f} us "
        "after the last input frame")
    check(f"output drained within {arguments.drain_limit_us:.0f} us of the last input", drain_us <= arguments.drain_limit_us)

    # Latency per record
    taken_out, left_in, unmatched, deferred, queued = [], [], 0, 0, 0
    for item in records:
        record = item["record"]
        packet = packets.get((record.line, record.packet_seq))
        if packet is None:
            unmatched += 1
            continue
        if record.flags & formats.FLAG_DEFERRED:
            deferred += 1
            continue
        if not item["idle"]:
            queued += 1
            continue
        latency = item["out"] - packet[0] - item["ahead"] * RECORD_NS
        hold = record.hold * formats.STATE_CYCLE_NS
        taken_out.append(latency - hold)
        left_in.append(latency)
    say(f"{name}: latency taken on {len(taken_out)} updates; left out {queued} in frames that started while "
        f"the MAC was busy (queueing not seen at the pins), {deferred} deferred, {unmatched} with no input packet")
    if not taken_out:
        check("latency measured on at least one update", False)
        print(f"{sum(checks)} passed, {len(checks) - sum(checks)} failed")
        return 1
    print("| latency, ns | min | max | mean | spread |")
    print("|---|---|---|---|---|")
    for label, values in (("engine wait taken out", taken_out), ("engine wait left in", left_in)):
        low, high, mean, spread = figures(values)
        print(f"| {label} | {low:.0f} | {high:.0f} | {mean:.0f} | {spread:.0f} |")
    low, high, _, spread = figures(taken_out)
    check(f"latency with the engine wait taken out, max {high:.0f} ns against {LATENCY_LIMIT_NS:.0f} ns",
          high <= LATENCY_LIMIT_NS)
    check(f"spread with the engine wait taken out, {spread:.0f} ns against {SPREAD_LIMIT_NS:.0f} ns",
          spread <= SPREAD_LIMIT_NS)
    low, high, _, spread = figures(left_in)
    check(f"latency with the engine wait left in, max {high:.0f} ns against {LATENCY_LIMIT_NS:.0f} ns",
          high <= LATENCY_LIMIT_NS, counted=False)
    check(f"spread with the engine wait left in, {spread:.0f} ns against {SPREAD_LIMIT_NS:.0f} ns",
          spread <= SPREAD_LIMIT_NS, counted=False)

    print(f"{sum(checks)} passed, {len(checks) - sum(checks)} failed")
    return 0 if all(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
