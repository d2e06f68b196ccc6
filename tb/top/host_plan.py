#!/usr/bin/env python3
"""Register test plan for the host testbench, read from the Interface document."""

import argparse
import re
import sys

PATTERNS = (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5)
UNMAPPED_EXTRA = (0x0800, 0x1000, 0x2000, 0x4000, 0x4400, 0x7FFF)
MAP_END = 0x500
SECTIONS = ("Control and status", "Engine and merge settings", "Line settings",
            "Shard settings", "Counters")


class PlanError(Exception):
    pass


def section_text(lines, title):
    """Return the lines of one subsection of the register bus chapter."""
    for index, text in enumerate(lines):
        if text.strip() == title and index + 1 < len(lines) and lines[index + 1].startswith("~~~"):
            body = []
            for later in lines[index + 2:]:
                if later.startswith(("~~~", "---")):
                    body.pop()
                    break
                body.append(later)
            return body
    raise PlanError(f"section '{title}' not found")


def list_table(body, title):
    """Parse the first list-table of a section into a header and rows of cell text."""
    rows = []
    inside = False
    for text in body:
        if text.strip().startswith(".. list-table::"):
            if inside:
                break
            inside = True
            continue
        if not inside:
            continue
        stripped = text.strip()
        if stripped.startswith(":"):
            continue
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows and text.startswith("     -"):
            rows[-1].append(stripped[2:])
        elif stripped and rows and text.startswith("       "):
            rows[-1][-1] += " " + stripped
        elif stripped and rows:
            break
    if len(rows) < 2:
        raise PlanError(f"no register table in section '{title}'")
    header, data = rows[0], rows[1:]
    for row in data:
        if len(row) != len(header):
            raise PlanError(f"section '{title}': row {row[:2]} has {len(row)} cells, "
                            f"header has {len(header)}")
    return header, data


def field_bits(fields):
    """Return the mask of the bit ranges named in a fields cell, and of those named 'start'."""
    mask = 0
    start_mask = 0
    first_sentence = fields.split(". ")[0]
    for item in first_sentence.replace("read: ", "").split(", "):
        match = re.match(r"^(0|[1-9]\d?)(?::(0|[1-9]\d?))?(?: (\S.*))?$", item.strip())
        if not match:
            continue
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) else high
        if high > 31 or low > high:
            raise PlanError(f"bad bit range in '{fields}'")
        bits = ((1 << (high - low + 1)) - 1) << low
        mask |= bits
        if (match.group(3) or "").startswith("start"):
            start_mask |= bits
    if mask == 0:
        raise PlanError(f"no bit range in fields '{fields}'")
    return mask, start_mask


def parse_value(text):
    """Reset values of eight digits are hex words, shorter ones are decimal."""
    text = text.strip()
    if re.fullmatch(r"[0-9A-F]{8}", text):
        return int(text, 16)
    if re.fullmatch(r"\d+", text):
        return int(text)
    return None


def expand(address_text, repeat, name):
    """Expand an address such as '104 + 20 i + g' into (address, label) pairs."""
    parts = [part.strip() for part in address_text.split("+")]
    base = int(parts[0], 16)
    stride = None
    entries = [0]
    for part in parts[1:]:
        match = re.fullmatch(r"([0-9A-F]+) ([ik])", part)
        if match:
            stride = int(match.group(1), 16)
        elif part == "g":
            entries = [0, 1, 2, 3]
        else:
            raise PlanError(f"cannot read address '{address_text}'")
    result = []
    for instance in range(repeat if stride else 1):
        for entry in entries:
            label = name
            if stride:
                label += f"[{instance}]"
            if len(entries) > 1:
                label += f".{entry}"
            result.append((base + (stride or 0) * instance + entry, label, instance))
    return result


def registers(document):
    """Return every register of the map as a dictionary, in document order."""
    lines = document.splitlines()
    found = []
    for title in SECTIONS:
        body = section_text(lines, title)
        header, rows = list_table(body, title)
        column = {name: index for index, name in enumerate(header)}
        for needed in ("Address", "Name"):
            if needed not in column:
                raise PlanError(f"section '{title}' has no {needed} column")
        if title == "Counters":
            text = " ".join(body)
            if "Every counter is RO" not in text or "reads 0 after configuration" not in text:
                raise PlanError("the counters section no longer says that counters are RO and read 0")
        for row in rows:
            name = row[column["Name"]]
            access = row[column["Access"]] if "Access" in column else "RO"
            reset_text = row[column["Reset"]] if "Reset" in column else "0"
            fields = row[column["Fields"]] if "Fields" in column else "31:0 count"
            side = row[column["Side effects"]] if "Side effects" in column else ""
            mask, start_mask = field_bits(fields)
            clamp = re.search(r"A value above ([\d,]+) is stored as ([\d,]+)", fields)
            per_line = re.findall(r"(\d+) \(lines ([\d, ]+)\)", reset_text)
            repeat = 4
            for address, label, instance in expand(row[column["Address"]], repeat, name):
                reset = parse_value(reset_text)
                for value, owners in per_line:
                    if str(instance) in [owner.strip() for owner in owners.split(",")]:
                        reset = int(value)
                if reset is None and reset_text != "see fields":
                    raise PlanError(f"{name}: cannot read reset value '{reset_text}'")
                found.append({
                    "address": address, "name": label, "access": access, "reset": reset,
                    "mask": mask, "start_mask": start_mask, "side": side,
                    "clamp": int(clamp.group(2).replace(",", "")) if clamp else None,
                })
    addresses = [entry["address"] for entry in found]
    if len(set(addresses)) != len(addresses):
        raise PlanError("two registers share an address")
    return found


def unmapped(found):
    """First and last address of every hole in the map, and a few far addresses."""
    mapped = {entry["address"] for entry in found}
    holes = []
    address = 0
    while address < MAP_END:
        if address in mapped:
            address += 1
            continue
        first = address
        while address < MAP_END and address not in mapped:
            address += 1
        holes.append(first)
        if address - 1 != first:
            holes.append(address - 1)
    return holes + [extra for extra in UNMAPPED_EXTRA if extra not in mapped]


def plan(found):
    """Write the steps: reset reads, ignored writes, a second reset read, then RW patterns."""
    steps = []

    def read(entry, mask, value, label):
        steps.append(f"read {entry:04x} {mask:08x} {value:08x} {label}")

    def write(entry, value, label):
        steps.append(f"write {entry:04x} {value:08x} {label}")

    # Read every reset value
    steps.append("phase reset")
    for entry in found:
        if entry["reset"] is None:
            steps.append(f"status {entry['address']:04x} {entry['name']}")
        else:
            read(entry["address"], 0xFFFFFFFF, entry["reset"], f"{entry['name']}.reset")

    # Write read-only registers and unmapped addresses, which must be ignored
    steps.append("phase ignored")
    for entry in found:
        if entry["access"] == "RO" and entry["reset"] is not None:
            write(entry["address"], 0xFFFFFFFF, entry["name"])
            read(entry["address"], 0xFFFFFFFF, entry["reset"], f"{entry['name']}.ro")
    for address in unmapped(found):
        read(address, 0xFFFFFFFF, 0xDEADBEEF, f"unmapped_{address:04x}")
        write(address, 0x00000000, f"unmapped_{address:04x}")
        read(address, 0xFFFFFFFF, 0xDEADBEEF, f"unmapped_{address:04x}.written")

    # Nothing above may have reached a writable register
    steps.append("phase unchanged")
    for entry in found:
        if entry["reset"] is not None and entry["access"] == "RW":
            read(entry["address"], 0xFFFFFFFF, entry["reset"], f"{entry['name']}.unchanged")

    # Patterns through every plain RW register, then its reset value again
    steps.append("phase readwrite")
    for entry in found:
        if entry["access"] != "RW" or entry["reset"] is None or "A write of any value" in entry["side"]:
            continue
        usable = entry["mask"] & ~entry["start_mask"] & 0xFFFFFFFF
        for pattern in PATTERNS:
            value = pattern & ~entry["start_mask"] & 0xFFFFFFFF
            expect = value & usable
            if entry["clamp"] is not None:
                expect = min(expect, entry["clamp"])
            write(entry["address"], value, entry["name"])
            read(entry["address"], 0xFFFFFFFF, expect, f"{entry['name']}.{pattern:08x}")
        write(entry["address"], entry["reset"], entry["name"])
        read(entry["address"], 0xFFFFFFFF, entry["reset"], f"{entry['name']}.restored")

    # Write-only registers read 0
    steps.append("phase writeonly")
    for entry in found:
        if entry["access"] == "WO":
            read(entry["address"], 0xFFFFFFFF, 0, f"{entry['name']}.read")
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document", help="the Interface document (reStructuredText)")
    parser.add_argument("output", help="plan file for tb_host_top (+plan=)")
    parser.add_argument("--phases", help="keep only these phases, comma separated")
    arguments = parser.parse_args()

    with open(arguments.document, encoding="utf-8") as handle:
        document = handle.read()
    try:
        found = registers(document)
    except PlanError as error:
        print(f"host_plan: {error}", file=sys.stderr)
        return 1
    steps = plan(found)
    if arguments.phases:
        wanted = arguments.phases.split(",")
        kept = []
        keep = False
        for step in steps:
            if step.startswith("phase "):
                keep = step.split()[1] in wanted
            if keep:
                kept.append(step)
        steps = kept
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(steps) + "\n")
    accesses = {}
    for entry in found:
        accesses[entry["access"]] = accesses.get(entry["access"], 0) + 1
    summary = ", ".join(f"{count} {access}" for access, count in sorted(accesses.items()))
    reads = sum(1 for step in steps if step.startswith(("read ", "status ")))
    print(f"host_plan: {len(found)} registers ({summary}), {len(unmapped(found))} unmapped "
          f"addresses, {reads} reads to check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
