#!/usr/bin/env python3
"""RTL line coverage per file"""

import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--under", default="rtl")
    arguments = parser.parse_args()

    # Collect the hit count of each line, keeping the best count where points share a line
    lines = {}
    current = None
    try:
        with open(arguments.info) as handle:
            for number, text in enumerate(handle, 1):
                text = text.strip()
                if text.startswith("SF:"):
                    path = os.path.relpath(os.path.normpath(os.path.join(ROOT, text[3:])), ROOT)
                    current = lines.setdefault(path, {})
                elif text.startswith("DA:"):
                    if current is None:
                        print(f"coverage: {arguments.info}:{number}: DA line outside a file record")
                        return 1
                    line, count = text[3:].split(",")[:2]
                    current[int(line)] = max(current.get(int(line), 0), int(count))
    except (OSError, ValueError) as error:
        print(f"coverage: cannot read {arguments.info}: {error}")
        return 1

    rtl = {path: hits for path, hits in lines.items()
           if path.startswith(arguments.under + os.sep) and hits}
    if not rtl:
        print(f"coverage: no {arguments.under}/ files in {arguments.info}")
        return 1

    # Report every RTL file, including any with no coverage points at all
    listed = set()
    for directory, _, names in os.walk(os.path.join(ROOT, arguments.under)):
        listed |= {os.path.relpath(os.path.join(directory, name), ROOT) for name in names if name.endswith(".sv")}
    print("| file | lines | hit | coverage |")
    print("|---|---|---|---|")
    total = hit = 0
    for path in sorted(listed | set(rtl)):
        hits = rtl.get(path, {})
        covered = sum(1 for count in hits.values() if count > 0)
        total += len(hits)
        hit += covered
        share = f"{100.0 * covered / len(hits):.1f}%" if hits else "no points"
        print(f"| {path} | {len(hits)} | {covered} | {share} |")
    percent = 100.0 * hit / total
    print(f"| total | {total} | {hit} | {percent:.1f}% |")
    verdict = "PASS" if percent >= arguments.target else "FAIL"
    print(f"coverage: RTL line coverage {percent:.1f}% against the {arguments.target:.0f}% target: {verdict}")
    return 0 if percent >= arguments.target else 1


if __name__ == "__main__":
    sys.exit(main())
