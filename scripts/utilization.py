#!/usr/bin/env python3
"""Print the utilization section of a nextpnr JSON report."""

import json
import sys

WATCH = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DCCA")


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"utilization: cannot read {path}: {error}")
        return 1
    utilization = report.get("utilization")
    if not utilization:
        print(f"utilization: no utilization section in {path}")
        return 1
    for kind in WATCH:
        if kind in utilization:
            entry = utilization[kind]
            print(f"utilization: {kind:14s} {entry['used']:6d} of {entry['available']:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
