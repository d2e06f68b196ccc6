# Invariant checker for captured output

import os

from . import formats, session as session_io
from .formats import (FLAG_DEFERRED, FLAG_FIRST, GAP_SNAPSHOT, KIND_GAP, KIND_RESET,
                      KIND_SNAPSHOT, KIND_UPDATE, LINES, MASK32, SHARDS)
from . import reference

SHOW = 5
HOLD_ALLOWANCE_NS = 30_000
# One output-queue drain (256 records) that the engine may wait for before it accepts.
STALL_ALLOWANCE_NS = 78_000


class Findings:
    def __init__(self, log):
        self.log = log
        self.violations = {}

    def fail(self, invariant, text):
        found = self.violations.setdefault(invariant, [])
        found.append(text)
        if len(found) <= SHOW:
            self.log(f"check: VIOLATION {invariant}: {text}")


def captured_records(directory, findings):
    """Per shard, [(frame time, record)] in capture order."""
    shards = []
    for shard in range(SHARDS):
        path = os.path.join(directory, "captured", f"shard{shard}.frames")
        if not os.path.exists(path):
            findings.fail("capture", f"{path} is missing")
            shards.append([])
            continue
        items = []
        for number, (time_ns, frame) in enumerate(formats.read_frames(path)):
            try:
                parsed = formats.parse_output_frame(frame)
            except ValueError as error:
                findings.fail("capture", f"shard {shard} frame {number}: {error}")
                continue
            items.extend((time_ns, record) for record in parsed.records)
        shards.append(items)
    return shards


def check_sequences(shards, findings):
    """Consecutive sequences per instrument, a break only after a gap notice, no update twice.

    A snapshot stands outside the sequence: it leaves with S + 1 equal to the next
    expected sequence, or straight after its own notice (F, L) with S = F + L - 1."""
    streams = {}
    for shard, items in enumerate(shards):
        for position, (time_ns, record) in enumerate(items):
            if record.kind == KIND_RESET:
                continue
            if record.kind not in (KIND_UPDATE, KIND_GAP, KIND_SNAPSHOT):
                findings.fail("record kind", f"shard {shard} record {position}: kind {record.kind}")
                continue
            key = (record.venue(), record.instrument)
            streams.setdefault(key, {}).setdefault(shard, []).append((time_ns, position, record))

    seen = set()
    messages = {}
    checked = 0
    for key, by_shard in streams.items():
        # Merge the shards of one instrument in sequence order, since a shard move lets
        # frames of two shards overlap in time. Each shard keeps its own order.
        positions = {shard: 0 for shard in by_shard}
        expected = None
        awaiting = None
        while True:
            heads = [(by_shard[shard][index], shard) for shard, index in positions.items()
                     if index < len(by_shard[shard])]
            if not heads:
                break

            def restarts(record, shard):
                # A lost instrument state restarts the instrument at a reason-6 notice,
                # which may follow a shard-move notice naming the same sequence.
                if record.kind != KIND_GAP:
                    return False
                if record.quantity == formats.GAP_STATE_LOST:
                    return True
                following = by_shard[shard][positions[shard] + 1:positions[shard] + 2]
                return record.quantity == formats.GAP_SHARD_MOVE and bool(following) and \
                    following[0][2].kind == KIND_GAP and \
                    following[0][2].quantity == formats.GAP_STATE_LOST and \
                    following[0][2].seq == record.seq

            def fits(item):
                record = item[0][2]
                if restarts(record, item[1]):
                    return True
                if awaiting is not None:
                    return record.kind == KIND_SNAPSHOT and record.seq == awaiting
                if record.kind == KIND_SNAPSHOT:
                    return expected is not None and (record.seq + 1) & MASK32 == expected
                return expected is None or record.seq == expected or \
                    (record.kind == KIND_UPDATE and record.flags & FLAG_FIRST)

            matching = [item for item in heads if fits(item)]
            (time_ns, position, record), shard = min(matching or heads, key=lambda item: item[0][0])
            positions[shard] += 1
            where = f"shard {shard} record {position}"
            name = f"instrument {record.instrument} venue {'XY'[record.venue()]}"
            if not matching and awaiting is not None:
                findings.fail("snapshot after notice",
                              f"{where}: {name}: {record.describe().split()[0]} {record.seq} "
                              f"where the snapshot notice promised snapshot {awaiting}")
            elif not matching and record.kind == KIND_SNAPSHOT:
                findings.fail("snapshot sequence",
                              f"{where}: {name}: snapshot {record.seq} where the next update "
                              f"is {expected}")
            elif not matching:
                findings.fail("consecutive sequences",
                              f"{where}: {name} sequence {record.seq} after "
                              f"{(expected - 1) & MASK32 if expected is not None else None} "
                              f"with no gap notice")

            # Each venue message leaves at most once, whatever its kind.
            if record.kind != KIND_GAP:
                message = (record.venue(), record.packet_seq, record.msg_index, record.timestamp)
                if message in messages:
                    findings.fail("no message twice", f"{where}: {record.describe()} repeats "
                                  f"{messages[message]}")
                messages[message] = record.describe()
                if record.flags & formats.FLAG_LATE:
                    findings.fail("late flag", f"{where}: LATE flag on an output record")

            if record.kind == KIND_GAP:
                expected = (record.seq + (record.price & MASK32)) & MASK32
                awaiting = (expected - 1) & MASK32 if record.quantity == GAP_SNAPSHOT else None
                continue
            if record.kind == KIND_SNAPSHOT:
                awaiting = None
                if record.flags:
                    findings.fail("snapshot flags", f"{where}: {record.describe()}")
                continue
            awaiting = None
            checked += 1
            identity = (record.venue(), record.instrument, record.seq, record.timestamp,
                        record.packet_seq, record.msg_index)
            if identity in seen:
                findings.fail("no update twice", f"{where}: {record.describe()} left twice")
            seen.add(identity)
            expected = (record.seq + 1) & MASK32
    return checked


def check_order(shards, findings):
    """Updates released on arrival in timestamp order, deferred ones right after their fill."""
    for shard, items in enumerate(shards):
        last_timestamp = None
        previous = None
        for position, (_, record) in enumerate(items):
            where = f"shard {shard} record {position}"
            if record.kind == KIND_RESET:
                last_timestamp, previous = None, None
                continue
            if record.kind == KIND_UPDATE and record.flags & FLAG_DEFERRED:
                ok = previous is not None and previous.venue() == record.venue() and \
                    previous.instrument == record.instrument and (
                        (previous.kind in (KIND_UPDATE, KIND_SNAPSHOT) and
                         (previous.seq + 1) & formats.MASK32 == record.seq) or
                        (previous.kind == KIND_GAP and
                         (previous.seq + (previous.price & formats.MASK32)) & formats.MASK32 ==
                         record.seq))
                if not ok:
                    findings.fail("deferred after fill",
                                  f"{where}: deferred {record.describe()} does not follow its fill")
            elif record.kind in (KIND_UPDATE, KIND_SNAPSHOT):
                if last_timestamp is not None and record.timestamp < last_timestamp:
                    findings.fail("timestamp order",
                                  f"{where}: timestamp {record.timestamp} after {last_timestamp}")
                last_timestamp = record.timestamp
            previous = record


def check_accounting(counters, findings):
    # The identity holds only with the engine drained, which needs an empty pool (erratum E7).
    if "POOL_IN_USE" not in counters:
        findings.fail("accounting", "counter POOL_IN_USE was not captured")
    elif counters["POOL_IN_USE"]:
        findings.fail("accounting", f"the pool holds {counters['POOL_IN_USE']} words at the "
                      "snapshot, so the engine is not drained")
    for line in range(LINES):
        try:
            incoming = counters[f"MESSAGES_IN_{line}"]
            outgoing = sum(counters[f"{name}_{line}"] for name in
                           ("MESSAGES_OUT", "DUPLICATES", "REFUSALS", "GAP_DISCARDS"))
        except KeyError as error:
            findings.fail("accounting", f"counter {error.args[0]} was not captured")
            continue
        if incoming != outgoing & formats.MASK32:
            findings.fail("accounting",
                          f"line {line}: MESSAGES_IN {incoming} but out + duplicates + refusals "
                          f"+ gap discards = {outgoing}")


def arrival_times(loaded, config):
    """Frame end time of every (line, packet sequence) in the session, first copy only."""
    arrivals = {}
    for line in range(LINES):
        layout = config.line_layout(line)
        for start, frame in loaded.frames[line]:
            try:
                parsed = formats.parse_frame(frame)
                packet_seq, _ = formats.parse_venue_payload(layout, parsed.payload)
            except formats.FrameError:
                continue
            arrivals.setdefault((line, packet_seq), start + formats.frame_wire_ns(len(frame)))
    return arrivals


def check_hold(shards, loaded, findings):
    """A dead or idle line holds a record no longer than the watermark timeout.

    The hold counts from the time the record's packet became readable, which is
    at or after its arrival at the pins, so the bound is taken from the arrival.
    """
    config = reference.Config()
    for address, data in loaded.config:
        config.write(address, data)
    timeout = config.watermark_timeout_ns
    arrivals = arrival_times(loaded, config)
    excluded = []
    for event in loaded.events:
        if event.kind == "reset" and event.args[0] in ("state", "tx"):
            sweep = int(loaded.meta.get("sweep_ns", reference.FULL_SWEEP_NS))
            excluded.append((event.time_ns - timeout, event.time_ns + event.args[1] + sweep +
                             reference.FLUSH_NS + timeout))
    updates = []
    for items in shards:
        for _, record in items:
            if record.kind in (KIND_UPDATE, KIND_SNAPSHOT):
                arrival = arrivals.get((record.line, record.packet_seq))
                if arrival is not None:
                    updates.append((record.key(), arrival, record))
    updates.sort(key=lambda item: item[0])
    latest = -float("inf")
    checked = 0
    for _, arrival, record in updates:
        latest = max(latest, arrival)
        if any(first <= arrival <= last for first, last in excluded):
            continue
        checked += 1
        # Records with smaller keys that arrived later may hold this one legitimately.
        # Records ahead of it on its own line leave within the same bound.
        bound = timeout + max(0.0, latest - arrival) + reference.ARRIVAL_NS + \
            STALL_ALLOWANCE_NS + HOLD_ALLOWANCE_NS
        hold_ns = record.hold * formats.STATE_CYCLE_NS
        if record.hold < 0xFFFF and hold_ns > bound:
            findings.fail("merge hold",
                          f"{record.describe()}: held {hold_ns / 1000:.1f} us, bound "
                          f"{bound / 1000:.1f} us")
        elif record.hold == 0xFFFF and bound < 0xFFFF * formats.STATE_CYCLE_NS:
            findings.fail("merge hold", f"{record.describe()}: hold saturated")
    return checked


def run(directory, log=print):
    findings = Findings(log)
    loaded = session_io.load(directory)
    log(f"check: session {loaded.name}")
    shards = captured_records(directory, findings)
    log(f"check: {sum(len(items) for items in shards)} records captured")

    checked = check_sequences(shards, findings)
    log(f"check: sequences and uniqueness: {checked} updates")
    check_order(shards, findings)
    log("check: timestamp order and deferred placement done")

    path = os.path.join(directory, "captured", "counters.txt")
    if os.path.exists(path):
        check_accounting(formats.read_counters(path), findings)
        log("check: per-line accounting done")
    else:
        findings.fail("accounting", f"{path} is missing")
    checked = check_hold(shards, loaded, findings)
    log(f"check: merge hold: {checked} updates")

    total = sum(len(found) for found in findings.violations.values())
    for invariant, found in findings.violations.items():
        log(f"check: {invariant}: {len(found)} violations")
    log("check: PASS" if not total else "check: FAIL")
    return findings.violations


def main(directory):
    return 1 if run(directory) else 0
