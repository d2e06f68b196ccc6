#!/usr/bin/env python3
"""Clock-crossing check"""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TABLE = os.path.join(ROOT, "scripts", "release", "crossings.csv")

# Design clocks, matched on nextpnr and netlist net names
CLOCKS = [
    ("rx_clk0", r"in_rxc\[0\]|rx_clk\[0\]"),
    ("rx_clk1", r"in_rxc\[1\]|rx_clk\[1\]"),
    ("rx_clk2", r"in_rxc\[2\]|rx_clk\[2\]"),
    ("rx_clk3", r"in_rxc\[3\]|rx_clk\[3\]"),
    ("state_clk", r"state_clk"),
    ("tx_clk", r"tx_clk"),
    ("reg_clk", r"reg_clk"),
    ("sram_clk", r"sram_cl(oc)?k"),
]
KINDS = ("two-flop", "gray", "reset", "reset-hold", "held", "memory", "port")
FIRST_STAGE_KINDS = ("two-flop", "gray")
RESET_KINDS = ("reset", "reset-hold")

SECTION = re.compile(r"Critical path report for cross-domain path '(.+?)' -> '(.+?)':")
MAX_DELAY = re.compile(r"Max delay (.+?)\s+->\s+(.+?)\s*:\s*([\d.]+) ns")
TOTAL = re.compile(r"([\d.]+) ns logic, ([\d.]+) ns routing")
ENDPOINT = re.compile(r"\b(Source|Sink) (\S+)")

COMBINATIONAL = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV", "DELAYG", "$_TBUF_"}
DATA_PORTS = {
    "TRELLIS_FF": ("CLK", ("DI", "CE", "M", "LSR")),
    "ODDRX1F": ("SCLK", ("D0", "D1")),
    "TRELLIS_DPR16X4": ("WCK", ("DI", "WAD", "WRE")),
}


def say(text):
    print(f"crossings: {text}", flush=True)


def clock_name(net):
    """Map a nextpnr clock label or a net name to a design clock."""
    if net == "<async>":
        return "async"
    for name, pattern in CLOCKS:
        if re.search(pattern, net):
            return name
    return None


def strip_edge(label):
    return label.split(" ", 1)[1] if label.startswith(("posedge ", "negedge ")) else label


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, row in enumerate(csv.DictReader(line for line in handle if not line.startswith("#")), 2):
            try:
                bound = float(row["bound_ns"])
            except (TypeError, ValueError, KeyError):
                raise SystemExit(f"crossings: {path}: row {number} has no numeric bound_ns")
            kind = row["synchronizer"].split()[0] if row.get("synchronizer") else ""
            if kind not in KINDS:
                raise SystemExit(f"crossings: {path}: row {number}: synchronizer must start with one of {KINDS}")
            rows.append({"from": row["from_clock"], "to": row["to_clock"], "pattern": row["signal_pattern"],
                         "kind": kind, "text": row["synchronizer"], "bound": bound, "line": number,
                         "used": 0})
    return rows


def rows_for(rows, source_clock, sink_clock):
    return [row for row in rows if fnmatch.fnmatchcase(source_clock, row["from"])
            and fnmatch.fnmatchcase(sink_clock, row["to"])]


def matching_row(rows, source_clock, sink_clock, source, sink, reset=None):
    for row in rows_for(rows, source_clock, sink_clock):
        if reset is not None and reset != (row["kind"] in RESET_KINDS):
            continue
        if fnmatch.fnmatchcase(sink, row["pattern"]) or fnmatch.fnmatchcase(source, row["pattern"]):
            return row
    return None


# routed log

def parse_log(text):
    """Return the last routed report of each clock pair: {pair: (delay, source, sink)}."""
    sections = {}
    lines = text.splitlines()
    for index, line in enumerate(lines):
        found = SECTION.search(line)
        if not found:
            continue
        source = sink = None
        delay = None
        for body in lines[index + 1:index + 400]:
            if SECTION.search(body) or "Max frequency" in body:
                break
            endpoint = ENDPOINT.search(body)
            if endpoint and endpoint.group(1) == "Source" and source is None:
                source = endpoint.group(2)
            elif endpoint and endpoint.group(1) == "Sink":
                sink = endpoint.group(2)
            total = TOTAL.search(body)
            if total:
                delay = float(total.group(1)) + float(total.group(2))
                break
        sections[(found.group(1), found.group(2))] = (delay, source, sink)
    delays = {}
    for found in MAX_DELAY.finditer(text):
        delays[(found.group(1).strip(), found.group(2).strip())] = float(found.group(3))
    return sections, delays


def check_log(path, rows):
    say(f"routed log {path}")
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        say(f"FAIL cannot read the log: {error}")
        return 1
    if "Routing complete" not in text and "Finished routing" not in text:
        say("FAIL the log does not show a completed route")
        return 1
    sections, delays = parse_log(text)
    if not sections:
        say("FAIL no 'Critical path report for cross-domain path' section in the log")
        return 1

    failures = 0
    pairs = sorted(set(sections) | set(delays))
    say(f"{len(pairs)} clock pairs with cross-domain paths, {len(sections)} with a path report")
    print(f"| from | to | worst ns | bound ns | source | sink | table row | result |")
    print("|---|---|---|---|---|---|---|---|")
    for launch, capture in pairs:
        source_clock = clock_name(strip_edge(launch))
        sink_clock = clock_name(strip_edge(capture))
        delay, source, sink = sections.get((launch, capture), (None, None, None))
        if delay is None:
            delay = delays.get((launch, capture))
        problems = []
        if source_clock is None or sink_clock is None:
            problems.append("unknown clock")
        candidates = rows_for(rows, source_clock or "?", sink_clock or "?")
        row = None
        if not candidates:
            problems.append("clock pair not in the table")
        elif source is None or sink is None:
            problems.append("no path report, endpoints unknown")
        else:
            row = matching_row(rows, source_clock, sink_clock, source, sink)
            if row is None:
                problems.append("endpoints match no row")
        if delay is None:
            problems.append("no delay figure")
        elif row is not None:
            row["used"] += 1
            if delay > row["bound"]:
                problems.append(f"above the row's {row['bound']:.2f} ns bound")
        tightest = min((candidate["bound"] for candidate in candidates), default=None)
        if delay is not None and tightest is not None and delay > tightest and row is not None:
            problems.append(f"other paths of this pair are bounded only by {delay:.2f} ns, "
                            f"above the tightest row bound of {tightest:.2f} ns")
        failures += bool(problems)
        delay_text = "-" if delay is None else f"{delay:.2f}"
        bound_text = "-" if row is None else f"{row['bound']:.2f}"
        row_text = "-" if row is None else str(row["line"])
        print(f"| {source_clock or launch} | {sink_clock or capture} | {delay_text} | {bound_text} | "
              f"{source or '-'} | {sink or '-'} | {row_text} | {'; '.join(problems) or 'ok'} |")
    say("nextpnr reports only the worst path of each clock pair, so the other paths of a pair are "
        "bounded by that worst figure and their endpoints are checked from the netlist")
    say(f"routed log: {len(pairs) - failures} clock pairs ok, {failures} failed")
    return failures


# synthesized netlist

class Netlist:
    def __init__(self, path, port_clocks=None):
        self.port_clocks = port_clocks or {}
        design = json.load(open(path))
        tops = [name for name, module in design["modules"].items()
                if module.get("attributes", {}).get("top")]
        self.module = design["modules"][tops[0] if tops else "gmd_top"]
        self.cells = self.module["cells"]
        self.names = defaultdict(list)
        for name, net in self.module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].append(f"{name}[{position + offset}]" if len(bits) > 1 else name)
        self.driver = {}
        self.pins = {}
        self.loads = defaultdict(list)
        for name, port in self.module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for position, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.pins[bit] = f"{name}[{position}]" if len(port["bits"]) > 1 else name
                        self.driver[bit] = ("port", self.pins[bit])
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = ("cell", name, port)
                    else:
                        self.loads[bit].append((name, port))
        self.clock_cache = {}
        self.cone_cache = {}

    def public_name(self, bit):
        names = [name for name in self.names.get(bit, []) if not name.startswith("$")]
        return min(names, key=len) if names else f"bit{bit}"

    def cell_label(self, name, output_bits=()):
        if not name.startswith("$"):
            return name
        for bit in output_bits:
            label = self.public_name(bit)
            if not label.startswith("bit"):
                return label
        return name

    def clock_of(self, bit):
        """Name the clock on a clock pin by tracing back to a PLL output or a pin."""
        if not isinstance(bit, int):
            return "constant"
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        result = None
        seen = set()
        while result is None:
            if bit in seen:
                result = "unknown"
                break
            seen.add(bit)
            for name in sorted(self.names.get(bit, []), key=len):
                result = clock_name(name)
                if result:
                    break
            if result:
                break
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port":
                result = f"unknown:{self.public_name(bit)}"
                break
            cell = self.cells[driver[1]]
            inputs = [value[0] for port, value in cell["connections"].items()
                      if cell["port_directions"].get(port) == "input" and value and isinstance(value[0], int)]
            if cell["type"] not in COMBINATIONAL or len(inputs) != 1:
                result = f"unknown:{self.public_name(bit)}"
                break
            bit = inputs[0]
        self.clock_cache[bit] = result
        return result

    def sources(self, bit):
        """Return {clock: (example source, through logic)} for the cone that ends at a bit."""
        if not isinstance(bit, int):
            return {}
        if bit in self.cone_cache:
            return self.cone_cache[bit]
        self.cone_cache[bit] = {}
        driver = self.driver.get(bit)
        result = {}
        if bit in self.pins and driver[0] != "port":
            # Read a bidirectional pin as an input as well as through its own driver
            result = {"async": (self.pins[bit], False)}
        if driver is None:
            result = {}
        elif driver[0] == "port":
            clock = self.port_clocks.get(driver[1].split("[")[0], "async")
            result = {clock: (driver[1], False)}
        else:
            name, port = driver[1], driver[2]
            cell = self.cells[name]
            kind = cell["type"]
            connections = cell["connections"]
            label = self.cell_label(name, connections.get(port, []))
            if kind == "TRELLIS_FF":
                result[self.clock_of(connections["CLK"][0])] = (label, False)
            elif kind in ("DP16KD", "PDPW16KD"):
                clock_port = {"DOA": "CLKA", "DOB": "CLKB"}.get(port[:3], "CLKR")
                result[self.clock_of(connections[clock_port][0])] = (label, False)
            elif kind in ("IDDRX1F", "ODDRX1F"):
                result[self.clock_of(connections["SCLK"][0])] = (label, False)
            elif kind == "EHXPLLL":
                result["async"] = (f"{label}.{port}", False)
            elif kind == "TRELLIS_DPR16X4":
                result[self.clock_of(connections["WCK"][0])] = (label, False)
                for address in connections["RAD"]:
                    for clock, (source, _) in self.sources(address).items():
                        result.setdefault(clock, (source, True))
            elif kind in COMBINATIONAL:
                for input_port, bits in connections.items():
                    if cell["port_directions"].get(input_port) != "input":
                        continue
                    for input_bit in bits:
                        for clock, (source, _) in self.sources(input_bit).items():
                            result.setdefault(clock, (source, True))
            else:
                result[f"unknown:{kind}"] = (label, False)
        self.cone_cache[bit] = result
        return result

    def in_reset_chain(self, name):
        """True when a flop's data input is a constant or a flop on the same reset, as in a reset chain."""
        cell = self.cells.get(name) or next((cell for cell_name, cell in self.cells.items()
                                             if self.cell_label(cell_name, cell["connections"].get("Q", [])) == name),
                                            None)
        if cell is None or cell["type"] != "TRELLIS_FF":
            return False
        data = cell["connections"].get("DI", ["0"])[0]
        if not isinstance(data, int):
            return True
        driver = self.driver.get(data)
        if driver is None or driver[0] != "cell":
            return False
        previous = self.cells[driver[1]]
        return previous["type"] == "TRELLIS_FF" and \
            previous["connections"].get("LSR") == cell["connections"].get("LSR")

    def drives_stage(self, bits, clock):
        """True when the bit feeds the data input of a flip-flop on the same clock, without logic."""
        for bit in bits:
            for name, port in self.loads.get(bit, []):
                cell = self.cells[name]
                if cell["type"] == "TRELLIS_FF" and port == "DI" and \
                        self.clock_of(cell["connections"]["CLK"][0]) == clock:
                    return True
        return False


def check_netlist(path, rows, port_clocks):
    say(f"netlist {path}")
    try:
        netlist = Netlist(path, port_clocks)
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL cannot read the netlist: {error}")
        return 1
    sys.setrecursionlimit(200000)

    crossings = {}
    unknown_clocks = set()
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in DATA_PORTS and kind not in ("DP16KD", "PDPW16KD"):
            continue
        connections = cell["connections"]
        if kind in ("DP16KD", "PDPW16KD"):
            groups = [("CLKA", [p for p in connections if p[:3] in ("DIA", "ADA", "WEA", "CEA", "CSA")]),
                      ("CLKB", [p for p in connections if p[:3] in ("DIB", "ADB", "WEB", "CEB", "CSB")])]
            if kind == "PDPW16KD":
                groups = [("CLKW", [p for p in connections if p.startswith(("DI", "ADW", "BE", "CEW"))]),
                          ("CLKR", [p for p in connections if p.startswith(("ADR", "CER"))])]
        else:
            clock_port, ports = DATA_PORTS[kind]
            groups = [(clock_port, [p for p in ports if p in connections])]
        outputs = [bit for port, bits in connections.items()
                   if cell["port_directions"].get(port) == "output" for bit in bits]
        label = netlist.cell_label(name, outputs)

        # List a block RAM whose two ports run on different clocks as a crossing of its own
        if kind in ("DP16KD", "PDPW16KD"):
            write_port, read_port = ("CLKA", "CLKB") if kind == "DP16KD" else ("CLKW", "CLKR")
            write_clock = netlist.clock_of(connections.get(write_port, ["0"])[0])
            read_clock = netlist.clock_of(connections.get(read_port, ["0"])[0])
            if "constant" not in (write_clock, read_clock) and write_clock != read_clock:
                crossings[(label, write_clock, False)] = (read_clock, label, False, kind, outputs)
        for clock_port, ports in groups:
            if clock_port not in connections:
                continue
            clock = netlist.clock_of(connections[clock_port][0])
            if clock.startswith("unknown"):
                unknown_clocks.add((label, clock))
                continue
            if clock == "constant":
                continue
            for port in ports:
                for bit in connections[port]:
                    for source_clock, (source, logic) in netlist.sources(bit).items():
                        if source_clock == clock:
                            continue
                        key = (label, source_clock, port == "LSR")
                        if key not in crossings:
                            crossings[key] = (clock, source, logic, kind, outputs)

    failures = []
    notes = []
    per_row = defaultdict(int)
    for (sink, source_clock, reset), (sink_clock, source, logic, kind, outputs) in sorted(crossings.items()):
        if source_clock.startswith("unknown"):
            failures.append(f"{sink}: input from an element whose clock is not known ({source_clock}, {source})")
            continue
        row = matching_row(rows, source_clock, sink_clock, source, sink, reset)
        if row is None:
            what = "asynchronous reset" if reset else "data"
            failures.append(f"{source_clock} -> {sink_clock}: {what} {source} -> {sink} matches no table row")
            continue
        per_row[row["line"]] += 1
        if row["kind"] == "reset" and not netlist.in_reset_chain(sink):
            failures.append(f"{sink}: takes a foreign asynchronous reset from {source} but is not a stage "
                            "of a reset synchronizer")
            continue
        if row["kind"] in FIRST_STAGE_KINDS and kind == "TRELLIS_FF" and not fnmatch.fnmatchcase(sink, row["pattern"]):
            failures.append(f"{sink}: row {row['line']} names a synchronizer, but the flop that samples "
                            f"{source} is not one of its stages")
            continue
        if row["kind"] in FIRST_STAGE_KINDS and kind == "TRELLIS_FF" and \
                not netlist.drives_stage(outputs, sink_clock) and row["kind"] != "reset":
            failures.append(f"{sink}: first stage of row {row['line']} drives no second stage on {sink_clock}")
        if row["kind"] in FIRST_STAGE_KINDS and logic:
            notes.append(f"{sink}: logic between {source} ({source_clock}) and the first stage")
    for label, clock in sorted(unknown_clocks):
        failures.append(f"{label}: clock pin traced to {clock}")

    say(f"{len(crossings)} flip-flop and memory inputs take data from another clock domain")
    print("| row | from | to | pattern | synchronizer | sinks found |")
    print("|---|---|---|---|---|---|")
    for row in rows:
        print(f"| {row['line']} | {row['from']} | {row['to']} | {row['pattern']} | {row['text']} | "
              f"{per_row.get(row['line'], 0)} |")
    for text in notes[:20]:
        say(f"note: {text}")
    if len(notes) > 20:
        say(f"note: {len(notes) - 20} more with logic ahead of a first stage")
    for text in failures[:40]:
        say(f"FAIL {text}")
    if len(failures) > 40:
        say(f"FAIL {len(failures) - 40} more")
    say("the netlist check cannot tell whether a vector is Gray-coded or held still, whether a held word "
        "is sampled only after its flag has crossed, or whether logic ahead of a first stage can glitch; "
        "those rest on the unit testbenches and the table's own reasons")
    say(f"netlist: {len(crossings)} crossing inputs, {len(failures)} failures")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="routed nextpnr log")
    parser.add_argument("--netlist", help="synthesized JSON netlist")
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--port-clock", action="append", default=[], metavar="PORT=CLOCK",
                        help="take an input port as launched by a clock, for a netlist of one unit")
    arguments = parser.parse_args()
    if not arguments.log and not arguments.netlist:
        parser.error("give --log, --netlist or both")
    try:
        rows = read_table(arguments.table)
    except OSError as error:
        say(f"FAIL cannot read {arguments.table}: {error}")
        print("0 passed, 1 failed")
        return 1
    say(f"{len(rows)} rows in {os.path.relpath(arguments.table, ROOT)}")

    results = []
    if arguments.log:
        results.append(check_log(arguments.log, rows) == 0)
    if arguments.netlist:
        port_clocks = dict(item.split("=", 1) for item in arguments.port_clock)
        results.append(check_netlist(arguments.netlist, rows, port_clocks) == 0)
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
