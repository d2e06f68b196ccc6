# Floorplan for gmd_top, run by nextpnr-ecp5 --pre-place
#
# The receive lines sit beside their PHY banks (lines 0 and 1 on the left
# bank 6, lines 2 and 3 on the right bank 3), the state engine along the top
# beside the SRAM data banks 0 and 1 and the address bank 7, and the merger
# and formatter between them. Only fabric cells are constrained; I/O cells
# stay at their pins.

REGIONS = {
    "engine": (2, 2, 124, 25, ["u_engine.", "u_sram_phy."]),
    "left_lines": (2, 30, 42, 93, ["g_line[0].", "g_line[1]."]),
    "right_lines": (84, 30, 124, 93, ["g_line[2].", "g_line[3]."]),
    "centre": (43, 28, 83, 93, ["u_merger.", "u_formatter.", "u_state_counters."]),
}
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

for region, (x0, y0, x1, y1, _) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    for region, (_, _, _, _, prefixes) in REGIONS.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells constrained to {region} {REGIONS[region][:4]}")
