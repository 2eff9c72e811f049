# nextpnr-ecp5 --pre-place script: block RAM and multiplier sites per camera.
#
# With almost every block RAM in use the placer legalises them wherever a site
# is free, and one camera's RAMs and multipliers ended up across the whole
# device width (camera 3's labeler RAMs from x 10 to x 120), which made the
# shading and labeler nets the longest of the design. Each camera gets one
# quarter of the RAM sites and half of a multiplier row instead, in the
# order of its pixel path. The two RAMs of each capture write FIFO take the
# innermost free sites of the middle row 46 on their camera's side, next to
# the capture logic in the middle of the device, because the FIFO's read
# data leave the RAM unregistered on a sys_clk path (one FIFO RAM legalised
# on row 82 missed sys_clk). Ethernet and flash RAMs are left to the placer.
#
# Rows (tile y): block RAM 22, 46, 70, 82; multipliers 10, 34, 58. Cameras 0
# and 1 are on the left, next to their bank, 2 and 3 on the right; 1 and 3
# take the upper half of the device, 0 and 2 the lower.
import collections

QUADRANT = {
    # camera: (side, front RAM row, labeler RAM row, shading row, labeler multiplier row)
    1: ("left", 22, 46, 10, 34),
    0: ("left", 70, 82, 58, 58),
    3: ("right", 22, 46, 10, 34),
    2: ("right", 70, 82, 58, 58),
}

# front row, from the device edge inwards
FRONT_UNITS = ["u_link", "u_shading", "u_segment", "u_run_fifo", "u_matcher"]

sites = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in ("DP16KD", "MULT18X18D"):
        loc = ctx.getBelLocation(bel)
        sites[(kind, loc.y)].append((loc.x, loc.z, str(bel)))


def half(kind, row, side):
    # the 26 sites of one half row, nearest the device edge first
    row_sites = sorted(sites[(kind, row)])
    if len(row_sites) != 52:
        raise RuntimeError(f"{kind} row {row} has {len(row_sites)} sites, expected 52")
    return row_sites[:26] if side == "left" else list(reversed(row_sites[26:]))


taken = set()


def place(cell_names, free_sites, what):
    if len(cell_names) > len(free_sites):
        raise RuntimeError(f"{what}: {len(cell_names)} cells for {len(free_sites)} sites")
    for name, site in zip(cell_names, free_sites):
        if site[2] in taken:
            raise RuntimeError(f"{what}: site {site[2]} given twice")
        ctx.cells[name].setAttr("BEL", site[2])
        taken.add(site[2])
    return free_sites[len(cell_names):]


cells = collections.defaultdict(list)
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind in ("DP16KD", "MULT18X18D") and name.startswith("gen_camera["):
        camera = int(name[len("gen_camera["):name.index("]")])
        unit = name.split(".")[1]
        cells[(kind, camera, unit)].append(name)

placed = 0
for camera, (side, front_row, labeler_row, shading_row, multiplier_row) in sorted(QUADRANT.items()):
    front = half("DP16KD", front_row, side)
    for unit in FRONT_UNITS:
        # the hue table after the shading tables, next to segmentation, which
        # takes its spot value
        names = sorted(cells[("DP16KD", camera, unit)], key=lambda n: (".u_spot." in n, n))
        front = place(names, front, f"camera {camera} {unit} RAMs")
        placed += len(names)
    names = sorted(cells[("DP16KD", camera, "u_labeler")])
    place(names, half("DP16KD", labeler_row, side), f"camera {camera} labeler RAMs")
    placed += len(names)

    # shading: pixel 0 nearest the edge, each pixel's three gain products first
    shading = sorted(cells[("MULT18X18D", camera, "u_shading")],
                     key=lambda n: (n.split(".")[2].split("_")[0][-2], "product" in n, n))
    rest = place(shading, half("MULT18X18D", shading_row, side), f"camera {camera} shading multipliers")
    placed += len(shading)
    labeler = sorted(cells[("MULT18X18D", camera, "u_labeler")])
    if multiplier_row == shading_row:
        place(labeler, rest, f"camera {camera} labeler multipliers")
    else:
        place(labeler, [s for s in half("MULT18X18D", multiplier_row, side) if s[2] not in taken],
              f"camera {camera} labeler multipliers")
    placed += len(labeler)

# capture write FIFOs, innermost first
fifos = collections.defaultdict(list)
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD" and name.startswith("u_capture.gen_channel["):
        fifos[int(name[len("u_capture.gen_channel["):name.index("]")])].append(name)
for channel, names in sorted(fifos.items()):
    free = [s for s in reversed(half("DP16KD", 46, QUADRANT[channel][0])) if s[2] not in taken]
    place(sorted(names), free, f"capture channel {channel} FIFO RAMs")
    print(f"Info: place_blocks: capture channel {channel} FIFO RAMs given sites")

# the capture reader's buffer and the request parser's operation RAM are read
# straight into registers on sys_clk paths, so they take the free sites of
# row 46 nearest the middle, left and right (seeds 1 and 3 of 8da5bee
# legalised them on row 82 and missed sys_clk)
for prefix, side in (("u_capture.u_reader.", "left"), ("u_eth.u_parse.", "right")):
    names = []
    for name, cell in ctx.cells:
        if str(cell.type) == "DP16KD" and name.startswith(prefix):
            names.append(name)
    free = [s for s in reversed(half("DP16KD", 46, side)) if s[2] not in taken]
    place(sorted(names), free, f"{prefix} RAMs")
    print(f"Info: place_blocks: {len(names)} {prefix} RAMs given sites")

# capture's two multipliers sit between registers on sys_clk paths, so they
# take the free sites of multiplier row 34 nearest the middle (seed 4 of
# 8da5bee placed the settings multiplier 25 tiles from its registers)
multipliers = []
for name, cell in ctx.cells:
    if str(cell.type) == "MULT18X18D" and name.startswith("u_capture."):
        multipliers.append(name)
middle = sorted((s for s in sites[("MULT18X18D", 34)] if s[2] not in taken), key=lambda s: abs(s[0] - 63))
place(sorted(multipliers), middle, "capture multipliers")
print("Info: place_blocks: capture multipliers given sites")

total = sum(len(names) for names in cells.values())
if placed != total:
    raise RuntimeError(f"{total - placed} block RAMs or multipliers of the cameras are in no unit listed here")
print(f"Info: place_blocks: {placed} block RAMs and multipliers of the cameras given sites")
