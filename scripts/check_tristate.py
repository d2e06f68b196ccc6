#!/usr/bin/env python3
# Check that every DQ enable sits in its pin's I/O logic

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("json", help="packed or routed design written by nextpnr --write")
parser.add_argument("--port", default="sram_dq")
parser.add_argument("--count", type=int, default=72)
args = parser.parse_args()

try:
    with open(args.json) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"tristate: FAIL cannot read {args.json}: {error}")
modules = list(design.get("modules", {}).values())
if len(modules) != 1:
    sys.exit(f"tristate: FAIL expected one module in {args.json}, found {len(modules)}")
top = modules[0]
port = top["ports"].get(args.port)
if port is None:
    sys.exit(f"tristate: FAIL port {args.port} not in {args.json}")
if len(port["bits"]) != args.count:
    sys.exit(f"tristate: FAIL port {args.port} has {len(port['bits'])} bits, expected {args.count}")

# Index the cells by the nets they drive
drivers = {}
for name, cell in top["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            for bit in bits:
                drivers[bit] = (name, cell, pin)

# Find each pin's buffer and judge its enable
print(f"tristate: checking {args.count} pins of {args.port} in {args.json}")
packed = 0
for index, bit in enumerate(port["bits"]):
    pads = [(name, cell) for name, cell in top["cells"].items()
            if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [bit]]
    if len(pads) != 1:
        print(f"tristate: {args.port}[{index}] has {len(pads)} I/O buffers")
        continue
    name, pad = pads[0]
    fault = None
    if pad["connections"].get("T"):
        source = drivers.get(pad["connections"]["T"][0])
        fault = f"T is driven from the fabric ({source[1]['type'] if source else 'no driver'})"
    elif pad["parameters"].get("TRIMUX_TSREG", "").strip() != "IOLTO":
        fault = "the tristate mux does not take the I/O logic register"
    else:
        source = drivers.get((pad["connections"].get("IOLTO") or [None])[0])
        if source is None or source[1]["type"] not in ("SIOLOGIC", "IOLOGIC") or source[2] != "IOLTO":
            fault = "IOLTO is not driven by an I/O logic cell"
        elif source[1]["parameters"].get("TSREG.OUTREGMODE", "").strip() != "FF":
            fault = f"{source[0]} has no tristate register"
        elif not source[1]["connections"].get("TSDATA0"):
            fault = f"{source[0]} has no tristate register input"
    if fault:
        print(f"tristate: {args.port}[{index}] ({name}): {fault}")
    else:
        packed += 1

print(f"tristate: {packed} of {args.count} enables are registers in their I/O logic")
if packed != args.count:
    print("tristate: FAIL")
    sys.exit(1)
print("tristate: pass")
