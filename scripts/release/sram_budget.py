#!/usr/bin/env python3
"""SRAM I/O budget from the routed design.

Reads the io_delays lines that scripts/io_delays.py prints into a nextpnr log
(the post-route script of scripts/pnr.sh), takes the three routed figures the
budget needs (ODDRX1F to pad, pad to IDDRX1F, tristate register to pad) and
works out every row of the SRAM budget of the specification (I/O timing,
SRAM) with its fixed figures. It fails when a row that the controller uses
is negative, when the back-to-back read-to-write row is below 0.5 ns while
READ_WRITE_IDLE is clear, when an enable is not in its I/O logic, or when a
line it needs is missing or cannot be parsed.
"""

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Fixed figures of the budget (specification, I/O timing, SRAM), in ns
T = 1000.0 / 90.0                 # state_clk period
P = T * 225.0 / 360.0             # sram_clk after state_clk
ODDR = (0.739, 0.743)             # ODDRX1F clock to output, Trellis database
OUT_BUFFER = (1.819, 2.193)       # LVCMOS33 output
IN_BUFFER = (0.921, 0.970)        # LVCMOS33 input
TSREG = 0.763                     # tristate register clock to output
ENABLE_BUFFER = (2.113, 2.542)    # LVCMOS33 output enable
IDDR_SETUP, IDDR_HOLD = 0.31, 0.20
CLOCK_SKEW = 0.3                  # state_clk to sram_clk at the I/O cells, assumed
PIN_SKEW = 0.5                    # output skew between SRAM pins, assumed
FLIGHT = (0.3, 0.5)               # board flight time, one way, assumed
T_S, T_H = 1.4, 0.4               # SRAM setup and hold, assumed
T_CO, T_DOH = 3.2, 1.3            # SRAM clock to data and data hold, assumed
T_CLZ, T_CHZ = 1.0, 3.0           # SRAM clock to low and high impedance, assumed
DQ_PINS = 72
TURNAROUND_LIMIT = 0.5            # below this the read-to-write idle cycle is required

LINE = re.compile(r"^io_delays: (\S+) \| (\S+) \| (\S+(?: before \S+)?) \| (\d+) \| ([0-9.]+) \| ([0-9.]+)$")


def read_rows(path):
    """Every io_delays row of the log as (net, source, sink, sinks, min, max)."""
    rows = []
    with open(path, errors="replace") as handle:
        for text in handle:
            text = text.rstrip("\n")
            if not text.startswith("io_delays:"):
                continue
            if text.startswith("io_delays: net |") or re.match(r"^io_delays: \d+ groups from \d+ nets$", text):
                continue
            found = LINE.match(text)
            if not found:
                raise ValueError(f"unparsed io_delays line: {text}")
            net, source, sink, sinks, low, high = found.groups()
            rows.append((net, source, sink, int(sinks), float(low), float(high)))
    return rows


def routed(rows, sources, sink, what):
    """Smallest and largest route of the SRAM arcs (the PHY's nets and the sram_ pins) from any of
    the sources to sink, with their sink count."""
    chosen = [row for row in rows if row[0].startswith(("u_sram_phy.", "sram_")) and row[1] in sources
              and row[2] == sink]
    if not chosen:
        raise ValueError(f"no io_delays line for {what} ({' or '.join(sources)} to {sink} on the SRAM nets)")
    return min(row[4] for row in chosen), max(row[5] for row in chosen), sum(row[3] for row in chosen)


def read_write_idle():
    """READ_WRITE_IDLE as the engine declares it."""
    path = os.path.join(ROOT, "rtl", "engine", "gmd_engine.sv")
    with open(path) as handle:
        found = re.search(r"parameter\s+bit\s+READ_WRITE_IDLE\s*=\s*1'b([01])", handle.read())
    if not found:
        raise ValueError(f"READ_WRITE_IDLE not found in {path}")
    return found.group(1) == "1"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="nextpnr log with the io_delays lines")
    arguments = parser.parse_args()

    try:
        rows = read_rows(arguments.log)
        out_route = routed(rows, ("SIOLOGIC.IOLDO", "IOLOGIC.IOLDO"), "TRELLIS_IO.IOLDO",
                           "ODDRX1F outputs to their pads")
        in_route = routed(rows, ("TRELLIS_IO.O",), "SIOLOGIC.PADDI", "DQ pads to their IDDRX1F")
        enable_route = routed(rows, ("SIOLOGIC.IOLTO",), "TRELLIS_IO.IOLTO", "DQ enables to their pads")
        idle = read_write_idle()
    except (OSError, ValueError) as error:
        print(f"sram_budget: {error}")
        print("sram_budget: FAIL")
        return 1

    failures = []
    print(f"sram_budget: routed ODDRX1F to pad {out_route[0]:.3f} to {out_route[1]:.3f} ns "
          f"({out_route[2]} sinks), pad to IDDRX1F {in_route[0]:.3f} to {in_route[1]:.3f} ns "
          f"({in_route[2]} sinks), tristate register to pad {enable_route[0]:.3f} to "
          f"{enable_route[1]:.3f} ns ({enable_route[2]} sinks)")
    if enable_route[2] != DQ_PINS:
        failures.append(f"{enable_route[2]} DQ enables leave a tristate register in their I/O logic, not {DQ_PINS}")
    if in_route[2] < DQ_PINS:
        failures.append(f"{in_route[2]} pads reach an IDDRX1F, fewer than the {DQ_PINS} DQ pins")

    t_out = (ODDR[0] + out_route[0] + OUT_BUFFER[0], ODDR[1] + out_route[1] + OUT_BUFFER[1])
    t_in = (IN_BUFFER[0] + in_route[0], IN_BUFFER[1] + in_route[1])
    t_en = (TSREG + enable_route[0] + ENABLE_BUFFER[0], TSREG + enable_route[1] + ENABLE_BUFFER[1])
    print(f"sram_budget: tOUT {t_out[0]:.2f} to {t_out[1]:.2f} ns, tIN {t_in[0]:.2f} to {t_in[1]:.2f} ns, "
          f"tEN {t_en[0]:.2f} to {t_en[1]:.2f} ns, READ_WRITE_IDLE {int(idle)}")

    read_write = (3 * T + t_en[0]) - (P + 2 * T + t_out[1] + PIN_SKEW + T_CHZ)
    write_read = (P + 2 * T + t_out[0] + CLOCK_SKEW + T_CLZ) - (3 * T + t_en[1])
    budget = [
        ("Address, control and write data, setup at the SRAM", P - PIN_SKEW - CLOCK_SKEW - T_S, True),
        ("Address, control and write data, hold at the SRAM", T - P - PIN_SKEW - CLOCK_SKEW - T_H, True),
        ("Read data, setup at edge k + 3",
         3 * T - (P + T + t_out[1] + PIN_SKEW + T_CO + FLIGHT[1] + t_in[1]) - IDDR_SETUP - CLOCK_SKEW, True),
        ("Read data, hold at edge k + 3",
         (P + 2 * T + t_out[0] + FLIGHT[0] + T_DOH + FLIGHT[0] + t_in[0]) - 3 * T - IDDR_HOLD - CLOCK_SKEW, True),
        ("First write beat after a read or an idle cycle, setup at the SRAM",
         P + t_out[0] - t_en[1] - PIN_SKEW - CLOCK_SKEW - T_S, True),
        ("Read followed at once by a write, SRAM released before the FPGA drives", read_write, not idle),
        ("Read, idle cycle, write, SRAM released before the FPGA drives", read_write + T, idle),
        ("Write followed at once by a read, FPGA released before the SRAM drives", write_read, False),
        ("Write, idle cycle, read, FPGA released before the SRAM drives", write_read + T, True),
    ]
    print("sram_budget: row | margin ns | used by the controller")
    for name, margin, used in budget:
        print(f"sram_budget: {name} | {margin:.2f} | {'yes' if used else 'no, never issued'}")
        if used and margin < 0:
            failures.append(f"{name}: {margin:.2f} ns")
    if not idle and read_write < TURNAROUND_LIMIT:
        failures.append(f"read followed at once by a write at {read_write:.2f} ns, below {TURNAROUND_LIMIT} ns, "
                        f"with READ_WRITE_IDLE clear")

    for failure in failures:
        print(f"sram_budget: miss: {failure}")
    print(f"sram_budget: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
