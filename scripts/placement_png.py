#!/usr/bin/env python3
import argparse
import ast
import json
import re
import struct
import zlib
from collections import Counter, defaultdict

COLORS = {
    "link": (60, 110, 220), "shading": (60, 170, 80), "segment": (230, 200, 40),
    "run_fifo": (150, 150, 150), "labeler": (210, 50, 50), "matcher": (150, 70, 190),
    "eth": (240, 140, 30), "encoder": (40, 190, 190), "capture": (120, 70, 30),
    "flash": (240, 120, 200), "other": (110, 110, 110),
}
UNIT = re.compile(r"u_(link|shading|segment|run_fifo|labeler|matcher|eth|encoder|capture|flash)\b")
CAMERA_COLORS = [(60, 110, 220), (60, 170, 80), (210, 50, 50), (150, 70, 190)]
CAMERA = re.compile(r"gen_camera\[(\d)\]")


def unit_of(name):
    match = UNIT.search(name)
    return match.group(1) if match else "other"


def camera_of(name):
    match = CAMERA.search(name)
    if match:
        return f"camera{match.group(1)}"
    unit = unit_of(name)
    return unit if unit in ("eth", "capture", "flash") else "other"


def regions_of(path):
    tree = ast.parse(open(path).read())
    for node in tree.body:
        if isinstance(node, ast.Assign) and getattr(node.targets[0], "id", "") == "REGIONS":
            return ast.literal_eval(node.value)
    raise SystemExit(f"placement_png: no REGIONS in {path}")


def placed_cells(path):
    """(name, x, y) from a routed netlist or from flow/dump_placement.py's text."""
    if path.endswith(".txt"):
        for line in open(path):
            name, x, y = line.rsplit(None, 2)
            yield name, int(x), int(y)
        return
    design = json.load(open(path))
    module = next(iter(design["modules"].values()))
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            yield name, int(match.group(1)), int(match.group(2))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\0" + bytes(c for px in row for c in px) for row in pixels)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=6)
    parser.add_argument("--by-camera", action="store_true",
                        help="colour camera units by camera instead of by unit")
    parser.add_argument("--regions", help="floorplan script whose REGIONS are outlined")
    args = parser.parse_args()

    tiles = defaultdict(Counter)
    width = height = 0
    for name, x, y in placed_cells(args.routed_json):
        width, height = max(width, x + 1), max(height, y + 1)
        tiles[(x, y)][camera_of(name) if args.by_camera else unit_of(name)] += 1

    scale = args.scale
    pixels = [[(255, 255, 255)] * (width * scale) for _ in range(height * scale)]
    for (x, y), counts in tiles.items():
        key = counts.most_common(1)[0][0]
        color = CAMERA_COLORS[int(key[-1])] if key.startswith("camera") else COLORS[key]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = color
    if args.regions:
        for x0, y0, x1, y1 in regions_of(args.regions).values():
            for x in range(x0 * scale, (x1 + 1) * scale):
                for y in (y0 * scale, (y1 + 1) * scale - 1):
                    pixels[y][x] = (0, 0, 0)
            for y in range(y0 * scale, (y1 + 1) * scale):
                for x in (x0 * scale, (x1 + 1) * scale - 1):
                    pixels[y][x] = (0, 0, 0)
    write_png(args.png, pixels, width * scale, height * scale)


if __name__ == "__main__":
    main()
