#!/usr/bin/env python3
"""Worst routed path of each clock in nextpnr logs."""

import argparse
import re
import sys

from timing_summary import CLOCKS, routed_section

REPORT = re.compile(r"^Info: Critical path report for clock '([^']+)' \(posedge -> posedge\):$")
STEP = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup)\s+(-?[\d.]+)\s+(-?[\d.]+) (Source|Net) (\S+)")
SINK = re.compile(r"^Info:\s+Sink (\S+)$")
TOTAL = re.compile(r"^Info: (-?[\d.]+) ns logic, (-?[\d.]+) ns routing$")
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': (-?[\d.]+) MHz")


def clock_name(net):
    for name, _target, pattern in CLOCKS:
        if re.search(pattern, net):
            return name
    # Keep an unknown clock under its own net name (out-of-context runs)
    return net


def worst_paths(log_text):
    """Return ({clock: path}, errors) from the routed section of one log."""
    section = routed_section(log_text)
    if section is None:
        return {}, ["no 'Routing complete.' line: the log holds no routed timing"]
    paths, errors, current = {}, [], None
    for line in section.splitlines():
        line = line.rstrip()
        report = REPORT.match(line)
        if report:
            current = {"clock": clock_name(report.group(1)), "start": None, "end": None, "steps": 0}
            continue
        fmax = FMAX.match(line)
        if fmax and clock_name(fmax.group(1)) in paths:
            paths[clock_name(fmax.group(1))]["fmax"] = float(fmax.group(2))
        if current is None:
            continue
        step = STEP.match(line)
        sink = SINK.match(line)
        total = TOTAL.match(line)
        if step:
            current["steps"] += 1
            if step.group(1) == "clk-to-q" and current["start"] is None:
                current["start"] = step.group(5)
            if step.group(1) == "setup":
                current["end"] = step.group(5)
        elif sink:
            current["last_sink"] = sink.group(1)
        elif total:
            if current["start"] is None or current["end"] is None:
                errors.append(f"path of {current['clock']} has no start or no end")
            current["logic"] = float(total.group(1))
            current["routing"] = float(total.group(2))
            if current["clock"] is not None:
                paths[current["clock"]] = current
            current = None
    if current is not None:
        errors.append(f"path report of {current['clock']} has no total line")
    return paths, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="SEED=LOG pairs")
    parser.add_argument("--clock", action="append", default=[])
    args = parser.parse_args()
    clocks = args.clock or ["state_clk", "tx_clk"]
    failed = False
    print("| Seed | Clock | Fmax (MHz) | Logic (ns) | Routing (ns) | Start | End |")
    print("|---|---|---|---|---|---|---|")
    for pair in args.logs:
        seed, _, log = pair.partition("=")
        with open(log) as handle:
            paths, errors = worst_paths(handle.read())
        for error in errors:
            print(f"worst_paths: {seed}: {error}", file=sys.stderr)
            failed = True
        for clock in clocks:
            path = paths.get(clock)
            if path is None or "fmax" not in path:
                print(f"worst_paths: {seed}: no routed path report or Fmax for {clock}", file=sys.stderr)
                failed = True
                continue
            print(f"| {seed} | {clock} | {path['fmax']:.2f} | {path['logic']:.2f} | {path['routing']:.2f} "
                  f"| `{path['start']}` | `{path['end']}` |")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
