#!/usr/bin/env python3
"""Planted bugs and reachability covers for the Murphi models."""

import pathlib
import subprocess
import sys

# A stale read shows as stale content or as a key placed in a taken slot,
# whichever the verifier threads reach first.
STALE = ("decision saw stale slot content", "two keys in one slot",
         "key inserted into a second slot", "key's records out of sequence")

# name, model, edits (old text, new text), expected verdict, messages looked for
PLANTS = [
    (
        "depth-one-short",
        "pipeline",
        [("  DEPTH : 3;", "  DEPTH : 2;")],
        "FAILED",
        STALE,
    ),
    (
        "no-key-lookup",
        "pipeline",
        [("    hit := recent_for_key(key);\n    taken := completion_for_key(key);\n",
          "    hit := DEPTH;\n    taken := SHARDS;\n")],
        "FAILED",
        STALE + ("scan passed a free slot or its own",),
    ),
    (
        "expiry-no-lookup",
        "pipeline",
        [("    hit := recent_for_slot(slot);\n    taken := completion_for_slot(slot);\n",
          "    hit := DEPTH;\n    taken := SHARDS;\n")],
        "FAILED",
        "decision saw stale slot content",
    ),
    (
        "no-restream",
        "pipeline",
        [("      if shown_taken(slot) then\n        -- taken since it was read\n",
          "      if false then\n        -- taken since it was read\n")],
        "FAILED",
        "two keys in one slot",
    ),
    # The key lookup in the recent decisions also covers an operation on the
    # same key, so the model passes without follower marking.
    (
        "no-follower",
        "pipeline",
        [("ring[i].key = offer_key then\n            follower := true;",
          "ring[i].key = offer_key then\n            follower := false;"),
         ("recent[d].content.owner = offer_key then\n            follower := true;",
          "recent[d].content.owner = offer_key then\n            follower := false;")],
        "PASSED",
        "",
    ),
    (
        "refuse-early",
        "pipeline",
        [("  elsif read.probe + 1 = LIMIT then\n", "  elsif read.probe + 3 = LIMIT then\n")],
        "FAILED",
        "key refused with a free or own slot in reach",
    ),
    (
        "stream-never-granted",
        "pipeline",
        [("function asks_stream (i : index_t) : boolean;\nbegin\n",
          "function asks_stream (i : index_t) : boolean;\nbegin\n  return false;\n")],
        "FAILED",
        "pipeline stuck with operations in the ring",
    ),
    (
        "expiry-never-accepted",
        "pipeline",
        [("      if timer_due & (prefer_expiry | !offer_valid) then\n",
          "      if false & timer_due & (prefer_expiry | !offer_valid) then\n")],
        "FAILED",
        "liveness property",
    ),
    (
        "late-before-pending",
        "protocol",
        [("  elsif s > expected & held[s] then\n    count_duplicate(line);\n\n"
          "  elsif late & s = expected then",
          "  elsif late & s = expected then"),
         ("  elsif list_size() = POOL_WORDS then",
          "  elsif s > expected & held[s] then\n    count_duplicate(line);\n\n"
          "  elsif list_size() = POOL_WORDS then")],
        "FAILED",
        "copy of a released or pending update counted as a gap discard",
    ),
    (
        "no-timer-repush",
        "protocol",
        [("  needed := was_empty | expected != old_expected;",
          "  needed := was_empty;")],
        "FAILED",
        "liveness property",
    ),
    (
        "no-run-after-late",
        "protocol",
        [("    count_gap_discard(s, line);\n    release_run();",
          "    count_gap_discard(s, line);")],
        "FAILED",
        "pending updates lie beyond the expected sequence",
    ),
    # Snapshot recovery
    (
        "snapshot-no-lookup",
        "pipeline",
        [("    taken := completion_for_key(key);\n",
          "    taken := completion_for_key(key);\n"
          "    if ring[i].op = SNAPSHOT then hit := DEPTH; taken := SHARDS; endif;\n")],
        "FAILED",
        ("snapshot judged a stale recovery flag",) + STALE,
    ),
    (
        "flag-not-forwarded",
        "pipeline",
        [("  recent[recent_count].content := content;\n",
          "  recent[recent_count].content := content;\n"
          "  recent[recent_count].content.recovering := false;\n")],
        "FAILED",
        ("snapshot judged a stale recovery flag",) + STALE,
    ),
    (
        "flag-not-written",
        "pipeline",
        [("        sram[slot].recovering := ring[writer].result.recovering;\n", "")],
        "FAILED",
        ("SRAM slot behind its newest decision", "SRAM matches the ghost"),
    ),
    (
        "late-notice-no-flag",
        "protocol",
        [("    send_notice(expected, 1, LATE_UPDATE);\n    if RECOVERY then\n"
          "      recovering := true;\n    endif;\n",
          "    send_notice(expected, 1, LATE_UPDATE);\n")],
        "FAILED",
        ("recovery flag set exactly while content is lost",
         "snapshot discarded while the instrument has lost content"),
    ),
    (
        "declared-gap-no-flag",
        "protocol",
        [("  send_notice(expected, f - expected, reason);\n  if RECOVERY then\n"
          "    recovering := true;\n  endif;\n",
          "  send_notice(expected, f - expected, reason);\n")],
        "FAILED",
        ("recovery flag set exactly while content is lost",
         "snapshot discarded while the instrument has lost content"),
    ),
    (
        "flush-past-snapshot",
        "protocol",
        [("    if held[s] & s <= last then", "    if held[s] & s <= last + 1 then")],
        "FAILED",
        "flush freed a record that the snapshot does not cover",
    ),
    (
        "expected-not-moved",
        "protocol",
        [("    gap_length := s + 1 - expected;\n    expected := s + 1;\n",
          "    gap_length := s + 1 - expected;\n")],
        "FAILED",
        ("gap notice does not start at the next sequence",
         "released sequence is not the next one", "update released twice",
         "pending updates lie beyond the expected sequence"),
    ),
    (
        "snapshot-as-update",
        "protocol",
        [("    send_snapshot(s, stamp, line);\n    recovering := false;\n    taken := true;\n",
          "    send_update(s, line, false);\n    lost_content := false;\n"
          "    recovering := false;\n    taken := true;\n")],
        "FAILED",
        ("update released twice", "released sequence is not the next one"),
    ),
    (
        "snapshot-before-notice",
        "protocol",
        [("    send_notice(expected, s + 1 - expected, SNAPSHOT);\n    flush(s);\n"
          "    send_snapshot(s, stamp, line);\n",
          "    send_snapshot(s, stamp, line);\n"
          "    send_notice(expected, s + 1 - expected, SNAPSHOT);\n    flush(s);\n")],
        "FAILED",
        "snapshot does not continue the sequence",
    ),
    (
        "flag-kept-after-snapshot",
        "protocol",
        [("    send_snapshot(s, stamp, line);\n    recovering := false;\n    taken := true;\n",
          "    send_snapshot(s, stamp, line);\n    taken := true;\n")],
        "FAILED",
        ("recovery flag set exactly while content is lost",
         "snapshot sent although no content was lost"),
    ),
    # Release runs beside the sequencer
    (
        "completion-in-table",
        "pipeline",
        [("  PLANT_COMPLETION_IN_TABLE : false;", "  PLANT_COMPLETION_IN_TABLE : true;")],
        "FAILED",
        STALE,
    ),
    (
        "no-same-key-wait",
        "pipeline",
        [("  PLANT_NO_SAME_KEY_WAIT : false;", "  PLANT_NO_SAME_KEY_WAIT : true;")],
        "FAILED",
        STALE + ("completion is not the newest content of its slot",),
    ),
    (
        "walk-slot-free",
        "pipeline",
        [("  PLANT_WALK_SLOT_FREE : false;", "  PLANT_WALK_SLOT_FREE : true;")],
        "FAILED",
        ("completion wrote another key's slot", "recovery took a readable slot of another key"),
    ),
    (
        "completion-before-write-back",
        "pipeline",
        [("  return !write_back_queued(c);\nend;", "  return true;\nend;")],
        "FAILED",
        "completion overtakes a write-back to its slot",
    ),
    (
        "no-reread-for-held-entry",
        "pipeline",
        [("    & (finish = SHARDS | can_complete(finish) | can_break_hold(finish))\n",
          "    & (finish = SHARDS | can_complete(finish))\n"),
         ("    moved := moved | exists c : shard_t do can_complete(c) | can_break_hold(c) endexists;\n",
          "    moved := moved | exists c : shard_t do can_complete(c) endexists;\n")],
        "FAILED",
        ("pipeline stuck with operations in the ring", "liveness property"),
    ),
    (
        "held-entry-overwritten",
        "pipeline",
        [("  if !PLANT_COMPLETION_IN_TABLE & completion[c].valid then\n    return false;\n  endif;\n"
          "  return !write_back_queued(c);",
          "  return !write_back_queued(c);")],
        "FAILED",
        STALE + ("recovery took a readable slot of another key",),
    ),
    (
        "completion-entry-not-held",
        "pipeline",
        [("    completion[c].valid := true;\n", "    completion[c].valid := false;\n")],
        "FAILED",
        STALE + ("recovery took a readable slot of another key",),
    ),
    (
        "completion-not-in-place",
        "pipeline",
        [("          recent[d].content := walk[c].final;\n", "")],
        "FAILED",
        STALE,
    ),
    (
        "reread-keeps-returning-read",
        "pipeline",
        [("          if !ring[read.entry].decided & ring[read.entry].before[finish] then\n",
          "          if false then\n")],
        "FAILED",
        "beat 0 returned out of probe order",
    ),
    (
        "walk-on-busy-context",
        "pipeline",
        [("  if walks & walk[shard(final.owner)].open then\n",
          "  if false & walks & walk[shard(final.owner)].open then\n")],
        "FAILED",
        ("SRAM matches the ghost when the ring is empty", "SRAM slot behind its newest decision",
         "decision saw stale slot content", "key's records out of sequence"),
    ),
    (
        "no-run-after-snapshot",
        "protocol",
        [("    taken := true;\n    release_run();\n", "    taken := true;\n")],
        "FAILED",
        "pending updates lie beyond the expected sequence",
    ),
]


# Each cover makes one row or hazard an error. The model must reach it, so a
# cover that passes means the models never exercise that case.
def cover_after(name, model, anchor, indent="    "):
    message = f"cover {name}"
    return (f"cover-{name}", model, [(anchor, f'{anchor}{indent}error "{message}";\n')],
            "FAILED", message)


def cover_if(name, model, anchor, condition, indent="    "):
    message = f"cover {name}"
    return (f"cover-{name}", model,
            [(anchor, f'{anchor}{indent}if {condition} then error "{message}"; endif;\n')],
            "FAILED", message)


# Mark an event in a new variable and make a later point an error if the mark
# is set, so that a cover can ask for one case after another.
def cover_sequence(name, model, mark, clears, check, indent="    "):
    message = f"cover {name}"
    edits = [("var\n  -- lines\n", "var\n  cover_mark : boolean;\n  -- lines\n"),
             ("startstate\nbegin\n", "startstate\nbegin\n  cover_mark := false;\n"),
             (mark, f"{mark}{indent}cover_mark := true;\n")]
    edits += [(anchor, f"{anchor}  cover_mark := false;\n") for anchor in clears]
    edits.append((check, f'{check}{indent}if cover_mark then error "{message}"; endif;\n'))
    return (f"cover-{name}", model, edits, "FAILED", message)


def cover_state(name, model, condition):
    message = f"cover {name}"
    return (f"cover-{name}", model, [("-- Properties\n",
            f'-- Properties\n\ninvariant "{message}" !({condition});\n')],
            "FAILED", message)


# The start of every other update and of an expiry
NEXT_OPERATION = ["  old_expected : expected_t;\nbegin\n  filled := false;\n",
                  "    filled := false;\n"]

COVERS = [
    cover_after("follower", "pipeline",
                "        if follower then\n          ring[used].scan := FOLLOWING;\n", "          "),
    cover_state("follower-from-table", "pipeline",
                "exists i : index_t do i < used & ring[i].scan = FOLLOWING"
                " & !exists j : index_t do j < used & j != i & ring[j].op = MESSAGE"
                " & ring[j].key = ring[i].key endexists endexists"),
    cover_if("follower-of-refused", "pipeline",
             "      -- the operation ahead was refused, or its entry has left the table\n",
             "!exists s : slot_t do ghost[s].owner = key endexists", "      "),
    cover_if("follower-entry-left-table", "pipeline",
             "      -- the operation ahead was refused, or its entry has left the table\n",
             "exists s : slot_t do ghost[s].owner = key endexists", "      "),
    cover_after("restream", "pipeline",
                "        -- taken since it was read\n", "        "),
    cover_after("refusal", "pipeline",
                "    if ring[i].scan = REFUSED & hit = DEPTH & taken = SHARDS then\n", "      "),
    cover_if("stream-read-past-end", "pipeline",
             "  -- drop a read past the end of the scan\n  if ring[i].scan != SCANNING then\n",
             "read.probe >= 2"),
    cover_after("restream-drops-reads", "pipeline",
                "    if pipe[s].valid & pipe[s].entry = i then\n", "      "),
    cover_if("key-hit-newer-than-read", "pipeline",
             "      slot := recent[hit].slot;\n      base := recent[hit].content;\n",
             "ring[i].scan = FOUND & ring[i].seen != base", "      "),
    cover_if("slot-hit-newer-than-read", "pipeline",
             "    if hit < DEPTH then\n      base := recent[hit].content;\n",
             "ring[i].seen != base", "      "),
    cover_if("write-between-beats", "pipeline",
             "      slot := ring[writer].slot;\n",
             "exists i : index_t do i < used & !isundefined(ring[i].issued)"
             " & ring[i].issued = 1 & ring[i].slot = slot endexists", "      "),
    cover_after("expiry-declares", "pipeline",
                "    if base.pending > 0 & base.expected = ring[i].tag then\n", "      "),
    cover_if("expiry-stale", "pipeline",
             "    assert base.owner != 0 \"timer expiry on an empty slot\";\n",
             "!(base.pending > 0 & base.expected = ring[i].tag)"),
    cover_after("timer-queue-full", "pipeline",
                "              -- timer queue full, the walker declares the gap\n",
                "              "),
    cover_state("ring-full", "pipeline", "used = RING"),
    cover_if("issue-during-pool", "pipeline",
             "      if issuer < RING then\n", "pool_busy > 0", "        "),
    cover_state("decision-waits-for-pool", "pipeline",
                "pool_busy > 0 & oldest_undecided() < RING"
                " & data_in(oldest_undecided())"),
    cover_if("decision-held-for-room", "pipeline",
             "    oldest := next_decision();\n", "!room & oldest < RING"),
    cover_state("third-probe", "pipeline", "ghost[2].owner != 0"),
    cover_after("merger-copy", "protocol",
                "      -- A/B copy of the record just taken from the other line\n", "      "),
    cover_after("late-insert", "protocol",
                "    if late then\n      send_notice(s, 1, LATE_UPDATE);\n", "      "),
    cover_after("in-last-gap", "protocol",
                "  elsif s < expected & s >= gap_first & s < gap_first + gap_length then\n"),
    cover_after("duplicate", "protocol", "  elsif s < expected then\n"),
    cover_after("pending-copy", "protocol", "  elsif s > expected & held[s] then\n"),
    cover_after("late-at-expected", "protocol", "  elsif late & s = expected then\n"),
    cover_after("late-ahead", "protocol", "  elsif late & s > expected then\n"),
    cover_after("pool-full", "protocol", "  elsif list_size() = POOL_WORDS then\n"),
    cover_after("list-cap", "protocol", "  elsif s - expected >= LIST_CAP then\n"),
    cover_after("timer-queue-full", "protocol",
                "      before := expected;\n", "      "),
    cover_after("expiry-declares", "protocol",
                "  if list_size() > 0 & expected = tag then\n"),
    cover_state("expiry-stale", "protocol",
                "timer_count > 0 & found & !(list_size() > 0 & expected = timers[0])"),
    cover_if("snapshot-lags", "protocol",
             "    engine_snapshot(s, stamp, line, late, crowded);\n", "stamp > s & !late"),
    cover_after("snapshot-late", "protocol",
                "  if late then\n    count_snapshot_discard(line);\n"),
    cover_after("snapshot-not-found", "protocol",
                "  elsif !found then\n    count_snapshot_discard(line);\n"),
    cover_after("snapshot-flag-clear", "protocol",
                "  elsif !recovering then\n    count_snapshot_discard(line);\n"),
    cover_after("snapshot-stale", "protocol",
                "  elsif s + 1 < expected then\n    count_snapshot_discard(line);\n"),
    cover_after("snapshot-equal", "protocol",
                "  elsif s + 1 = expected then\n"),
    cover_after("snapshot-flush", "protocol",
                "      count_flushed(s, line);\n", "      "),
    cover_sequence("snapshot-run", "protocol",
                   "    send_notice(expected, s + 1 - expected, SNAPSHOT);\n", NEXT_OPERATION,
                   "        send_update(expected, line, true);\n", "        "),
    # A list left pending behind a snapshot needs a stamp two updates past S,
    # which this model leaves out, so the case is not reached.
    cover_sequence("snapshot-then-timer-full", "protocol",
                   "    send_notice(expected, s + 1 - expected, SNAPSHOT);\n", NEXT_OPERATION,
                   "      declare_gap(TIMER_FULL);\n", "      ")[:3] + ("PASSED", ""),
    cover_sequence("snapshot-after-late-notice", "protocol",
                   "    send_notice(expected, 1, LATE_UPDATE);\n",
                   ["  send_notice(expected, f - expected, reason);\n"],
                   "    send_snapshot(s, stamp, line);\n    recovering := false;\n"),
    cover_sequence("snapshot-after-expiry", "protocol",
                   "      declare_gap(TIMER);\n",
                   ["    send_notice(expected, 1, LATE_UPDATE);\n",
                    "    declare_gap(LIST_CAP_REACHED);\n"],
                   "    send_snapshot(s, stamp, line);\n    gap_first := expected;\n", "      "),
    cover_sequence("snapshot-right-after-list-cap", "protocol",
                   "    declare_gap(LIST_CAP_REACHED);\n", NEXT_OPERATION,
                   "    send_snapshot(s, stamp, line);\n    recovering := false;\n"),
    # A declared gap sets the flag at its walk's completion, which writes the
    # SRAM before a snapshot of the key may decide, so the flag is never in
    # the table alone and the case is not reached.
    cover_if("snapshot-follower-sees-flag", "pipeline",
             "      assert base.owner = key \"snapshot decided on another key's slot\";\n",
             "ring[i].scan = FOLLOWING & base.recovering & !sram[slot].recovering",
             "      ")[:3] + ("PASSED", ""),
    cover_after("snapshot-not-found", "pipeline",
                "procedure snapshot_not_found (i : index_t; key : key_t);\nbegin\n", "  "),
    cover_if("snapshot-scan-passes-all", "pipeline",
             "    if ring[i].scan = REFUSED & hit = DEPTH & taken = SHARDS & ring[i].op = SNAPSHOT then\n",
             "true", "      "),
    cover_after("snapshot-flush", "pipeline",
                "          if base.pending > 0 then\n            walks := true;\n", "            "),
    cover_after("snapshot-equal", "pipeline",
                "        case IN_ORDER:\n          result.recovering := false;\n", "          "),
    # Release runs beside the sequencer
    cover_after("walk-run", "pipeline",
                "          walks := true;\n          final := result;\n          final.expected := result.expected + result.pending;\n",
                "          "),
    cover_after("walk-expire", "pipeline",
                "      declare_gap(final);\n      walks := true;\n", "      "),
    cover_state("two-walks-open", "pipeline", "walk[0].open & walk[1].open"),
    cover_after("walk-full", "pipeline", "    held := true;\n"),
    cover_state("same-key-wait", "pipeline",
                "exists i : index_t do i < used & !ring[i].decided & data_in(i) & waits_for_walk(i)"
                " & forall j : index_t do j < i -> ring[j].decided endforall endexists"),
    cover_state("completion-behind-write-back", "pipeline",
                "exists c : shard_t do walk[c].open & write_back_queued(c) endexists"),
    cover_after("completion-in-place", "pipeline",
                "        if recent[d].slot = slot then\n", "          "),
    cover_state("completion-waits-for-entry", "pipeline",
                "exists c : shard_t do walk[c].open & completion[c].valid endexists"),
    cover_after("entry-hit-by-key", "pipeline",
                "    elsif taken < SHARDS then\n      slot := completion[taken].slot;\n", "      "),
    # An expiry that reads a slot during its walk and finds no table entry of
    # it at its turn needs a gap timer from before the walk, which the model
    # leaves out, so these two cases are not reached.
    cover_after("entry-hit-by-slot", "pipeline",
                "    elsif taken < SHARDS then\n      base := completion[taken].content;\n",
                "      ")[:3] + ("PASSED", ""),
    cover_after("reread-for-held-entry", "pipeline", "        break_hold(finish);\n", "        "),
    cover_if("reread-drops-returning-read", "pipeline",
             "          if !ring[read.entry].decided & ring[read.entry].before[finish] then\n",
             "true", "            "),
    cover_after("kept-slot-recovery", "pipeline", "        recover := true;\n", "        "),
    cover_if("kept-slot-held-by-entry", "pipeline",
             "      slot := probe_slot(key, ring[i].kept);\n      if shown_taken(slot) then\n",
             "completion_for_slot(slot) < SHARDS & recent_for_slot(slot) = DEPTH", "        "),
    cover_if("kept-slot-walk-open", "pipeline",
             "      slot := probe_slot(key, ring[i].kept);\n      if shown_taken(slot) then\n",
             "walk_taken(slot) & recent_for_slot(slot) = DEPTH & completion_for_slot(slot) = SHARDS",
             "        "),
    cover_after("expiry-unreadable", "pipeline",
                "      -- an unreadable beat drops the expiry as stale\n", "      ")[:3] + ("PASSED", ""),
    # A found slot taken over by another key's recovery needs four messages
    # and the double-bit error, one more event than the model allows, so the
    # case is not reached.
    cover_after("found-slot-recovered-by-another-key", "pipeline",
                "      -- another key recovered into the slot since it was read\n",
                "      ")[:3] + ("PASSED", ""),
]


def main():
    model_dir = pathlib.Path(sys.argv[1])
    build_dir = pathlib.Path(sys.argv[2])
    chosen = sys.argv[3:]
    build_dir.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    missed = []

    # Run every plant and cover, or only the ones named
    runs = [run for run in PLANTS + COVERS if not chosen or run[0] in chosen]
    unknown = set(chosen) - {run[0] for run in runs}
    if unknown:
        print(f"plant: unknown names {' '.join(sorted(unknown))}")
        return 2

    for name, model, edits, expected, messages in runs:
        print(f"plant: {name} in {model}, expecting {expected}", flush=True)
        text = (model_dir / f"{model}.m").read_text()
        applied = True
        for old, new in edits:
            if text.count(old) != 1:
                print(f"plant: {name}: edit does not match the model once")
                applied = False
                break
            text = text.replace(old, new)
        if not applied:
            missed.append(name)
            failed += 1
            continue

        # Keep the model name so the verifier log is named after the plant
        plant_file = build_dir / f"{model}-{name}.m"
        plant_file.write_text(text)
        result = subprocess.run(
            [str(model_dir / "check.sh"), str(plant_file), str(build_dir / name)],
            capture_output=True, text=True)
        verdict = "PASSED" if result.returncode == 0 else "FAILED"
        log = build_dir / name / f"{model}-{name}.log"
        log_text = log.read_text() if log.exists() else ""
        lines = [l for l in result.stdout.splitlines() if l.startswith("model:")]
        print("\n".join(lines[-1:]))

        if isinstance(messages, str):
            messages = (messages,) if messages else ()
        if verdict != expected:
            print(f"plant: {name}: verdict {verdict}, expected {expected}")
            missed.append(name)
            failed += 1
        elif messages and not any(message in log_text for message in messages):
            print(f"plant: {name}: failed without {' or '.join(messages)}, see {log}")
            missed.append(name)
            failed += 1
        else:
            print(f"plant: {name}: {verdict} as expected")
            passed += 1

    if missed:
        print(f"plant: not as expected: {' '.join(missed)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
