#!/usr/bin/env python3
"""Stimulus and checks for the decoder testbench."""

import argparse
import json
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "rx"))
import frames as f  # noqa: E402

GROUP = (0xEF020201, 31000, 1)
GROUPS = [GROUP, (0, 0, 0), (0, 0, 0), (0, 0, 0)]
CASE_GAP = 120
KIND_SNAPSHOT = 4
SECOND = 1_766_300_000
BASE_NS = SECOND * f.NS_PER_SECOND


def parse(payload, line, layout, offset):
    """Records, snapshot count and verdict of one venue payload."""
    n = len(payload)
    header = 8 if layout == 0 else 12
    if n < header:
        return None
    if layout == 0:
        packet_seq, count = struct.unpack_from(">IH", payload)
    else:
        packet_seq, seconds, count = struct.unpack_from("<IIB", payload)
    if not 1 <= count <= 64:
        return None
    records = []
    snapshots = 0
    position = header
    index = 0
    while position < n:
        if index == count or position + 2 > n:
            return None
        if layout == 0:
            length = struct.unpack_from(">H", payload, position)[0]
            minimum = 28
        else:
            length = payload[position + 1]
            minimum = 24
        if length < minimum or length > 255 or position + length > n:
            return None
        if layout == 0:
            _, msg_type, _, instrument, seq, venue, price, quantity = struct.unpack_from(
                ">HBBIIQII", payload, position)
            heartbeat, snapshot = f.X_HEARTBEAT, f.X_SNAPSHOT
        else:
            msg_type, _, _, ns, instrument, seq, price, quantity = struct.unpack_from(
                "<BBHIIIII", payload, position)
            if ns >= f.NS_PER_SECOND:
                return None
            venue = seconds * f.NS_PER_SECOND + ns
            heartbeat, snapshot = f.Y_HEARTBEAT, f.Y_SNAPSHOT
        if msg_type == snapshot:
            snapshots += 1
        kind = KIND_SNAPSHOT if msg_type == snapshot else 3 if msg_type == heartbeat else 0
        records.append(struct.pack(">BBBBQIIIIIBBH", kind, 0, line, msg_type,
                                   (venue - offset) & f.MASK64, instrument, seq, price,
                                   quantity, packet_seq, index, 0, 0).hex())
        position += length
        index += 1
    if index != count:
        return None
    return {"seq": packet_seq, "records": records, "snapshots": snapshots}


def frame_for(payload, corrupt=False, **options):
    return f.with_fcs(f.udp_frame(payload, GROUP[0], GROUP[1], **options), corrupt)


def msgs(count, start_seq=100, types=None, extra=12, layout=0, step_ns=1500):
    out = []
    for i in range(count):
        t = types[i % len(types)] if types else (ord("A") if layout == 0 else 0x01)
        out.append(f.Message(t, 5000 + i, start_seq + i, BASE_NS + 123_456_789 + i * step_ns,
                             price=1000 - 7 * i, quantity=10 + i, extra=bytes(extra)))
    return out


def x(seq, messages, **options):
    return f.x_packet(seq, messages, **options)


def y(seq, messages, seconds=SECOND, **options):
    return f.y_packet(seq, seconds, messages, **options)


def directed_cases():
    """Named cases: config (line, layout, offset) and a list of items."""
    cases = []

    def case(name, config, *items):
        cases.append((name, config, list(items)))

    x_config = (0, 0, 0)
    y_config = (2, 1, 0)
    case("venue X updates", x_config, frame_for(x(1, msgs(3))))
    case("venue X offset", (1, 0, 37_000), frame_for(x(2, msgs(2))))
    case("venue X negative offset", (1, 0, (-25_000) & f.MASK64), frame_for(x(3, msgs(2))))
    case("venue X offset wraps", (0, 0, f.MASK64 - 5), frame_for(x(4, msgs(1))))
    case("venue Y minimum messages", (2, 1, 40_000), frame_for(y(5, msgs(4, extra=0, layout=1))))
    case("venue Y long messages", (3, 1, 3), frame_for(y(6, msgs(3, extra=100, layout=1))))
    case("venue Y last second of 32 bits", y_config,
         frame_for(y(7, [f.Message(0x02, 9, 1, 0xFFFF_FFFF * f.NS_PER_SECOND + 999_999_999)],
                     seconds=0xFFFF_FFFF)))
    case("venue Y nanoseconds at the limit", y_config,
         frame_for(y(8, msgs(2, layout=1, extra=0), nanoseconds=[999_999_999, 0])))
    case("venue X heartbeat", x_config,
         frame_for(x(9, msgs(1, types=[f.X_HEARTBEAT], extra=0))))
    case("venue Y heartbeat", y_config,
         frame_for(y(10, msgs(1, types=[f.Y_HEARTBEAT], layout=1))))
    case("venue X snapshot messages", x_config,
         frame_for(x(11, msgs(5, types=[ord("A"), f.X_SNAPSHOT, f.X_SNAPSHOT, ord("T")]))))
    case("venue Y snapshot messages", y_config,
         frame_for(y(12, msgs(4, types=[f.Y_SNAPSHOT, 0x03], layout=1))))
    case("64 messages", x_config, frame_for(x(13, msgs(64, extra=0))))
    case("64 snapshot messages", y_config,
         frame_for(y(14, msgs(64, types=[f.Y_SNAPSHOT], layout=1, extra=0))))
    case("message count 0", x_config, frame_for(x(15, msgs(1), count=0)))
    case("message count 65", y_config, frame_for(y(16, msgs(1, layout=1), count=65)))
    case("message count above 255", x_config, frame_for(x(17, msgs(1), count=257)))
    case("count above the messages", x_config, frame_for(x(18, msgs(2), count=3)))
    case("count below the messages", y_config, frame_for(y(19, msgs(3, layout=1), count=2)))
    case("venue X length 27", x_config, frame_for(x(20, msgs(2, extra=0), lengths=[28, 27])))
    case("venue Y length 23", y_config,
         frame_for(y(21, msgs(2, layout=1, extra=0), lengths=[23, 24])))
    case("venue X length above 255", x_config,
         frame_for(x(22, msgs(1, extra=0), lengths=[256 + 28])))
    case("message runs past the payload", x_config,
         frame_for(x(23, msgs(2, extra=4), lengths=[32, 60])))
    case("payload ends inside the header", x_config, frame_for(x(24, [])[:6]))
    case("nanoseconds of one second", y_config,
         frame_for(y(25, msgs(2, layout=1), nanoseconds=[5, 1_000_000_000])))
    case("empty UDP payload", x_config, frame_for(b""))
    case("bad FCS", x_config, frame_for(x(26, msgs(2)), corrupt=True))
    case("padding after the payload", y_config, frame_for(y(27, msgs(1, layout=1, extra=0)),
                                                          padding=14))
    case("packet gaps", x_config, ("reset", 3),
         *[frame_for(x(seq, msgs(1))) for seq in (40, 41, 43, 44, 42)],
         frame_for(x(45, msgs(1)), corrupt=True),
         frame_for(x(46, msgs(1), count=0)),
         frame_for(x(47, msgs(1))))
    case("packet sequence wraps", y_config, ("reset", 3),
         *[frame_for(y(seq, msgs(1, layout=1))) for seq in (0xFFFF_FFFE, 0xFFFF_FFFF, 0, 1)])
    case("back-to-back with the minimum gap", x_config,
         *[(frame_for(x(60 + i, msgs(1 + i % 3, extra=0))), {"gap": 12, "preamble": 7})
           for i in range(8)])
    case("venue Y back-to-back", y_config,
         *[(frame_for(y(70 + i, msgs(1 + i % 2, layout=1, extra=0))), {"gap": 12})
           for i in range(8)])
    case("reset inside a packet header", x_config, ("cut", frame_for(x(80, msgs(3))), 60, 4),
         frame_for(x(90, msgs(2))))

    # Change the offset and then the layout inside a packet, each taking effect
    # from the next packet
    case("offset change inside a packet", (1, 0, 1000),
         ("change", frame_for(x(110, msgs(3))), 8 + 42 + 40, (1, 0, 987_654_321)),
         frame_for(x(111, msgs(2))))
    case("layout change inside a packet", (2, 1, 500),
         ("change", frame_for(y(112, msgs(2, layout=1))), 8 + 42 + 5, (2, 0, 500)),
         frame_for(x(113, msgs(2))))

    # Cut the packet at payload byte 65, after message 0 (bytes 8 to 47) has left
    cut_payload = x(95, msgs(3))
    case("reset after the first record", x_config,
         ("cut", frame_for(cut_payload), 8 + 42 + 65, 4,
          parse(cut_payload, 0, 0, 0)["records"][:1]),
         frame_for(x(100, msgs(2))))
    return cases


def random_payload(rng, layout, seq):
    count = rng.randrange(1, 9)
    heartbeat = f.X_HEARTBEAT if layout == 0 else f.Y_HEARTBEAT
    snapshot = f.X_SNAPSHOT if layout == 0 else f.Y_SNAPSHOT
    types = [rng.choice([ord("A") if layout == 0 else 1, heartbeat, snapshot, 0x7F])
             for _ in range(count)]
    messages = [f.Message(types[i], rng.getrandbits(32), rng.getrandbits(32),
                          BASE_NS + rng.randrange(f.NS_PER_SECOND),
                          rng.getrandbits(31), rng.getrandbits(32),
                          extra=bytes(rng.randrange(0, 30))) for i in range(count)]
    fault = rng.randrange(10)
    options = {}
    if fault == 1:
        options["count"] = rng.choice([0, count - 1, count + 1, 65])
    elif fault == 2:
        lengths = [None] * count
        lengths[rng.randrange(count)] = rng.randrange(10, 40)
        options["lengths"] = lengths
    elif fault == 3 and layout == 1:
        nanoseconds = [None] * count
        nanoseconds[rng.randrange(count)] = rng.choice([1_000_000_000, 0xFFFF_FFFF])
        options["nanoseconds"] = nanoseconds
    body = x(seq, messages, **options) if layout == 0 else y(seq, messages, **options)
    if fault == 4:
        body = body[:rng.randrange(1, len(body))]
    elif fault == 5:
        body += bytes(rng.randrange(1, 5))
    return body


def random_cases(rng, count):
    cases = []
    for number in range(count):
        layout = rng.randrange(2)
        config = (rng.randrange(4), layout, rng.getrandbits(64) if rng.randrange(2) else 0)
        items = []
        seq = rng.getrandbits(32)
        for _ in range(rng.randrange(4, 12)):
            seq = (seq + rng.choice([1, 1, 1, 2, 0, -1])) & 0xFFFF_FFFF
            items.append((frame_for(random_payload(rng, layout, seq), corrupt=rng.randrange(15) == 0),
                          {"gap": rng.choice([12, 12, 20])}))
        cases.append((f"random packets {number}", config, items))
    return cases


def generate(out, seed):
    rng = random.Random(seed)
    cases = directed_cases() + random_cases(rng, 40)
    lines = [f"G {g} {a:08x} {p:04x} {e}" for g, (a, p, e) in enumerate(GROUPS)]
    expected = []
    seq_last = None
    for number, (name, config, items) in enumerate(cases):
        line, layout, offset = config
        lines.append(f"L {line} {layout} {offset:016x}")
        lines.append(f"M {number}")
        packets = []
        counters = []
        stray = []
        for item in items:
            if isinstance(item, tuple) and item[0] == "reset":
                lines.append(f"X {item[1]}")
                seq_last = None
                continue
            if isinstance(item, tuple) and item[0] == "cut":
                _, frame, split, length = item[:4]
                stray += item[4] if len(item) > 4 else []
                cycles = [f"D {v} {e} {d:02x}" for v, e, d in f.gmii_cycles(frame)]
                lines += cycles[:split] + [f"X {length}"] + cycles[split:]
                seq_last = None
                continue
            change = None
            if isinstance(item, tuple) and item[0] == "change":
                _, frame, split, change = item
                options = {}
            else:
                frame, options = item if isinstance(item, tuple) else (item, {})
            cycles = [f"D {v} {e} {d:02x}" for v, e, d in
                      f.gmii_cycles(frame, preamble=options.get("preamble", 7),
                                    gap=options.get("gap", 12))]
            if change:
                cycles.insert(split, "L {} {} {:016x}".format(*change))
            lines += cycles
            mac = f.mac_outcome(frame, GROUPS)
            counters += mac["counters"]
            if mac["end"] is None:
                continue
            parsed = parse(bytes.fromhex(mac["payload"]), line, layout, offset) \
                if mac["last"] else None
            good = bool(mac["end"]) and parsed is not None
            if mac["end"] and parsed is None:
                counters.append("malformed")
            packets.append({"good": good, "seq": parsed["seq"] if good else None,
                            "records": parsed["records"] if good else None})
            if good:
                counters += ["snapshot"] * parsed["snapshots"]
                if seq_last is not None and parsed["seq"] != (seq_last + 1) & 0xFFFF_FFFF:
                    counters.append("packet_gap")
                seq_last = parsed["seq"]
            if change:
                line, layout, offset = change
        lines += ["D 0 0 00"] * CASE_GAP
        expected.append({"name": name, "packets": packets, "counters": sorted(counters),
                         "stray": stray})
    expected.append({"name": "agreement with the reference model",
                     "disagreements": cross_check(cases)})
    (out / "stimulus.txt").write_text("\n".join(lines) + "\n")
    (out / "expected.json").write_text(json.dumps(expected, indent=1))
    print(f"decode: wrote {len(expected)} cases, {len(lines)} stimulus lines")


def cross_check(cases):
    """Compare the payload verdicts and records with the reference model."""
    formats = f.reference_formats()
    if formats is None:
        return ["model/gmd_model/formats.py cannot be imported"]
    problems = []
    compared = 0
    for name, (line, layout, offset), items in cases:
        for item in items:
            if isinstance(item, tuple) and item[0] in ("reset", "cut"):
                continue
            if isinstance(item, tuple) and item[0] == "change":
                frame = item[1]
            else:
                frame = item[0] if isinstance(item, tuple) else item
            mac = f.mac_outcome(frame, GROUPS)
            if not mac["end"] or not mac["last"]:
                continue
            payload = bytes.fromhex(mac["payload"])
            ours = parse(payload, line, layout, offset)
            try:
                packet_seq, messages = formats.parse_venue_payload(layout, payload)
            except formats.FrameError:
                theirs = None
            else:
                heartbeat = f.X_HEARTBEAT if layout == 0 else f.Y_HEARTBEAT
                theirs = {"seq": packet_seq, "records": [], "snapshots": 0}
                for index, m in enumerate(messages):
                    kind = 3 if m.msg_type == heartbeat else 0
                    if formats.message_class(layout, m.msg_type) == "snapshot":
                        theirs["snapshots"] += 1
                        kind = KIND_SNAPSHOT
                    theirs["records"].append(struct.pack(
                        ">BBBBQIIIIIBBH", kind, 0, line, m.msg_type,
                        (m.timestamp - offset) & f.MASK64, m.instrument, m.seq,
                        m.price & 0xFFFF_FFFF, m.quantity, packet_seq, index, 0, 0).hex())
            compared += 1
            if ours != theirs:
                problems.append(f"{name}: verdict or records differ from the model")
    print(f"decode: compared {compared} payloads with the reference model, {len(problems)} differ")
    return problems


def split_events(path):
    cases = {}
    current = None
    finished = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "M":
            current = int(words[1])
            cases[current] = []
        elif words[0] == "T":
            finished = True
        elif current is None:
            raise ValueError(f"event before the first case: {line}")
        else:
            cases[current].append(words)
    if not finished:
        raise ValueError("simulation did not reach the end of the stimulus")
    return cases


def observe(events):
    """Packets with their records, counters and spacing faults of one case."""
    packets = []
    counters = []
    faults = []
    pending = []
    stray = []
    for words in events:
        if words[0] == "R":
            pending.append(words[1])
        elif words[0] == "X":
            stray += pending
            pending = []
        elif words[0] == "K":
            packets.append({"good": words[1] == "1", "seq": int(words[2], 16),
                            "count": int(words[3]), "records": pending})
            pending = []
        elif words[0] == "C":
            counters.append(words[1])
        elif words[0] == "F":
            faults.append(" ".join(words[1:]))
        else:
            raise ValueError(f"unknown event {' '.join(words)}")
    return packets, stray + pending, sorted(counters), faults


def compare(case, events):
    packets, stray, counters, faults = observe(events)
    problems = list(faults)
    want = case["packets"]
    if len(packets) != len(want):
        problems.append(f"{len(packets)} packet ends, expected {len(want)}")
    for number, (got, exp) in enumerate(zip(packets, want)):
        if got["good"] != exp["good"]:
            problems.append(f"packet {number}: good {got['good']}, expected {exp['good']}")
        if got["count"] != len(got["records"]):
            problems.append(f"packet {number}: packet_records {got['count']} "
                            f"but {len(got['records'])} records")
        if exp["good"]:
            if got["seq"] != exp["seq"]:
                problems.append(f"packet {number}: seq {got['seq']:08x}, expected {exp['seq']:08x}")
            for index, (a, b) in enumerate(zip(got["records"], exp["records"])):
                if a != b:
                    problems.append(f"packet {number} record {index}:\n       got  {a}\n"
                                    f"       want {b}")
            if len(got["records"]) != len(exp["records"]):
                problems.append(f"packet {number}: {len(got['records'])} records, "
                                f"expected {len(exp['records'])}")
    if stray != case["stray"]:
        problems.append(f"{len(stray)} records without a packet end, expected {len(case['stray'])}")
    if counters != case["counters"]:
        problems.append(f"counters {counters} != {case['counters']}")
    return problems


def check(out):
    expected = json.loads((out / "expected.json").read_text())
    try:
        observed = split_events(out / "events.txt")
    except (OSError, ValueError) as problem:
        print(f"decode: cannot read the events: {problem}")
        print(f"0 passed, {len(expected)} failed")
        return 1
    passed = failed = 0
    for number, case in enumerate(expected):
        if "disagreements" in case:
            problems = case["disagreements"]
        elif number not in observed:
            problems = ["no events logged"]
        else:
            try:
                problems = compare(case, observed[number])
            except (ValueError, KeyError) as problem:
                problems = [str(problem)]
        if problems:
            failed += 1
            print(f"FAIL {case['name']}")
            for p in problems[:6]:
                print(f"     {p}")
        else:
            passed += 1
            print(f"pass {case['name']}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.action == "generate":
        generate(args.folder, args.seed)
        return 0
    return check(args.folder)


if __name__ == "__main__":
    sys.exit(main())
