# nextpnr-ecp5 --pre-place script: regions of the floorplan in tile coordinates
# (x 0 to 126 left to right, y 0 to 95 top to bottom). Banks 7 and 6 are on the
# left edge (rows 11-44 and 47-92), banks 2 and 3 on the right edge, banks 0 and
# 1 along the top. Multiplier rows are y 10, 34 and 58.

REGIONS = {
    "web_a":   (1, 1, 62, 94),
    "web_b":   (64, 1, 125, 94),
    "mac":     (1, 47, 44, 94),
    "capture": (8, 1, 118, 30),
}

PREFIXES = [
    ("gen_camera[0].", "web_a"),
    ("gen_camera[1].", "web_a"),
    ("gen_camera[2].", "web_b"),
    ("gen_camera[3].", "web_b"),
    ("u_eth.", "mac"),
    ("u_capture.", "capture"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# only fabric cells: the I/O logic, edge clocks and dividers sit on fixed
# sites at the device edge, outside every region
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if str(cell.type) not in FABRIC:
        continue
    for prefix, region in PREFIXES:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for name, count in counts.items():
    print(f"Info: floorplan region {name} {REGIONS[name]} holds {count} cells")
