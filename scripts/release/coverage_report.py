#!/usr/bin/env python3
"""RTL line coverage per file"""

import argparse
import os
import sys

ROOT = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def read_info(path, under):
    """Map each file under the folder to its lines and their best hit count."""
    lines = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith("SF:"):
                # Resolve links, because the unit testbenches build through a tree of them
                name = os.path.relpath(os.path.realpath(os.path.join(ROOT, text[3:])), ROOT)
                current = lines.setdefault(name, {}) if name.startswith(under + os.sep) else {}
            elif text.startswith("DA:"):
                if current is None:
                    raise ValueError(f"{path}:{number}: DA line outside a file record")
                line, count = text[3:].split(",")[:2]
                current[int(line)] = max(current.get(int(line), 0), int(count))
    return {name: hits for name, hits in lines.items() if hits}


def percent(hit, total):
    return f"{100.0 * hit / total:.1f}%" if total else "no points"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="merged lcov file of every run")
    parser.add_argument("--part", action="append", default=[], metavar="NAME=INFO",
                        help="lcov file of one part, shown as a column of its own")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--under", default="rtl")
    arguments = parser.parse_args()

    try:
        merged = read_info(arguments.info, arguments.under)
        parts = []
        for entry in arguments.part:
            name, path = entry.split("=", 1)
            parts.append((name, read_info(path, arguments.under)))
    except (OSError, ValueError) as error:
        print(f"coverage: cannot read coverage data: {error}")
        return 1
    if not merged:
        print(f"coverage: no {arguments.under}/ files in {arguments.info}")
        return 1

    # Report every RTL file, including any with no coverage points at all
    listed = set()
    for directory, _, names in os.walk(os.path.join(ROOT, arguments.under)):
        listed |= {os.path.relpath(os.path.join(directory, name), ROOT) for name in names if name.endswith(".sv")}
    part_names = [name for name, _ in parts]
    print("| file | lines | hit | coverage |" + "".join(f" {name} alone |" for name in part_names))
    print("|---|---|---|---|" + "---|" * len(parts))
    total = hit = 0
    part_hits = [0] * len(parts)
    for path in sorted(listed | set(merged)):
        hits = merged.get(path, {})
        covered = sum(1 for count in hits.values() if count > 0)
        total += len(hits)
        hit += covered
        row = f"| {path} | {len(hits)} | {covered} | {percent(covered, len(hits))} |"
        for index, (_, part) in enumerate(parts):
            part_covered = sum(1 for line, count in part.get(path, {}).items() if count > 0 and line in hits)
            part_hits[index] += part_covered
            row += f" {percent(part_covered, len(hits))} |"
        print(row)
    print(f"| total | {total} | {hit} | {percent(hit, total)} |"
          + "".join(f" {percent(count, total)} |" for count in part_hits))

    # List the uncovered lines, for the reasons in the run record
    print("")
    for path in sorted(merged):
        missed = sorted(line for line, count in merged[path].items() if count == 0)
        if missed:
            print(f"uncovered {path}: {' '.join(str(line) for line in missed)}")

    share = 100.0 * hit / total
    verdict = "PASS" if share >= arguments.target else "FAIL"
    print(f"coverage: RTL line coverage {share:.1f}% against the {arguments.target:.0f}% target: {verdict}")
    return 0 if share >= arguments.target else 1


if __name__ == "__main__":
    sys.exit(main())
