#!/usr/bin/env python3
"""Netlist preparation for the top-level testbench"""

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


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
            probes |= set(re.findall(r"\bdut\.(\w+)", open(os.path.join(ROOT, "tb", "top", name)).read()))
    module_end = text.index("\nendmodule", header.end())
    body = text[header.end():module_end]
    missing = [probe for probe in sorted(probes)
               if not re.search(rf"^\s*(wire|reg|input|output|inout)\b[^;]*\s\\?{probe}\s*;", body, re.M)]
    if missing:
        print(f"netlist: the testbench probes {' '.join(missing)}, which the netlist does not keep")
        return 1
    print(f"netlist: testbench probes present: {' '.join(sorted(probes))}")

    # Declare the sweep parameter, which synthesis has already fixed, so that the testbench's override binds
    declaration = (f"  // Fixed at synthesis, declared only for the testbench override\n"
                   f"  parameter SWEEP_BEATS = {arguments.sweep_beats};\n")
    with open(arguments.output, "w") as handle:
        handle.write(text[:header.end()] + declaration + text[header.end():])
    print(f"netlist: wrote {arguments.output} with SWEEP_BEATS = {arguments.sweep_beats}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
