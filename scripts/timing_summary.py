#!/usr/bin/env python3
"""Summarize a nextpnr run: each clock against its target, hold, utilization."""

import argparse
import json
import re
import sys

# design clocks, matched on nextpnr's clock net names
CLOCKS = [
    ("state_clk", 90.0, r"state_clk"),
    ("tx_clk", 125.0, r"tx_clk"),
    ("reg_clk", 30.0, r"reg_clk"),
    ("rx_clk[0]", 125.0, r"in_rxc\[0\]|rx_clk\[0\]"),
    ("rx_clk[1]", 125.0, r"in_rxc\[1\]|rx_clk\[1\]"),
    ("rx_clk[2]", 125.0, r"in_rxc\[2\]|rx_clk\[2\]"),
    ("rx_clk[3]", 125.0, r"in_rxc\[3\]|rx_clk\[3\]"),
]
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:path|clock) '([^']+)'")


def summarize(log_text, report):
    """Return (rows, hold_count, errors)."""
    final = {}
    for match in FMAX.finditer(log_text):
        final[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    rows, errors = [], []
    if not final:
        errors.append("no 'Max frequency' lines: timing analysis did not run or was not logged")
    for name, target, pattern in CLOCKS:
        nets = [net for net in final if re.search(pattern, net)]
        if not nets:
            errors.append(f"{name}: no clock net matching /{pattern}/ in the timing report")
            continue
        achieved = min(final[net][0] for net in nets)
        rows.append((name, target, achieved, achieved >= target))
        if achieved < target:
            errors.append(f"{name}: {achieved:.2f} MHz below its {target:.1f} MHz target")
    holds = [int(m.group(1)) for m in HOLD.finditer(log_text)]
    hold_count = holds[-1] if holds else len(HOLD_PATH.findall(log_text))
    if hold_count:
        errors.append(f"{hold_count} hold/min-delay violations")
    if report is not None and not report.get("utilization"):
        errors.append("no utilization section in the report")
    return rows, hold_count, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        log_text = open(args.log).read()
        report = json.load(open(args.report)) if args.report else None
    except (OSError, ValueError) as error:
        print(f"timing: cannot read inputs: {error}")
        return 1
    rows, hold_count, errors = summarize(log_text, report)
    print("| clock | target MHz | achieved MHz | met |")
    print("|---|---|---|---|")
    for name, target, achieved, met in rows:
        print(f"| {name} | {target:.1f} | {achieved:.2f} | {'yes' if met else 'no'} |")
    print(f"hold/min-delay violations reported by nextpnr: {hold_count}")
    if report is not None:
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL"):
            entry = report["utilization"].get(kind)
            if entry:
                print(f"utilization {kind}: {entry['used']} of {entry['available']}")
    for error in errors:
        print(f"timing: MISS {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
