#!/usr/bin/env python3
"""Top-level sessions: generate, predict, simulate, compare and check."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gmd_model import formats, generator  # noqa: E402

FULL_SWEEP_BEATS = 1 << 20
STATE_CLOCK_MHZ = 90

# The shard-table sweep takes 65,536 cycles whatever SWEEP_BEATS is, so a
# shorter SRAM sweep saves no simulation time.
DEFAULT_SWEEP_BEATS = 1 << 16
SHOW = 5

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def table_rows(path):
    """(line number, text) of each line of a table file, comments left out."""
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if text:
                yield number, text


def read_known_misses(path):
    misses = {}
    if not os.path.exists(path):
        return misses
    for number, text in table_rows(path):
        parts = text.split(None, 1)
        if len(parts) != 2:
            sys.exit(f"sessions: {path}:{number}: expected NAME REASON")
        misses[parts[0]] = parts[1]
    return misses


def read_walk_resets(path):
    """Sessions whose state or tx reset the testbench places inside a walk."""
    resets = {}
    for number, text in table_rows(path):
        parts = text.split()
        if len(parts) != 4 or parts[1] not in ("state", "tx"):
            sys.exit(f"sessions: {path}:{number}: expected NAME state|tx FROM_US UNTIL_US")
        resets[parts[0]] = (parts[1], float(parts[2]), float(parts[3]))
    return resets


WALK_RESETS = read_walk_resets(os.path.join(ROOT, "tests", "cases", "walk_resets.txt"))


def source_files():
    listing = subprocess.run(["sh", os.path.join(ROOT, "scripts", "rtl_files.sh")],
                             capture_output=True, text=True, check=True).stdout.split()
    rtl = [os.path.join(ROOT, path) for path in listing]
    models = []
    for folder in (os.path.join(ROOT, "tb", "sim"), os.path.join(ROOT, "tb", "top")):
        models += sorted(os.path.join(folder, name) for name in os.listdir(folder)
                         if name.endswith(".sv"))
    return rtl + models


def build(build_dir, sweep_beats, jobs):
    """Build the Verilator testbench once per sweep length, reusing an unchanged build."""
    sources = source_files()
    folder = os.path.join(build_dir, f"obj_sweep{sweep_beats}")
    binary = os.path.join(folder, "tb_top")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-CFLAGS", "-O2",
               "--top-module", "tb_top", f"-GSWEEP_BEATS={sweep_beats}", "-Mdir", folder,
               "-o", "tb_top", "-j", str(jobs)]
    command += sources

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "sources.sha256")
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                say(f"sessions: testbench with a {sweep_beats}-beat sweep is up to date")
                return binary

    if shutil.which("verilator") is None:
        raise RuntimeError("verilator is not installed")
    say(f"sessions: building the testbench with a {sweep_beats}-beat sweep in {folder}")
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    log = os.path.join(build_dir, f"build_sweep{sweep_beats}.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        with open(log) as handle:
            errors = [text.rstrip() for text in handle if "%Error" in text]
        for text in errors[:10]:
            say(f"sessions: {text}")
        raise RuntimeError(f"verilator build failed, see {log}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    say(f"sessions: build done in {time.time() - started:.0f} s")
    return binary


def write_counter_list(path):
    with open(path, "w") as handle:
        for name, (address, _) in sorted(formats.COUNTERS.items(), key=lambda item: item[1][0]):
            handle.write(f"{name} {address:04x}\n")


def run_step(name, label, command, log, timeout, env):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    elapsed = time.time() - started
    say(f"[{name}] {label}: {'ok' if code == 0 else f'exit {code}'} in {elapsed:.0f} s")
    return code, elapsed


def first_lines(log, markers, limit=SHOW):
    if not os.path.exists(log):
        return [f"{log} is missing"]
    found = []
    with open(log) as handle:
        for text in handle:
            if any(marker in text for marker in markers):
                found.append(text.rstrip())
                if len(found) == limit:
                    break
    return found


def state_reset_in(folder):
    with open(os.path.join(folder, "events.txt")) as handle:
        return any(text.split()[1:3] == ["reset", "state"] for text in handle if text.strip())


class Session:
    def __init__(self, name, definition, folder):
        self.name = name
        self.definition = definition
        self.folder = folder
        self.sweep_beats = None
        self.walk_reset = WALK_RESETS.get(name)
        self.verdict = None
        self.details = []
        self.times = {}


def prepare(session, python, env, timeout):
    """Generate and predict one session, and work out its sweep length."""
    if os.path.exists(session.folder):
        shutil.rmtree(session.folder)
    os.makedirs(session.folder)
    code, session.times["gen"] = run_step(
        session.name, "generate", [python, "-m", "gmd_model", "gen", session.definition,
                                   "--out", session.folder, "--no-predict"],
        os.path.join(session.folder, "gen.log"), timeout, env)
    if code != 0:
        session.verdict = "error"
        session.details = [f"generator exit {code}"] + first_lines(
            os.path.join(session.folder, "gen.log"), ["error", "Error", "violation"])
        return
    code, session.times["predict"] = run_step(
        session.name, "predict", [python, "-m", "gmd_model", "predict", session.folder],
        os.path.join(session.folder, "predict.log"), timeout, env)
    if code != 0:
        session.verdict = "error"
        session.details = [f"reference model exit {code}"] + first_lines(
            os.path.join(session.folder, "predict.log"), ["error", "violation", "guard"])
        return
    with open(os.path.join(session.folder, "session.json")) as handle:
        sweep_ns = json.load(handle)["sweep_ns"]
    session.sweep_beats = DEFAULT_SWEEP_BEATS
    if state_reset_in(session.folder):
        beats = int(round(sweep_ns * STATE_CLOCK_MHZ / 1000))
        # Keep the default build when the session's sweep is within 1 us of it
        if abs(beats - DEFAULT_SWEEP_BEATS) > STATE_CLOCK_MHZ:
            session.sweep_beats = beats


def plant(session, kind):
    """Spoil one input of the judgement, to show that the harness fails on it."""
    if kind == "drop":
        for shard in range(formats.SHARDS):
            path = os.path.join(session.folder, "captured", f"shard{shard}.frames")
            with open(path) as handle:
                frames = handle.readlines()
            if len(frames) > 1:
                dropped = frames.pop(len(frames) // 2)
                with open(path, "w") as handle:
                    handle.writelines(frames)
                say(f"[{session.name}] planted: dropped captured shard {shard} frame at "
                    f"{dropped.split()[0]} ns")
                return
    if kind == "expected":
        for shard in range(formats.SHARDS):
            path = os.path.join(session.folder, "expected", f"shard{shard}.records")
            with open(path) as handle:
                records = handle.readlines()
            updates = [index for index, text in enumerate(records) if text.startswith("00")]
            if updates:
                index = updates[len(updates) // 2]
                text = records[index]
                # Flip the low bit of the price, byte 23 of the record
                records[index] = text[:47] + f"{int(text[47], 16) ^ 1:x}" + text[48:]
                with open(path, "w") as handle:
                    handle.writelines(records)
                say(f"[{session.name}] planted: flipped a price bit of expected shard {shard} "
                    f"record {index}")
                return
    raise RuntimeError(f"nothing to plant a {kind} fault in")


def simulate_and_judge(session, binary, counter_list, python, env, timeout, mock, planted):
    captured = os.path.join(session.folder, "captured")
    os.makedirs(captured, exist_ok=True)
    sim_log = os.path.join(session.folder, "sim.log")
    if mock:
        command = [python, "-m", "gmd_model", "mock", session.folder]
        code, session.times["sim"] = run_step(session.name, "mock capture", command, sim_log,
                                              timeout, env)
        if code == 0:
            with open(sim_log, "a") as handle:
                handle.write("tb: session complete, mock capture, 0 testbench errors\n")
    else:
        command = [binary, f"+session={session.folder}", f"+counters={counter_list}", "+sram_zero"]
        if session.walk_reset:
            domain, first, last = session.walk_reset
            command += [f"+walk_reset={domain}", f"+walk_reset_from={int(first * 1000)}",
                        f"+walk_reset_until={int(last * 1000)}"]
        code, session.times["sim"] = run_step(session.name, "simulate", command, sim_log,
                                              timeout, env)
    with open(sim_log, errors="replace") as handle:
        sim_text = handle.read()
    complete = [text for text in sim_text.splitlines() if text.startswith("tb: session complete")]
    if planted and complete and code == 0:
        plant(session, planted)
    if code != 0 or not complete:
        # A design assertion that stops the simulation is a failed check, not a step that
        # could not run, so that it can stand as a listed miss
        stopped = code != "timeout" and first_lines(sim_log, ["Assertion failed"], limit=1)
        session.verdict = "fail" if stopped else "error"
        ending = "timed out" if code == "timeout" else f"exit {code}"
        session.details = [f"simulation {ending} without completing"]
        session.details += first_lines(sim_log, ["%Error", "%Fatal", "FAIL", "fatal"])
        if not complete and code == 0:
            session.details.append("no 'tb: session complete' line in the log")
        return
    if not complete[0].endswith(" 0 testbench errors"):
        session.details.append(complete[0])
        session.details += first_lines(sim_log, ["FAIL"])

    # A reset inside a walk is judged from the reset on, with its discards
    if session.walk_reset:
        log = os.path.join(session.folder, "judge.log")
        code, session.times["judge"] = run_step(
            session.name, "judge the reset inside the walk",
            [python, os.path.join(ROOT, "scripts", "walk_reset_judge.py"), session.folder,
             "--domain", session.walk_reset[0]], log, timeout, env)
        if code not in (0, 1):
            session.verdict = "error"
            session.details.append(f"the reset judgement could not run (exit {code})")
            session.details += first_lines(log, ["error"])
        elif code == 1:
            session.details += first_lines(log, ["DIFF"])
        if session.verdict is None:
            session.verdict = "fail" if session.details else "pass"
        return

    code, session.times["compare"] = run_step(
        session.name, "compare", [python, "-m", "gmd_model", "compare", session.folder],
        os.path.join(session.folder, "compare.log"), timeout, env)
    if code not in (0, 1):
        session.verdict = "error"
        session.details.append(f"compare could not run (exit {code})")
    elif code == 1:
        session.details += first_lines(os.path.join(session.folder, "compare.log"), ["DIFF"])
        session.details += first_lines(os.path.join(session.folder, "compare.log"),
                                       [" records, "], limit=1)

    code, session.times["check"] = run_step(
        session.name, "check", [python, "-m", "gmd_model", "check", session.folder],
        os.path.join(session.folder, "check.log"), timeout, env)
    if code not in (0, 1):
        session.verdict = "error"
        session.details.append(f"check could not run (exit {code})")
    elif code == 1:
        session.details += first_lines(os.path.join(session.folder, "check.log"),
                                       ["violation", "VIOL", "FAIL"])
    if session.verdict is None:
        session.verdict = "fail" if session.details else "pass"


def full_sweep_definition(name, folder):
    """A copy of a state-reset definition that asks the model for the full sweep."""
    definition = generator.load_definition(name)
    with open(generator.definition_path(name)) as handle:
        raw = json.load(handle)
    raw["sweep_us"] = FULL_SWEEP_BEATS / STATE_CLOCK_MHZ
    raw["description"] = definition["description"] + " Full-length table sweep."
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{name}.json")
    with open(path, "w") as handle:
        json.dump(raw, handle, indent=1)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="sessions to run (default: every CI session)")
    parser.add_argument("--all", action="store_true", help="run every session, CI or not")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 1))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each step")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb"))
    parser.add_argument("--known", default=os.path.join(ROOT, "tests", "known_misses.txt"))
    parser.add_argument("--strict", action="store_true",
                        help="ignore the known-miss list, so that every failure fails the run")
    parser.add_argument("--full-sweep", action="store_true",
                        help="run state-reset sessions with the full 2^20-beat table sweep")
    parser.add_argument("--mock", action="store_true",
                        help="write captured/ with the model's mock capture instead of simulating")
    parser.add_argument("--plant", choices=("drop", "expected"),
                        help="drop one captured frame or spoil one expected record before judging")
    arguments = parser.parse_args()

    started = time.time()
    python = sys.executable
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    known = {} if arguments.strict else read_known_misses(arguments.known)
    available = {item["name"]: item for item in generator.list_definitions(False)}
    names = arguments.names or [name for name, item in available.items()
                                if arguments.all or item["ci"]]
    unknown = [name for name in names if name not in available]
    if unknown:
        print(f"sessions: unknown sessions {' '.join(unknown)}")
        print(f"0 passed, {len(unknown)} failed")
        return 1
    for name in known:
        if name not in available:
            print(f"sessions: note: {arguments.known} lists {name}, which is not a session")

    os.makedirs(arguments.build, exist_ok=True)
    counter_list = os.path.join(arguments.build, "counters.list")
    write_counter_list(counter_list)
    sessions = []
    for name in names:
        definition = name
        if arguments.full_sweep and available[name]["resets"] and \
                any(reset["domain"] == "state" for reset in available[name]["resets"]):
            definition = full_sweep_definition(name, os.path.join(arguments.build, "definitions"))
        sessions.append(Session(name, definition, os.path.join(arguments.build, "sessions", name)))
    say(f"sessions: {len(sessions)} to run, {arguments.jobs} at a time: {' '.join(names)}")

    with ThreadPoolExecutor(arguments.jobs) as pool:
        list(pool.map(lambda session: prepare(session, python, env, arguments.timeout), sessions))

    # Build once for each sweep length that the sessions need
    binaries = {}
    for beats in sorted({session.sweep_beats for session in sessions if session.sweep_beats}):
        if arguments.mock:
            binaries[beats] = None
            continue
        try:
            binaries[beats] = build(arguments.build, beats, arguments.jobs)
        except (RuntimeError, OSError, subprocess.CalledProcessError) as error:
            say(f"sessions: {error}")
        if beats < FULL_SWEEP_BEATS:
            say(f"sessions: testbench-only shortcut: table sweep of {beats} beats "
                f"({beats / STATE_CLOCK_MHZ:.0f} us) instead of {FULL_SWEEP_BEATS}, "
                "over a zeroed SRAM model")
    for session in sessions:
        if session.verdict is None and session.sweep_beats not in binaries:
            session.verdict = "error"
            session.details = ["the testbench did not build"]

    runnable = [session for session in sessions if session.verdict is None]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        list(pool.map(lambda session: simulate_and_judge(
            session, binaries[session.sweep_beats], counter_list, python, env, arguments.timeout,
            arguments.mock, arguments.plant), runnable))

    # Report
    passed, failed, listed = 0, 0, 0
    print("")
    for session in sessions:
        seconds = sum(session.times.values())
        reason = known.get(session.name)
        if session.verdict == "pass" and reason:
            failed += 1
            outcome = "FAIL (listed as a known miss but passes; remove it from the list)"
        elif session.verdict == "pass":
            passed += 1
            outcome = "pass"
        elif reason and session.verdict == "fail":
            listed += 1
            outcome = f"listed miss ({reason})"
        else:
            failed += 1
            outcome = "FAIL" if session.verdict == "fail" else "FAIL (could not run)"
            if reason:
                outcome += f", listed as a known miss ({reason}), but it could not run"
        print(f"sessions: {session.name:14} {outcome}, {seconds:.0f} s")
        if session.verdict != "pass":
            for text in session.details:
                print(f"    {text}")
    print(f"sessions: {listed} listed misses, run time {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
