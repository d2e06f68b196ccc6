#!/usr/bin/env python3
"""Planted bugs and reachability covers for the Murphi models."""

import pathlib
import subprocess
import sys

# name, model, edits (old text, new text), expected verdict, message looked for
PLANTS = [
    (
        "no-stall",
        "pipeline",
        [("      return true;\n    endif;\n  endfor;\n  return false;",
          "      return false;\n    endif;\n  endfor;\n  return false;")],
        "FAILED",
        "at most one undecided operation per slot",
    ),
    (
        "forward-stale",
        "pipeline",
        [("table[i].seen := table[forward].result;",
          "table[i].seen := sram[table[i].slot];")],
        "FAILED",
        "operation saw stale slot state",
    ),
    (
        "expiry-bypass",
        "pipeline",
        [("          slot := timers[0].slot;\n          if !undecided(slot) then",
          "          slot := timers[0].slot;\n          if true then")],
        "FAILED",
        "at most one undecided operation per slot",
    ),
    # Writes own the bus, so a read never overtakes a decided write and the
    # model passes without the decided-entry bypass.
    (
        "no-forward",
        "pipeline",
        [("      found := i;\n", "      found := ENTRIES;\n")],
        "PASSED",
        "",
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
]


# Each cover makes one row or hazard an error. The model must reach it, so a
# cover that passes means the models never exercise that case.
def cover_after(name, model, anchor, indent="    "):
    message = f"cover {name}"
    return (f"cover-{name}", model, [(anchor, f'{anchor}{indent}error "{message}";\n')],
            "FAILED", message)


def cover_state(name, model, condition):
    message = f"cover {name}"
    return (f"cover-{name}", model, [("-- Properties\n",
            f'-- Properties\n\ninvariant "{message}" !({condition});\n')],
            "FAILED", message)


COVERS = [
    cover_after("forward", "pipeline",
                "    table[i].seen := table[forward].result;\n"),
    cover_after("probe-retry", "pipeline",
                "      table[i].phase := RETRY;\n", "      "),
    cover_after("expiry-declares", "pipeline",
                "    if seen.pending & seen.expected = table[i].tag then\n", "      "),
    cover_after("expiry-stale", "pipeline",
                "    else\n      table[i].free := true;\n    endif;\n\n"
                "  elsif seen.owner = 0 then\n"),
    cover_after("timer-queue-full", "pipeline",
                "          -- timer queue full, declare the gap at once\n", "          "),
    cover_state("table-full", "pipeline", "used = ENTRIES"),
    cover_state("data-held-in-pool-stall", "pipeline",
                "pool_busy > 0 & exists i : index_t do i < used"
                " & table[i].phase = READING & table[i].countdown = 0 endexists"),
    cover_state("data-held-for-shard-room", "pipeline",
                "!shard_room & exists i : index_t do i < used"
                " & table[i].phase = READING & table[i].countdown = 0 endexists"),
    cover_state("second-probe", "pipeline", "shadow[2].owner != 0"),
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
]


def main():
    model_dir = pathlib.Path(sys.argv[1])
    build_dir = pathlib.Path(sys.argv[2])
    build_dir.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    for name, model, edits, expected, message in PLANTS + COVERS:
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

        if verdict != expected:
            print(f"plant: {name}: verdict {verdict}, expected {expected}")
            failed += 1
        elif message and message not in log_text:
            print(f"plant: {name}: failed without '{message}', see {log}")
            failed += 1
        else:
            print(f"plant: {name}: {verdict} as expected")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
