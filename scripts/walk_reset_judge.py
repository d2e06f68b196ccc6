#!/usr/bin/env python3
"""Judge a session whose state or tx reset the testbench placed inside a walk."""

import argparse
import os
import re
import shutil
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gmd_model import checker, compare, formats  # noqa: E402
from gmd_model.formats import KIND_GAP, KIND_RESET, KIND_SNAPSHOT, KIND_UPDATE, SHARDS  # noqa: E402

# A tx reset drops TX_EN in its first cycle, so the frame it cuts ends this close to it
CUT_TOLERANCE_NS = 100
SESSION_FILES = ["session.json", "config.txt", "events.txt"] + \
    [f"line{line}.frames" for line in range(formats.LINES)]


class Judgement:
    def __init__(self, log):
        self.log = log
        self.differences = []

    def fail(self, text):
        self.differences.append(text)
        self.log(f"judge: DIFF {text}")


def read_trace(path):
    """The walk and the reset as the testbench traced them."""
    trace = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if not parts:
                continue
            if parts[0] == "walk_open" and len(parts) == 8:
                trace["walk_open"] = {"time": int(parts[1]), "shard": int(parts[3]),
                                      "kind": int(parts[5])}
            elif parts[0] == "reset" and len(parts) == 9:
                trace["reset"] = {"domain": parts[1], "time": int(parts[2]), "open": int(parts[4]),
                                  "records": int(parts[6]), "entries": int(parts[8])}
            elif parts[0] in ("block_closed", "walk_done") and len(parts) == 6:
                trace[parts[0]] = {"time": int(parts[1]), "records": int(parts[3]),
                                   "entries": int(parts[5])}
            else:
                raise ValueError(f"{path}:{number}: cannot parse '{text.strip()}'")
    return trace


def judged_copy(directory, trace, judgement):
    """Link the session into judged/ and flag the frame that a tx reset cut as cut."""
    folder = os.path.join(directory, "judged")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, "captured"))
    for name in SESSION_FILES + ["expected"]:
        os.symlink(os.path.join(os.path.abspath(directory), name), os.path.join(folder, name))
    os.symlink(os.path.join(os.path.abspath(directory), "captured", "counters.txt"),
               os.path.join(folder, "captured", "counters.txt"))
    reset = trace["reset"]
    for shard in range(SHARDS):
        frames = formats.read_frames(os.path.join(directory, "captured", f"shard{shard}.frames"),
                                     cut=True)
        kept = []
        for time_ns, frame, cut in frames:
            end = time_ns + formats.frame_wire_ns(len(frame))
            try:
                formats.parse_output_frame(frame)
                whole = True
            except ValueError:
                whole = False
            if not whole and not cut and reset["domain"] == "tx" and \
                    time_ns < reset["time"] and abs(end - reset["time"]) <= CUT_TOLERANCE_NS:
                judgement.log(f"judge: shard {shard} frame at {time_ns} ns ends "
                              f"{end - reset['time']:+.0f} ns from the tx reset, cut by it")
                cut = True
            kept.append((time_ns, frame, cut))
        formats.write_frames(os.path.join(folder, "captured", f"shard{shard}.frames"), kept)
    return folder


def split_at_reset(records):
    """Records before and after the last reset notice, or None without two notices."""
    notices = [index for index, record in enumerate(records) if record.kind == KIND_RESET]
    if len(notices) != 2:
        return None
    return records[:notices[1]], records[notices[1] + 1:]


def walk_key(record):
    return (record.venue(), record.instrument)


def compare_state(shard, trace, expected, captured, judgement):
    """Before the reset the shard carries a prefix of the model's records, and the records it
    lost are the walk's own tail. After the reset it carries the model's records exactly."""
    before_expected, after_expected = expected
    before_captured, after_captured = captured
    sent = len(before_captured)
    if before_captured != before_expected[:sent]:
        index = next((index for index, (want, got) in enumerate(zip(before_expected,
                                                                   before_captured))
                      if want != got), len(before_expected))
        judgement.fail(f"shard {shard}: before the reset, record {index} is not the model's")
    lost = before_expected[sent:]
    if shard != trace["walk_open"]["shard"]:
        if lost:
            judgement.fail(f"shard {shard}: {len(lost)} records lost at the reset, none expected "
                           "away from the walk")
    elif not lost:
        judgement.fail(f"shard {shard}: the walk lost no record, so the reset was not inside it")
    else:
        keys = {walk_key(record) for record in lost}
        strays = [record for record in lost if record.kind != KIND_GAP and
                  not (record.kind == KIND_UPDATE and record.flags & formats.FLAG_DEFERRED)]
        if len(keys) != 1 or strays:
            judgement.fail(f"shard {shard}: the records lost at the reset are not the tail of "
                           f"one walk ({len(keys)} instruments, {len(strays)} records not deferred)")
        walk = 0
        key = walk_key(lost[0])
        for record in reversed(before_expected):
            if walk_key(record) != key or record.kind not in (KIND_GAP, KIND_UPDATE):
                break
            walk += 1
        written = trace["reset"]["entries"]
        judgement.log(f"judge: shard {shard}: walk of {walk} entries, {walk - len(lost)} sent "
                      f"before the reset, {len(lost)} lost, {written} in its block at the reset")
        if walk - len(lost) > written:
            judgement.fail(f"shard {shard}: {walk - len(lost)} entries of the walk were sent, "
                           f"more than the {written} in its block at the reset")
    compare_after(shard, after_expected, after_captured, 0, judgement)


def compare_tx(shard, trace, expected, captured, judgement):
    """The shard carries the model's records, less one stretch of the walk's records that the
    flush discarded: those written into the queue before the flush and not sent whole. The
    rest of the walk follows the reset notice. Returns the discarded records."""
    before_expected, after_expected = expected
    before_captured, after_captured = captured
    sent = len(before_captured) - len(before_expected)
    if sent < 0 or before_captured != before_expected + after_expected[:sent]:
        judgement.fail(f"shard {shard}: the records before the reset are not the model's "
                       f"({len(before_captured)} captured, {len(before_expected)} expected "
                       "before the model's reset)")
        return []
    skipped = len(after_expected) - len(after_captured)
    written = 0
    if shard == trace["walk_open"]["shard"]:
        written = trace["block_closed"]["entries"]
    judgement.log(f"judge: shard {shard}: {sent} records of the walk sent before the reset, "
                  f"{max(skipped - sent, 0)} discarded, {written} written before the flush")
    if skipped < sent or skipped > written:
        judgement.fail(f"shard {shard}: the reset removed records {sent} to {skipped - 1} of the "
                       f"model's records after it, but only the first {written} were written "
                       "before the flush")
        return []
    compare_after(shard, after_expected, after_captured, skipped, judgement)
    return after_expected[sent:skipped]


def compare_after(shard, expected, captured, skipped, judgement):
    """Record for record from the first record that the reset left."""
    wanted = expected[skipped:]
    for index, (want, got) in enumerate(zip(wanted, captured)):
        if want != got:
            judgement.fail(f"shard {shard} record {index} after the reset: got {got.describe()}; "
                           f"expected {want.describe()}")
            return
    if len(wanted) != len(captured):
        judgement.fail(f"shard {shard}: {len(captured)} records and notices after the reset, "
                       f"expected {len(wanted)}")
    judgement.log(f"judge: shard {shard}: {min(len(wanted), len(captured))} records and notices "
                  "compared after the reset")


def check_accounting(counters, counted, discarded, judgement):
    """MESSAGES_OUT of each line and SHARD_RECORDS and SHARD_NOTICES of each shard against the
    records sent since the counters last cleared and the records that the reset discarded."""
    out_kinds = (KIND_UPDATE, KIND_SNAPSHOT)
    for line in range(formats.LINES):
        sent = sum(record.kind in out_kinds and record.line == line
                   for records in counted for record in records)
        lost = sum(record.kind in out_kinds and record.line == line for record in discarded)
        name = f"MESSAGES_OUT_{line}"
        if name not in counters:
            judgement.fail(f"counter {name} was not captured")
        elif counters[name] != sent + lost:
            judgement.fail(f"line {line}: MESSAGES_OUT {counters[name]}, but {sent} records were "
                           f"sent and {lost} discarded by the reset")
    for shard, records in enumerate(counted):
        lost = discarded if shard == counted.walk_shard else []
        for name, kinds in ((f"SHARD_RECORDS_{shard}", out_kinds),
                            (f"SHARD_NOTICES_{shard}", (KIND_GAP,))):
            total = sum(record.kind in kinds for record in records + lost)
            if name not in counters:
                judgement.fail(f"counter {name} was not captured")
            elif counters[name] != total:
                judgement.fail(f"{name} is {counters[name]}, but {total} were sent or discarded "
                               "since the counters cleared")
    judgement.log("judge: line accounting with the reset's discards done")


class Counted(list):
    walk_shard = None


def run_checker(judged, trace, discarded, judgement):
    """The invariant checker on the whole output. A tx reset may leave one break and one
    deferred record behind its notice on the walk's shard, each at the walk's first record
    after the notice and each covered by exactly the discarded records."""
    found = checker.run(judged, log=lambda text: judgement.log(f"judge: {text}"))
    shards = checker.captured_records(judged, checker.Findings(lambda text: None))
    excused = {"consecutive sequences", "deferred after fill"}
    walk = trace["walk_open"]["shard"]
    first_after = None
    if trace["reset"]["domain"] == "tx" and discarded:
        key = walk_key(discarded[0])
        notice = max(position for position, (_, record) in enumerate(shards[walk])
                     if record.kind == KIND_RESET)
        first_after = next((position for position in range(notice + 1, len(shards[walk]))
                            if walk_key(shards[walk][position][1]) == key), None)
    for invariant, texts in found.items():
        for text in texts:
            place = re.match(r"shard (\d+) record (\d+):", text)
            if invariant in excused and first_after is not None and place and \
                    (int(place.group(1)), int(place.group(2))) == (walk, first_after):
                judgement.log(f"judge: {invariant} at the tx reset, covered by the "
                              f"{len(discarded)} discarded records: {text}")
                continue
            judgement.fail(f"invariant {invariant}: {text}")


def judge(directory, domain, log=print):
    judgement = Judgement(log)
    trace_path = os.path.join(directory, "captured", "walk_reset.txt")
    trace = read_trace(trace_path)
    needed = ["walk_open", "reset"] + (["block_closed", "walk_done"] if domain == "tx" else [])
    missing = [name for name in needed if name not in trace]
    if missing:
        raise ValueError(f"{trace_path} has no {', '.join(missing)} line")
    if trace["reset"]["domain"] != domain:
        raise ValueError(f"{trace_path} traces a {trace['reset']['domain']} reset, not {domain}")
    log(f"judge: {domain} reset at {trace['reset']['time'] / 1000:.2f} us, "
        f"walk opened on shard {trace['walk_open']['shard']} at "
        f"{trace['walk_open']['time'] / 1000:.2f} us with {trace['reset']['records']} records in "
        f"its block at the reset")
    judged = judged_copy(directory, trace, judgement)

    report = compare.Report(lambda text: judgement.log(f"judge: {text}"))
    addresses = compare.shard_addresses(judged)
    counted = Counted()
    counted.walk_shard = trace["walk_open"]["shard"]
    discarded = []
    sent_frames = [None] * SHARDS
    for shard in range(SHARDS):
        expected = formats.read_records(os.path.join(judged, "expected", f"shard{shard}.records"))
        result = compare.captured_shard(judged, shard, report, addresses[shard])
        if result is None:
            judgement.fail(f"shard {shard}: no capture")
            counted.append([])
            continue
        captured, _, restarts, since_restart, cut_since_restart = result
        sent_frames[shard] = (since_restart, cut_since_restart)
        if restarts != (1 if domain == "tx" else 0):
            judgement.fail(f"shard {shard}: {restarts} shard sequence restarts")
        expected_parts = split_at_reset([record.without_hold() for record in expected])
        captured_parts = split_at_reset([record.without_hold() for record in captured])
        if expected_parts is None or captured_parts is None:
            judgement.fail(f"shard {shard}: expected and captured need two reset notices each")
            counted.append([])
            continue
        if domain == "state":
            compare_state(shard, trace, expected_parts, captured_parts, judgement)
            counted.append(captured_parts[1])
        else:
            discarded += compare_tx(shard, trace, expected_parts, captured_parts, judgement)
            counted.append(captured_parts[0] + captured_parts[1])
    for text in report.differences:
        judgement.fail(text)
    report.differences = []
    compare.compare_counters(judged, report)
    compare.compare_frame_counts(judged, sent_frames, report)
    for text in report.differences:
        judgement.fail(text)

    check_accounting(formats.read_counters(os.path.join(judged, "captured", "counters.txt")),
                     counted, discarded, judgement)
    run_checker(judged, trace, discarded, judgement)
    log(f"judge: {len(judgement.differences)} differences")
    log("judge: PASS" if not judgement.differences else "judge: FAIL")
    return judgement.differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--domain", choices=("state", "tx"), required=True)
    arguments = parser.parse_args()
    try:
        return 1 if judge(arguments.directory, arguments.domain) else 0
    except (OSError, ValueError, KeyError) as error:
        print(f"judge: error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
