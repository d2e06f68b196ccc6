#!/usr/bin/env python3
"""Netlist preparation for the top-level testbench"""

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def netlist_branches(source):
    """Keep the lines that a build with GMD_NETLIST defined compiles."""
    kept, stack = [], []
    for line in source.splitlines():
        directive = re.match(r"\s*`(ifdef|ifndef|else|endif)\b\s*(\w*)", line)
        if directive:
            word, macro = directive.groups()
            if word in ("ifdef", "ifndef"):
                stack.append(None if macro != "GMD_NETLIST" else (word == "ifdef"))
            elif word == "else" and stack and stack[-1] is not None:
                stack[-1] = not stack[-1]
            elif word == "endif" and stack:
                stack.pop()
            continue
        if all(state is not False for state in stack):
            kept.append(line)
    return "\n".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--sweep-beats", type=int, required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"^module gmd_top\(.*?\);\n", text, re.S | re.M)
    if header is None:
        print(f"netlist: no 'module gmd_top' header in {arguments.netlist}")
        return 1

    # Check that every design signal the testbench probes survived synthesis
    probes = set()
    for name in os.listdir(os.path.join(ROOT, "tb", "top")):
        if name.endswith(".sv"):
            source = netlist_branches(open(os.path.join(ROOT, "tb", "top", name)).read())
            probes |= set(re.findall(r"\bdut\.(\w+)", source))
            probes |= set(re.findall(r"\bdut\.\\(\S+)", source))
    module_end = text.index("\nendmodule", header.end())
    body = text[header.end():module_end]
    missing = [probe for probe in sorted(probes)
               if not re.search(rf"^\s*(wire|reg|input|output|inout)\b[^;]*\s\\?{re.escape(probe)}\s*;", body, re.M)]
    if missing:
        print(f"netlist: the testbench probes {' '.join(missing)}, which the netlist does not keep")
        return 1
    print(f"netlist: testbench probes present: {' '.join(sorted(probes))}")

    # Write each bidirectional pad as its driver and its receiver, because
    # Verilator cannot take the tristate inside the installed TRELLIS_IO model
    pad = re.compile(r'  TRELLIS_IO #\(\n    \.DIR\("BIDIR"\)\n  \) \S+ +\(\n(.*?)\n  \);\n', re.S)

    def unfold(match):
        pins = dict(re.findall(r"^\s*\.(\w+)\((.*)\),?$", match.group(1), re.M))
        if set(pins) != {"B", "I", "O", "T"}:
            raise ValueError(f"unexpected TRELLIS_IO pins {sorted(pins)}")
        return (f"  assign {pins['B']} = {pins['T']} ? 1'bz : {pins['I']};\n"
                f"  assign {pins['O']} = {pins['B']};\n")

    try:
        text, pads = pad.subn(unfold, text)
    except ValueError as error:
        print(f"netlist: {error}")
        return 1
    left = text.count("TRELLIS_IO #(")
    if left:
        print(f"netlist: {left} TRELLIS_IO cells of another direction are left, which the testbench cannot model")
        return 1
    print(f"netlist: {pads} bidirectional pads written as assignments")

    # Declare the sweep parameter, which synthesis has already fixed, so that the testbench's override binds
    declaration = (f"  // Fixed at synthesis, declared only for the testbench override\n"
                   f"  parameter SWEEP_BEATS = {arguments.sweep_beats};\n")
    with open(arguments.output, "w") as handle:
        handle.write(text[:header.end()] + declaration + text[header.end():])
    print(f"netlist: wrote {arguments.output} with SWEEP_BEATS = {arguments.sweep_beats}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
