#!/usr/bin/env python3
"""Planted faults: draw rows into the committed table, and run each one."""

import argparse
import concurrent.futures
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/faults/table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "fault", "status", "note", "check"]

# fixed operator list; each maps a line to its faulty form or None
RTL_OPERATORS = {
    "eq_to_ne": (r"(?<![=!<>])==(?!=)", "!="),
    "ne_to_eq": (r"!=(?!=)", "=="),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "plus_to_minus": (r"(?<=\w|\)) \+ (?=[\w(])", " - "),
    "one_to_zero": (r"1'b1", "1'b0"),
    "zero_to_one": (r"1'b0", "1'b1"),
    "negate_if": (r"\bif \((.*)\)", r"if (!(\1))"),
    "off_by_one": (r"(?<=[<>=] )(\d+)(?=\b)(?!')", None),
}
LPF_OPERATORS = {
    "iotype_swap": (r"IO_TYPE=LVCMOS(25|33)", None),
    "site_shift": (r'SITE "([A-Z]+)(\d+)"', None),
    "frequency_scale": (r"(\d+\.\d) MHZ", None),
}


def apply(operator, text):
    """Return text with the operator applied once, or None where it does not fit."""
    table = {**RTL_OPERATORS, **LPF_OPERATORS}
    pattern, replacement = table[operator]
    match = re.search(pattern, text)
    if not match:
        return None
    if operator == "off_by_one":
        value = int(match.group(1))
        return text[:match.start()] + str(value + 1) + text[match.end():]
    if operator == "iotype_swap":
        other = "33" if match.group(1) == "25" else "25"
        return text[:match.start()] + "IO_TYPE=LVCMOS" + other + text[match.end():]
    if operator == "site_shift":
        return text[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + text[match.end():]
    if operator == "frequency_scale":
        return text[:match.start()] + f"{float(match.group(1)) * 0.5:.1f} MHZ" + text[match.end():]
    return text[:match.start()] + match.expand(replacement) + text[match.end():]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        row["check"] = row.get("check") or ""
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_lines(path, operators, span=None):
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if span and not any(first <= number <= last for first, last in span):
                continue
            code = text.split("//", 1)[0].rstrip()
            if not code.strip() or code.strip().startswith(("#", "import", "`")):
                continue
            fits = [op for op in operators if apply(op, code) is not None]
            if fits:
                lines.append((number, code, fits))
    return lines


def draw(count, seed, constraint, path=None, span=None, operators=None, logic=None, check=""):
    rows = read_table()
    rng = random.Random(seed)
    rtl = sorted(os.path.join(root, name) for root, _, names in os.walk("rtl")
                 for name in names if name.endswith(".sv") and not name.endswith("_pkg.sv"))
    note = f"drawn with seed {seed}"

    # draw from one stretch of one file when asked, for the logic it holds
    if path:
        rtl = [path]
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        stretches = [f"{first}" if first == last else f"{first} to {last}" for first, last in span or []]
        plural = "s" if len(span or []) > 1 or any(first != last for first, last in span or []) else ""
        where = f"line{plural} {', '.join(stretches)} of {path}" if span else path
        note += f" from {where} at {commit}"
        if operators:
            note += f" with {' or '.join(operators)} only"
        if logic:
            note += f" ({logic})"
    taken = {(row["file"], row["line"]) for row in rows}
    added = []

    # draw one constraint fault first when asked
    sources = []
    if constraint:
        sources.append(("constraints/gmd_top.lpf", list(LPF_OPERATORS)))
    sources += [(None, operators or list(RTL_OPERATORS))] * count
    for source, fitting in sources:
        for _ in range(200):
            chosen = source or rng.choice(rtl)
            lines = candidate_lines(chosen, fitting, None if source else span)
            if not lines:
                continue
            number, code, fits = rng.choice(lines)
            if (chosen, code.strip()) in taken:
                continue
            operator = rng.choice(fits)
            row = {"id": f"F{len(rows) + len(added) + 1:02d}", "file": chosen,
                   "line": code.strip(), "operator": operator,
                   "original": code.strip(), "fault": apply(operator, code).strip(),
                   "status": "active", "note": note, "check": check}
            added.append(row)
            taken.add((chosen, code.strip()))
            break
        else:
            sys.exit("faults: no line found to draw from")
    write_table(rows + added)
    for row in added:
        print(f"faults: drew {row['id']} {row['operator']} in {row['file']}: {row['line']}")


def locate(lines, wanted):
    """Find the drawn line in the current file, exactly as drawn.

    Returns (index, hint): index is None when the line is not there word for
    word, and hint is then the closest line, for the message only. A line that
    was rewritten is a miss, never planted in the line it resembles: the row
    is redrawn or settled with its reason written down.
    """
    stripped = [line.split("//", 1)[0].strip() for line in lines]
    if wanted in stripped:
        return stripped.index(wanted), None
    best = difflib.get_close_matches(wanted, stripped, n=1, cutoff=0.8)
    return None, (best[0] if best else None)


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                           text=True, check=True).stdout.split()
    for path in files:
        if path.startswith("build/") or not os.path.isfile(path):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)


def builds(workdir):
    """Elaborate the planted design with slang; a row that fails here does not build."""
    files = subprocess.run(["scripts/rtl_files.sh"], cwd=workdir, capture_output=True, text=True,
                           check=True).stdout.split()
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    command = f"read_verilog -lib {datdir}/ecp5/cells_sim.v; read_slang {datdir}/ecp5/cells_bb.v {' '.join(files)} --top gmd_top"
    result = subprocess.run(["yosys", "-q", "-p", command], cwd=workdir, capture_output=True, text=True)
    return result.returncode == 0, (result.stdout + result.stderr).strip().splitlines()[-3:]


def checks_for(row):
    # A row that names its check runs lint and that check only. The check
    # must be one that CI runs on the unplanted tree.
    if row["check"]:
        return [["make", "lint"], ["bash", "-c", row["check"]]]
    path = row["file"]
    if path.startswith("constraints/") or path.startswith("scripts/"):
        return [["make", "pincheck"]]
    unit = path.split("/")[1]
    commands = [["make", "lint"]]
    for script in sorted(os.listdir("tb/unit")):
        if script == unit or script.startswith(unit):
            commands.append(["bash", f"tb/unit/{script}/run.sh"])
    commands.append(["make", "smoke"])
    return commands


def run_row(row, timeout):
    """Plant one fault in a copy of the tree and run its checks; return (verdict, lines)."""
    lines_out = []
    workdir = os.path.join("build", "faults", row["id"])
    copy_tree(workdir)
    target = os.path.join(workdir, row["file"])
    if not os.path.exists(target):
        return "missed", [f"faults: {row['id']} MISSED: {row['file']} no longer exists; "
                          "the row leaves the table only with its reason written down"]
    with open(target) as handle:
        lines = handle.read().split("\n")
    index, hint = locate(lines, row["line"])
    if index is None:
        closest = f"; the closest line now is: {hint}" if hint else ""
        return "missed", [f"faults: {row['id']} MISSED: line not found word for word in {row['file']}: "
                          f"{row['line']}{closest}"]
    faulty = apply(row["operator"], lines[index].split("//", 1)[0])
    if faulty is None:
        return "missed", [f"faults: {row['id']} MISSED: operator {row['operator']} no longer fits line {index + 1}"]
    lines[index] = faulty
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"faults: {row['id']} planted {row['operator']} at {row['file']}:{index + 1}", flush=True)

    if row["file"].startswith("rtl/"):
        built, tail = builds(workdir)
        if not built:
            return "missed", [f"faults: {row['id']} DOES NOT BUILD: {' / '.join(tail)}; "
                              "mark the row 'does not build' with this reason and draw another"]

    for command in checks_for(row):
        started = time.time()
        log = os.path.join(workdir, "fault-check.log")
        with open(log, "a") as handle:
            try:
                result = subprocess.run(command, cwd=workdir, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=timeout)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        print(f"faults: {row['id']} {' '.join(command)} -> {code} in {time.time() - started:.0f} s",
              flush=True)
        if code != "timeout" and code < 0:
            return "missed", [f"faults: {row['id']} {' '.join(command)} ended by signal {-code}; "
                              "a check that was stopped catches nothing"]
        if code == "timeout":
            return "missed", [f"faults: {row['id']} TIMED OUT in {' '.join(command)}; a check that "
                              "does not finish catches nothing"]
        if code != 0:
            return "caught", [f"faults: {row['id']} caught by {' '.join(command)}"]
    return "missed", [f"faults: {row['id']} MISSED: no check failed"]


def run(ids, timeout, jobs):
    rows = read_table()
    if not rows:
        print("faults: the table is empty")
        return 1
    selected, skipped = [], 0
    for row in rows:
        if ids and row["id"] not in ids:
            continue
        if row["status"] != "active":
            print(f"faults: {row['id']} listed as {row['status']}: {row['note']}")
            skipped += 1
            continue
        selected.append(row)
    if not selected:
        print("faults: no active row to run")
        return 1

    caught, missed = 0, 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_row, row, timeout) for row in selected]
        for future in futures:
            verdict, messages = future.result()
            for message in messages:
                print(message)
            if verdict == "caught":
                caught += 1
            else:
                missed += 1
    print(f"faults: {caught} caught, {missed} missed, {skipped} listed and not run")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="verb", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--constraint", action="store_true")
    draw_parser.add_argument("--file", help="draw from this RTL file only")
    draw_parser.add_argument("--lines", help="line stretches to draw from, as 10-20,31")
    draw_parser.add_argument("--operator", action="append", choices=sorted(RTL_OPERATORS),
                             help="draw with these operators only")
    draw_parser.add_argument("--logic", help="the logic the stretch holds, for the note")
    draw_parser.add_argument("--check", default="", help="the CI check that must catch the rows, a shell command")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=1200)
    run_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.verb == "draw":
        span = []
        for part in (args.lines or "").split(","):
            if part:
                first, _, last = part.partition("-")
                span.append((int(first), int(last or first)))
        if span and not args.file:
            parser.error("--lines needs --file")
        if args.file and not os.path.isfile(args.file):
            parser.error(f"no such file {args.file}")
        draw(args.count, args.seed, args.constraint, args.file, span, args.operator, args.logic,
             args.check)
        return 0
    return run(args.ids, args.timeout, args.jobs)


if __name__ == "__main__":
    sys.exit(main())
