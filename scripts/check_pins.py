#!/usr/bin/env python3
"""Check that every top-level port has a pin and the I/O standard of its bank."""

import argparse
import json
import os
import re
import sys

# board supply plan: PHYs at 2.5 V left and right, SRAM and controller at 3.3 V
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 3.3}
STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5}
DEDICATED = {r"in_rxc\[\d\]": "PCLKT", r"osc_25m": "GPLL"}


def port_bits(synth_json, top):
    with open(synth_json) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        sys.exit(f"check_pins: top module {top} not in {synth_json}")
    names = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1:
            names[name] = port["direction"]
        else:
            for index in range(width):
                names[f"{name}[{index + offset}]"] = port["direction"]
    return names


def parse_lpf(path):
    locate, iotype = {}, {}
    pattern_locate = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
    pattern_iobuf = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+(.*);$')
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            match = pattern_locate.match(line)
            if match:
                locate[match.group(1)] = match.group(2)
                continue
            match = pattern_iobuf.match(line)
            if match:
                fields = dict(item.split("=", 1) for item in match.group(2).split())
                iotype[match.group(1)] = fields.get("IO_TYPE")
                continue
            if line.startswith("FREQUENCY "):
                continue
            sys.exit(f"check_pins: {path}:{number}: unparsed line: {line}")
    return locate, iotype


def package_pins(database):
    with open(os.path.join(database, "ECP5", "LFE5U-85F", "iodb.json")) as handle:
        iodb = json.load(handle)
    metadata = {(x["row"], x["col"], x["pio"]): x for x in iodb["pio_metadata"]}
    pins = {}
    for pin, site in iodb["packages"]["CABGA554"].items():
        info = metadata[(site["row"], site["col"], site["pio"])]
        pins[pin] = (info["bank"], info.get("function", ""))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", default="gmd_top")
    parser.add_argument("--database", default=os.environ.get(
        "TRELLIS_DB", "/usr/local/share/trellis/database"))
    args = parser.parse_args()

    ports = port_bits(args.json, args.top)
    locate, iotype = parse_lpf(args.lpf)
    pins = package_pins(args.database)
    errors = []

    # every port bit pinned, in a user bank, at the bank's standard
    used = {}
    for name in sorted(ports):
        site = locate.get(name)
        if site is None:
            errors.append(f"{name}: no LOCATE")
            continue
        if site not in pins:
            errors.append(f"{name}: site {site} not in CABGA554")
            continue
        bank, function = pins[site]
        if bank not in BANK_VCCIO:
            errors.append(f"{name}: site {site} in bank {bank}, not a user bank of the plan")
            continue
        standard = iotype.get(name)
        if standard is None:
            errors.append(f"{name}: no IO_TYPE")
        elif STANDARD_VCCIO.get(standard) != BANK_VCCIO[bank]:
            errors.append(f"{name}: {standard} in bank {bank} at {BANK_VCCIO[bank]} V")
        if site in used:
            errors.append(f"{name}: site {site} also used by {used[site]}")
        used[site] = name
        for pattern, needed in DEDICATED.items():
            if re.fullmatch(pattern, name) and needed not in function:
                errors.append(f"{name}: site {site} is not a {needed} pin ({function or 'plain'})")

    # constraints that name no port
    for name in sorted(set(locate) | set(iotype)):
        if name not in ports:
            errors.append(f"{name}: constrained but not a port of {args.top}")

    print(f"check_pins: {len(ports)} port bits, {len(used)} pins in "
          f"{len({pins[s][0] for s in used})} banks")
    for error in errors:
        print(f"check_pins: ERROR {error}")
    if errors:
        print(f"check_pins: {len(errors)} errors")
        return 1
    print("check_pins: every port has a pin and its bank's I/O standard")
    return 0


if __name__ == "__main__":
    sys.exit(main())
