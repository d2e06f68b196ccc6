#!/usr/bin/env python3
"""Rates, backlog, drain and latency of a session"""

import argparse
import bisect
import os
import re
import statistics
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gmd_model import formats  # noqa: E402

BYTE_NS = formats.TX_BYTE_NS
INTER_FRAME_NS = 12 * BYTE_NS
# Preamble, SFD, Ethernet, IPv4, UDP and the shard header ahead of the first record
RECORD_OFFSET_BYTES = 8 + 14 + 20 + 8 + formats.SHARD_HEADER
HEADER_NS = RECORD_OFFSET_BYTES * BYTE_NS
RECORD_NS = formats.RECORD_BYTES * BYTE_NS
LATENCY_LIMIT_NS = 2000.0
SPREAD_LIMIT_NS = 100.0
STATE_CLOCK_MHZ = 90.0
# A probe stream this long belongs to a key far from home (specification, Fixed release delay)
FAR_READS = 16


def say(text):
    print(f"rates: {text}", flush=True)


def read_inputs(folder):
    """Return {(line, packet_seq): packet end} and per-line (start, end, updates) of update frames."""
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
            packets.setdefault((line, packet_seq), end)
            # Snapshot messages are engine load like updates
            updates = sum(formats.message_class(layout, message.msg_type) in ("update", "snapshot")
                          for message in messages)
            if updates:
                times.append((start, end, updates))
        per_line[line] = times
    return packets, per_line


def read_outputs(folder):
    """Return update records with their first-byte time, frame start and place in the frame."""
    records = []
    frames_total = 0
    for shard in range(formats.SHARDS):
        frames = formats.read_frames(os.path.join(folder, "captured", f"shard{shard}.frames"))
        previous_end = None
        for start, frame in frames:
            parsed = formats.parse_output_frame(frame)
            frames_total += 1
            # A frame that starts well after the previous one ended found the MAC idle
            idle = previous_end is None or start > previous_end + INTER_FRAME_NS + 2 * BYTE_NS
            for index, record in enumerate(parsed.records):
                if record.kind not in (formats.KIND_UPDATE, formats.KIND_SNAPSHOT):
                    continue
                first_byte = start + (RECORD_OFFSET_BYTES + index * formats.RECORD_BYTES) * BYTE_NS
                records.append({"record": record, "shard": shard, "out": first_byte,
                                "frame": start, "ahead": index, "idle": idle})
            previous_end = start + formats.frame_wire_ns(len(frame))
    return records, frames_total


def read_probe(folder):
    """Probe lines of sim.log, the session time zero in ns, and the reorder samples by line."""
    lines, zero, samples = [], None, {}
    with open(os.path.join(folder, "sim.log"), errors="replace") as handle:
        for text in handle:
            found = re.match(r"tb: session time zero at ([0-9.]+) us", text)
            if found:
                zero = float(found.group(1)) * 1000
            found = re.match(r"probe: reorder line (\d+) every 10 us:(.*)", text)
            if found:
                samples[int(found.group(1))] = [int(item) for item in found.group(2).split()]
            elif text.startswith("probe:"):
                lines.append(text.rstrip())
    return lines, zero, samples


# Trace line kinds that the rate probe of release 1.1 writes, for a trace without a header
PROBE_KINDS_1_1 = frozenset("aerwbspx")
# Waits of release 1.2, each a listed cause of a late queue write, and what the checks
# of release 1.2 read besides: walker writes into reserved entries (f), open walks (v) and
# the stays of a MAC waiting on a reserved entry (u)
WAIT_KINDS = {"k": "a same-key wait", "o": "a pool-full wait", "m": "a wait for reserved room",
              "q": "a wait for a free walk context"}
WALK_KINDS = {"f": "walker writes into reserved entries", "v": "open walks",
              "n": "block openings", "u": "MAC waits on a reserved entry"}


def read_trace(path, zero):
    """Acceptance, queue-write and releasing-operation acceptance times in session ns, keyed by
    (line, packet_seq, index), and the engine events that can hold a record back.

    An optional first line "h KINDS" names the line kinds that the probe writes, so that a
    kind with no line is known to have not happened. Without it the probe is taken to write
    the kinds of release 1.1. The kinds of release 1.2 are:
    f TIME AGE SHARD KIND LINE PACKET_SEQ INDEX FLAGS, a record that the walker writes into its
    reserved entry, AGE cycles after the acceptance of the operation that asked for the walk;
    k, o, m or q START END, a stay of the sequencer in a same-key wait, a pool-full wait, a wait
    for reserved room or a wait for a free walk context; v START END SHARD VENUE INSTRUMENT, an
    open walk from its request to its completion; n TIME SHARD, a block of SHARD opening as its
    marker leaves the engine's delay queue; u START END SHARD, a stay of a MAC waiting on a
    reserved entry. Each walker record is given the opening of its shard's block before it and
    the request of its shard's walk before it, which is when the sequencer emitted the marker."""
    accepted, written, released_by = {}, {}, {}
    events = {"emitted": {}, "shard": {}, "deferred": set(), "runs": [], "reprobes": [], "expiries": [],
              "streams": [], "blocked": [], "walker": set(), "walks": [], "reserved_waits": [],
              "opens": {}, "fills": {}, "opened": {}, "marker": {}, "kinds": PROBE_KINDS_1_1}
    events.update({kind: [] for kind in WAIT_KINDS})
    with open(path) as handle:
        for number, text in enumerate(handle):
            parts = text.split()
            if not parts:
                continue
            if parts[0] == "h" and number == 0:
                events["kinds"] = frozenset("".join(parts[1:]))
            elif parts[0] == "a":
                key = (int(parts[2]), int(parts[3]), int(parts[4]))
                accepted.setdefault(key, float(parts[1]) - zero)
            elif parts[0] == "e":
                key = (int(parts[3]), int(parts[4]), int(parts[5]))
                age_ns = int(parts[2]) * 1000.0 / STATE_CLOCK_MHZ
                released_by.setdefault(key, float(parts[1]) - zero - age_ns)
                events["emitted"].setdefault(key, float(parts[1]) - zero)
            elif parts[0] == "r" and int(parts[3]) in (formats.KIND_UPDATE, formats.KIND_SNAPSHOT):
                key = (int(parts[4]), int(parts[5]), int(parts[6]))
                written.setdefault(key, float(parts[1]) - zero)
                events["shard"].setdefault(key, int(parts[2]))
                if int(parts[7]) & formats.FLAG_DEFERRED:
                    events["deferred"].add(key)
            elif parts[0] == "f":
                if int(parts[4]) not in (formats.KIND_UPDATE, formats.KIND_SNAPSHOT):
                    continue
                key = (int(parts[5]), int(parts[6]), int(parts[7]))
                time = float(parts[1]) - zero
                released_by.setdefault(key, time - int(parts[2]) * 1000.0 / STATE_CLOCK_MHZ)
                events["emitted"].setdefault(key, time)
                written.setdefault(key, time)
                events["shard"].setdefault(key, int(parts[3]))
                events["walker"].add(key)
                events["fills"].setdefault(key, (time, int(parts[3])))
                if int(parts[8]) & formats.FLAG_DEFERRED:
                    events["deferred"].add(key)
            elif parts[0] in WAIT_KINDS:
                events[parts[0]].append((float(parts[1]) - zero, float(parts[2]) - zero))
            elif parts[0] == "v":
                events["walks"].append((float(parts[1]) - zero, float(parts[2]) - zero, int(parts[3]),
                                        (int(parts[4]), int(parts[5]))))
            elif parts[0] == "n":
                events["opens"].setdefault(int(parts[2]), []).append(float(parts[1]) - zero)
            elif parts[0] == "u":
                events["reserved_waits"].append((float(parts[1]) - zero, float(parts[2]) - zero,
                                                 int(parts[3])))
            elif parts[0] == "w":
                events["runs"].append((float(parts[1]) - zero, float(parts[2]) - zero))
            elif parts[0] == "b":
                events["blocked"].append((float(parts[1]) - zero, float(parts[2]) - zero))
            elif parts[0] == "s":
                events["streams"].append((float(parts[1]) - zero, float(parts[2]) - zero, int(parts[3])))
            elif parts[0] == "p":
                events["reprobes"].append(float(parts[1]) - zero)
            elif parts[0] == "x":
                events["expiries"].append(float(parts[1]) - zero)
            elif parts[0] != "r":
                raise ValueError(f"unknown engine trace line: {text.strip()}")
    place_walker_records(events)
    return accepted, written, released_by, events


def place_walker_records(events):
    """Give each walker record the opening of its block and the emission of its marker."""
    requests = {}
    for start, _, shard, _ in events["walks"]:
        requests.setdefault(shard, []).append(start)
    for times in list(requests.values()) + list(events["opens"].values()):
        times.sort()
    for key, (time, shard) in events["fills"].items():
        for name, table, what in (("opened", events["opens"], "block opening"),
                                  ("marker", requests, "walk request")):
            times = table.get(shard, [])
            before = bisect.bisect_right(times, time)
            if before == 0:
                raise ValueError(f"walker record at {time:.3f} ns on shard {shard} has no {what} before it")
            events[name][key] = times[before - 1]


DEFERRED = "deferred, behind the records ahead in its own run"
EMITTED = "on arrival, in the output queue after an emit in time"
BEHIND_WALK = "on arrival, behind another instrument's walk"
NO_CAUSE = "no cause found in the trace"


def listed(cause):
    """Whether the specification lists the cause for a late write of release 1.2: a wait of
    section Order of decisions, or keys far from home close together (section Fixed release
    delay), whose probe reads one stream serves in turn."""
    return (any(f"behind {text}" in cause for text in WAIT_KINDS.values())
            or f"probe stream of {FAR_READS} reads or more" in cause
            or f"probe streams of {FAR_READS} reads or more in all" in cause)


def overlaps(spans, taken, emitted):
    return any(start <= emitted and end >= taken for start, end in spans)


def operation_cause(taken, emitted, delay_ns, events, inserts):
    """The cause of a late write that lies in the engine's own operations: an act step waiting
    for shard-queue room, a train of pending-list inserts, a far key's probe stream or shorter
    streams that add up to as many reads, or a probe restart or a gap-timer expiry within
    RELEASE_DELAY before the record's acceptance or while it waited."""
    if overlaps(events["blocked"], taken, emitted):
        return "on arrival, its operation waiting for shard-queue room"
    if any(taken - delay_ns <= time <= taken for time in inserts):
        return "on arrival, behind a train of pending-list inserts"
    if any(start <= emitted and end >= taken and reads >= FAR_READS
           for start, end, reads in events["streams"]):
        return f"on arrival, behind a probe stream of {FAR_READS} reads or more"
    if sum(reads for start, end, reads in events["streams"]
           if start <= emitted and end >= taken) >= FAR_READS:
        return f"on arrival, behind shorter probe streams of {FAR_READS} reads or more in all"
    if any(taken - delay_ns <= time <= emitted for time in events["reprobes"]):
        return "on arrival, behind a probe restart"
    if any(taken - delay_ns <= time <= emitted for time in events["expiries"]):
        return "on arrival, behind a gap-timer expiry"
    return None


def run_contents(events, owners):
    """Each stay of the sequencer in a release run, with the shards and instruments of the
    deferred records that it emitted."""
    contents = []
    for start, end in sorted(events["runs"]):
        keys = [key for key in events["deferred"]
                if key in events["emitted"] and start <= events["emitted"][key] <= end]
        contents.append((start, end, {events["shard"][key] for key in keys},
                         {owners[key] for key in keys if key in owners}))
    return contents


def late_writes(late, released_by, events, delay_ns):
    """Each late write with its wait, its operation's acceptance and release time and its emit."""
    for key, wait in late.items():
        taken = released_by[key]
        yield key, wait, taken, taken + delay_ns, events["emitted"][key]


def late_causes(late, accepted, released_by, events, delay_ns):
    """Name what held each late record in the engine, by the rules of release 1.1: its place in
    its own release run, the sequencer busy with another operation's release run (on the
    record's shard or another), one of the engine's own operations, or the output queue after
    an emit in time."""
    runs = run_contents(events, {})
    inserts = sorted(accepted[key] for key in events["deferred"] if key in accepted)
    causes = {}
    for key, wait, taken, release, emitted in late_writes(late, released_by, events, delay_ns):
        if key in events["deferred"]:
            cause = DEFERRED
        elif emitted <= release:
            cause = EMITTED
        else:
            shards = set()
            for start, end, run_shards, _ in runs:
                if start <= emitted and end >= taken:
                    shards |= run_shards or {None}
            if shards:
                cause = ("on arrival, sequencer in a release run on its own shard"
                         if events["shard"][key] in shards
                         else "on arrival, sequencer in a release run on another shard")
            else:
                cause = operation_cause(taken, emitted, delay_ns, events, inserts) or NO_CAUSE
        causes.setdefault(cause, []).append(wait)
    return causes


def walk_causes(late, accepted, released_by, events, delay_ns, owners):
    """Name what held each late record, by the rules of release 1.2, as {cause: [(key, wait)]}.
    The sequencer held in a release run (a trace of release 1.1) is the record's own
    instrument's same-key wait when the run is its own, and a write behind another instrument's
    walk otherwise. Then come the waits of release 1.2 and the engine's own operations, of which
    only the waits and far keys' probe streams are listed causes (see listed). A record
    that none of these explain while another instrument's walk was open was written behind that
    walk. owners maps a record to its (venue, instrument).

    A record that the walker writes is late only when its block opened late, because its time in
    the open block is pending wait (specification, Latency). Its block opens when the marker
    leaves the delay queue, so the marker's emission stands for the record's own."""
    runs = run_contents(events, owners)
    inserts = sorted(accepted[key] for key in events["deferred"] if key in accepted)
    causes = {}
    for key, wait, taken, release, emitted in late_writes(late, released_by, events, delay_ns):
        own = owners.get(key)
        emitted = events["marker"].get(key, emitted)
        held = [instruments for start, end, _, instruments in runs if start <= emitted and end >= taken]
        if key in events["deferred"] and key not in events["walker"]:
            cause = DEFERRED
        elif emitted <= release:
            cause = EMITTED
        elif held:
            cause = (BEHIND_WALK if any(not instruments or instruments - {own} for instruments in held)
                     else "on arrival, behind its own instrument's release run")
        else:
            cause = next((f"on arrival, behind {text}" for kind, text in WAIT_KINDS.items()
                          if overlaps(events[kind], taken, emitted)), None)
            cause = cause or operation_cause(taken, emitted, delay_ns, events, inserts)
            if cause is None:
                other = any(start <= emitted and end >= taken and instrument != own
                            for start, end, _, instrument in events["walks"])
                cause = BEHIND_WALK if other else NO_CAUSE
        if key in events["walker"] and cause.startswith("on arrival, ") and cause != BEHIND_WALK:
            cause = "deferred, block opened late, " + cause[len("on arrival, "):]
        causes.setdefault(cause, []).append((key, wait))
    return causes


def missing_kinds(events, probe):
    """Trace kinds that the checks of release 1.2 need and the probe does not write. The
    reserved-entry waits may come instead as the probe's RESERVED_WAITS line."""
    kinds = events["kinds"]
    missing = [f"{text} ({kind})" for kind, text in WAIT_KINDS.items() if kind not in kinds]
    missing += [f"{text} ({kind})" for kind, text in WALK_KINDS.items()
                if kind not in kinds and not (kind == "u" and reserved_wait_cycles(events, probe) is not None)]
    return missing


def reserved_wait_cycles(events, probe):
    """State_clk cycles in which a MAC waited on a reserved entry, from the probe's
    RESERVED_WAITS line or the trace's u lines; None when neither is there."""
    for text in probe:
        found = re.match(r"probe: RESERVED_WAITS (\d+)", text)
        if found:
            return int(found.group(1))
    if "u" not in events["kinds"]:
        return None
    return sum(max(1, round((end - start) * STATE_CLOCK_MHZ / 1000.0))
               for start, end, _ in events["reserved_waits"])


def release_delay_cycles():
    """RELEASE_DELAY as the engine declares it."""
    with open(os.path.join(ROOT, "rtl", "engine", "gmd_engine.sv")) as handle:
        match = re.search(r"parameter int RELEASE_DELAY = (\d+)", handle.read())
    if match is None:
        raise SystemExit("rates: RELEASE_DELAY not found in gmd_engine.sv")
    return int(match.group(1))


def rate(times):
    """Updates per second from the first frame start to the last frame end on one line."""
    if not times:
        return 0.0, 0
    count = sum(updates for _, _, updates in times)
    span = times[-1][1] - times[0][0]
    return (count / span * 1e9 if span > 0 else 0.0), count


def figures(values):
    return min(values), max(values), statistics.mean(values), max(values) - min(values)


def histogram(values, width):
    """Rows of (bin start, count) for the occupied bins."""
    bins = {}
    for value in values:
        start = int(value // width) * width
        bins[start] = bins.get(start, 0) + 1
    return sorted(bins.items())


def print_histogram(label, values, width, rows=12):
    table = histogram(values, width)
    print(f"| {label}, ns | records |")
    print("|---|---|")
    if len(table) > rows:
        # Keep the fullest bins and the two tails
        fullest = sorted(table, key=lambda row: -row[1])[:rows - 2]
        table = sorted(set(fullest) | {table[0], table[-1]})
    for start, count in table:
        print(f"| {start:.0f} to {start + width:.0f} | {count} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="session folder with line frames, captured shard frames, "
                        "sim.log and engine.trace")
    parser.add_argument("--total-rate", type=float, default=0.0, help="updates/s required over the four lines")
    parser.add_argument("--line-rate", type=float, default=0.0, help="updates/s required on --lines")
    parser.add_argument("--lines", default="", help="lines that must reach --line-rate, such as 0,1")
    parser.add_argument("--engine-rate", type=float, default=0.0,
                        help="records/s that the engine must accept, from the probe")
    parser.add_argument("--max-held-percent", type=float, default=None,
                        help="most cycles, in percent of those offered, that the engine may hold the merger")
    parser.add_argument("--backlog-limit", type=int, default=None,
                        help="most records a reorder buffer may hold at any time")
    parser.add_argument("--drain-limit-us", type=float, default=50.0,
                        help="longest allowed time from the last update frame in to the last update out")
    arguments = parser.parse_args()

    name = os.path.basename(os.path.normpath(arguments.folder))
    try:
        packets, per_line = read_inputs(arguments.folder)
        records, frames_total = read_outputs(arguments.folder)
        probe, zero, samples = read_probe(arguments.folder)
        if zero is None:
            raise ValueError("sim.log gives no session time zero")
        accepted, written, released_by, events = read_trace(os.path.join(arguments.folder, "engine.trace"), zero)
    except (OSError, ValueError, IndexError) as error:
        say(f"{name}: FAIL cannot read the session: {error}")
        print("0 passed, 1 failed")
        return 1
    say(f"{name}: {sum(len(times) for times in per_line.values())} input frames with updates, "
        f"{frames_total} output frames, {len(records)} updates out, {len(accepted)} records accepted")

    checks = []

    def check(label, passed, counted=True):
        verdict = "PASS" if passed else ("FAIL" if counted else "FAIL, a known issue not counted here")
        say(f"{name}: {label}: {verdict}")
        if counted:
            checks.append(passed)

    def finish():
        print(f"{sum(checks)} passed, {len(checks) - sum(checks)} failed")
        return 0 if all(checks) else 1

    # Input rates on the pins, updates only
    print("| line | updates | M updates/s |")
    print("|---|---|---|")
    total_messages = 0
    for line in range(formats.LINES):
        line_rate, count = rate(per_line[line])
        total_messages += count
        print(f"| {line} | {count} | {line_rate / 1e6:.3f} |")
    every = [item for times in per_line.values() for item in times]
    if not every or not records:
        check("traffic present on the inputs and outputs", False)
        return finish()
    first_in = min(start for start, _, _ in every)
    last_in = max(end for _, end, _ in every)
    total_rate = total_messages / (last_in - first_in) * 1e9
    say(f"{name}: {total_messages} updates over the four lines in {(last_in - first_in) / 1000:.1f} us, "
        f"{total_rate / 1e6:.3f} M updates/s")
    if arguments.total_rate:
        check(f"four-line rate {total_rate / 1e6:.3f} M/s against {arguments.total_rate / 1e6:.1f} M/s",
              total_rate >= arguments.total_rate)
    for line in [int(item) for item in arguments.lines.split(",") if item]:
        line_rate, _ = rate(per_line[line])
        check(f"line {line} rate {line_rate / 1e6:.3f} M/s against {arguments.line_rate / 1e6:.1f} M/s",
              line_rate >= arguments.line_rate)

    # Engine figures from the probe
    for text in probe:
        print(text)
    values = {}
    for text in probe:
        found = re.match(r"probe: records into the engine ([0-9.]+) M/s", text)
        if found:
            values["engine"] = float(found.group(1)) * 1e6
        found = re.match(r"probe: held \d+ cycles, ([0-9.]+)% of the cycles offered", text)
        if found:
            values["held"] = float(found.group(1))
        found = re.match(r"probe: reorder line (\d+) peak (\d+) records, (\d+) overflow drops", text)
        if found:
            values[("peak", int(found.group(1)))] = (int(found.group(2)), int(found.group(3)))
    if arguments.engine_rate:
        engine = values.get("engine")
        check(f"records into the engine {0 if engine is None else engine / 1e6:.3f} M/s against "
              f"{arguments.engine_rate / 1e6:.1f} M/s", engine is not None and engine >= arguments.engine_rate)
    if arguments.max_held_percent is not None:
        held = values.get("held")
        check(f"engine held the merger on {held}% of the offered cycles, limit {arguments.max_held_percent}%",
              held is not None and held <= arguments.max_held_percent)

    # Backlog in the reorder buffers, the largest sample in each millisecond
    if samples:
        print("| ms | " + " | ".join(f"line {line}" for line in sorted(samples)) + " |")
        print("|---|" + "---|" * len(samples))
        length = max(len(series) for series in samples.values())
        for first in range(0, length, 100):
            row = [max(samples[line][first:first + 100], default=0) for line in sorted(samples)]
            print(f"| {first // 100} | " + " | ".join(str(value) for value in row) + " |")
    if arguments.backlog_limit is not None:
        for line in range(formats.LINES):
            peak = values.get(("peak", line))
            check(f"line {line} reorder buffer peak "
                  f"{'missing' if peak is None else f'{peak[0]} records, {peak[1]} overflow drops'}, "
                  f"limit {arguments.backlog_limit}",
                  peak is not None and peak[0] <= arguments.backlog_limit and peak[1] == 0)

    # Output rate and drain
    first_out = min(item["out"] for item in records)
    last_out = max(item["out"] for item in records)
    out_rate = len(records) / (last_out - first_out) * 1e9 if last_out > first_out else 0.0
    drain_us = (last_out - last_in) / 1000
    say(f"{name}: {len(records)} unique updates out at {out_rate / 1e6:.3f} M/s, last one {drain_us:.1f} us "
        "after the last update frame in")
    check(f"output drained within {arguments.drain_limit_us:.0f} us of the last update in",
          drain_us <= arguments.drain_limit_us)

    # Latency of every record, both ways. The pending wait of a deferred record runs from its
    # acceptance to the acceptance of the operation that releases it. Release 1.1 takes output
    # queueing from that operation's release time (its acceptance plus RELEASE_DELAY), release
    # 1.2 from the record's write into its shard-queue entry, published or not, so that a
    # record held in the engine past its release time counts in the 1.2 figure. Both run to the
    # record's first byte less the frame header and the records ahead in the frame. A record
    # that the walker writes waits in the pending list from the opening of its block to its
    # write, which release 1.2 counts as pending wait, so its output queueing starts at the
    # opening.
    delay_ns = release_delay_cycles() * 1000.0 / STATE_CLOCK_MHZ
    owners = {(item["record"].line, item["record"].packet_seq, item["record"].msg_index):
              (item["record"].venue(), item["record"].instrument) for item in records}
    late = {key: written[key] - (released_by[key] + delay_ns) for key in written if key in released_by
            and written[key] - (released_by[key] + delay_ns) > 2000.0 / STATE_CLOCK_MHZ}
    queued_from = {key: events["opened"].get(key, time) for key, time in written.items()}
    late_queued = {key: queued_from[key] - (released_by[key] + delay_ns) for key in queued_from
                   if key in released_by
                   and queued_from[key] - (released_by[key] + delay_ns) > 2000.0 / STATE_CLOCK_MHZ}
    causes = late_causes(late, accepted, released_by, events, delay_ns)
    held_by = walk_causes(late_queued, accepted, released_by, events, delay_ns, owners)
    excused = {key: cause for cause, items in held_by.items() if listed(cause) for key, _ in items}
    spec = {"on arrival": [], "deferred": []}
    queued = {"on arrival": [], "deferred": []}
    judged = []
    left_in = []
    pins = []
    missing = 0
    for item in records:
        record = item["record"]
        key = (record.line, record.packet_seq, record.msg_index)
        end = packets.get((record.line, record.packet_seq))
        if end is None or key not in accepted or key not in written or key not in released_by:
            missing += 1
            continue
        hold = record.hold * 1000.0 / STATE_CLOCK_MHZ
        deferred = bool(record.flags & formats.FLAG_DEFERRED)
        pending = released_by[key] - accepted[key] if deferred else 0.0
        queueing = item["frame"] - (released_by[key] + delay_ns) + item["ahead"] * RECORD_NS
        latency = item["out"] - end - hold - pending - queueing
        written_latency = latency + queued_from[key] - (released_by[key] + delay_ns)
        spec["deferred" if deferred else "on arrival"].append(latency)
        queued["deferred" if deferred else "on arrival"].append(written_latency)
        if key not in excused:
            judged.append(written_latency)
        left_in.append(latency + hold)
        if item["idle"] and not deferred:
            pins.append(item["out"] - end - hold - item["ahead"] * RECORD_NS)
    both = spec["on arrival"] + spec["deferred"]
    say(f"{name}: latency of {len(both)} updates ({len(spec['deferred'])} deferred), "
        f"{missing} without an input packet, acceptance or queue write")
    check("every update has its input packet, acceptance, releasing operation and queue write",
          missing == 0 and bool(both))
    if not both:
        return finish()
    print("| latency, ns | records | min | max | mean | spread |")
    print("|---|---|---|---|---|---|")
    rows = [("1.1 definition, queueing from the release time, all updates", both),
            ("1.1 definition, released on arrival", spec["on arrival"]),
            ("1.1 definition, deferred", spec["deferred"]),
            ("1.2 definition, queueing from the queue write, all updates",
             queued["on arrival"] + queued["deferred"]),
            ("1.2 definition, released on arrival", queued["on arrival"]),
            ("1.2 definition, deferred", queued["deferred"]),
            ("1.2 definition, updates without a listed cause", judged),
            ("merge hold left in, all updates", left_in),
            ("pins only, idle transmit MAC, on arrival", pins)]
    for label, series in rows:
        if series:
            low, high, mean, spread = figures(series)
            print(f"| {label} | {len(series)} | {low:.0f} | {high:.0f} | {mean:.0f} | {spread:.0f} |")

    # Records that reached the shard queue after their release time were held in the engine.
    # Release 1.1 counts that wait as output queueing, and the table of its causes is printed
    # as a report. Release 1.2 counts it in the latency, and every such record must be put
    # down to a listed cause. A walker record is late by 1.2 rules only when its block opened
    # late.
    say(f"{name}: {len(late)} of {len(written)} updates reached the shard queue more than 2 cycles after "
        f"their release time, at most {max(late.values()) if late else 0.0:.0f} ns after it")
    say(f"{name}: {len(late_queued)} of {len(written)} updates were written, or for a walker record had its "
        f"block opened, more than 2 cycles after their release time, at most "
        f"{max(late_queued.values()) if late_queued else 0.0:.0f} ns after it")
    if events["walks"]:
        longest = max(end - start for start, end, _, _ in events["walks"])
        say(f"{name}: {len(events['walks'])} walks, {len(events['walker'])} updates written by the walker, "
            f"longest walk {longest:.0f} ns from request to completion")
    bins = (0, 500, 1000, 1500, 2000, 2500)
    for title, table, rules in (("held in the engine by, 1.1 rules", causes, False),
                                ("held in the engine by, 1.2 rules",
                                 {cause: [wait for _, wait in items] for cause, items in held_by.items()}, True)):
        if not table:
            continue
        print(f"| {title} | updates | max, ns | " + " | ".join(
            f"{low} to {low + 500} ns" if low < bins[-1] else f"{low} ns and more" for low in bins)
            + (" | listed |" if rules else " |"))
        print("|---|---|---|" + "---|" * (len(bins) + rules))
        for cause, waits in sorted(table.items(), key=lambda item: -len(item[1])):
            counts = [sum(1 for wait in waits if low <= wait < low + 500 or (low == bins[-1] and wait >= low))
                      for low in bins]
            print(f"| {cause} | {len(waits)} | {max(waits):.0f} | " + " | ".join(map(str, counts))
                  + (f" | {'yes' if listed(cause) else 'no'} |" if rules else " |"))
    waits = {kind: events[kind] for kind in WAIT_KINDS if kind in events["kinds"]}
    for kind, spans in waits.items():
        cycles = sum((end - start) * STATE_CLOCK_MHZ / 1000.0 for start, end in spans)
        say(f"{name}: {WAIT_KINDS[kind]}, {len(spans)} stays, {cycles:.0f} cycles")
    missing_causes = missing_kinds(events, probe)
    check("the trace carries every cause and event of release 1.2" +
          (f", missing {', '.join(missing_causes)}" if missing_causes else ""), not missing_causes)
    behind = len(held_by.get(BEHIND_WALK, []))
    walks_traced = bool(events["kinds"] & {"v", "w"})
    check("no update is written late behind another instrument's walk, " +
          (f"{behind} are" if walks_traced else "the probe traces no walks"), walks_traced and behind == 0)
    unexplained = sum(len(items) for cause, items in held_by.items()
                      if cause != BEHIND_WALK and not listed(cause))
    check(f"every late queue write has a listed cause of release 1.2, {unexplained} without one",
          unexplained == 0)
    reserved = reserved_wait_cycles(events, probe)
    check("no MAC waits on a reserved entry, " + ("the probe gives no RESERVED_WAITS line or u trace"
                                                  if reserved is None else f"{reserved} cycles"),
          reserved == 0)

    print_histogram("1.2 definition, without a listed cause", judged or [0.0], 10)
    print_histogram("merge hold left in", left_in, 250)
    low, high, _, spread = figures(both)
    say(f"{name}: 1.1 definition, reported and not judged: max {high:.0f} ns, spread {spread:.0f} ns")
    if judged:
        low, high, _, spread = figures(judged)
    check(f"latency, 1.2 definition, updates without a listed cause, max {high:.0f} ns against "
          f"{LATENCY_LIMIT_NS:.0f} ns", bool(judged) and high <= LATENCY_LIMIT_NS)
    check(f"spread, 1.2 definition, updates without a listed cause, {spread:.0f} ns against "
          f"{SPREAD_LIMIT_NS:.0f} ns", bool(judged) and spread <= SPREAD_LIMIT_NS)
    low, high, _, spread = figures(left_in)
    check(f"latency with the merge hold and engine wait left in, max {high:.0f} ns against {LATENCY_LIMIT_NS:.0f} ns",
          high <= LATENCY_LIMIT_NS, counted=False)
    check(f"spread with the merge hold and engine wait left in, {spread:.0f} ns against {SPREAD_LIMIT_NS:.0f} ns",
          spread <= SPREAD_LIMIT_NS, counted=False)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
