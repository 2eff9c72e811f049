"""Synthetic mark strips with known register offsets.

Inks are ideal subtractive filters whose solid transmission in R, G and B is
given in INK_TRANSMISSION. Each ink absorbs mainly its own complementary
channel, so the identity separation matrix (SEPARATION) turns the complemented
R, G and B into cyan, magenta and yellow densities, and black, which absorbs
all three, lands in the minimum. A partly covered pixel mixes paper and ink
linearly in reflectance, so every plane stays linear in ink coverage and a
symmetric mark keeps its centroid through blur, shading and separation.

A spot ink is a fifth ink of the same kind, chosen by name from SPOT_INKS or
given as its own transmission. Its hue, taken from the solid print on paper,
holds for any coverage, because a linear mix with grey paper keeps the order
and the ratios of the channel differences, and its chroma is linear in
coverage. Most spot inks also absorb in the process channels, so they appear
in those planes as well.

Wedge marks are drawn as a rhombus (two wedges base to base) and line marks as
a bar, so the true centroid of every mark is its geometric center. A mark may
instead be drawn as a chevron (a V whose arms meet at the bottom), which makes
the labeler merge two labels on every copy. Its centroid is not its center,
so chevrons are left out of the accuracy run.
"""
import math

import numpy as np

INKS = ("cyan", "magenta", "yellow", "black")
PLANE = {name: plane for plane, name in enumerate(INKS + ("spot",))}
INK_TRANSMISSION = np.array([
    [0.10, 0.90, 0.96],
    [0.94, 0.10, 0.88],
    [0.97, 0.93, 0.08],
    [0.07, 0.07, 0.07],
])

# solid transmission and the hexcone hue (1/1,536 turn) of the solid print on paper
SPOT_INKS = {
    "orange": ((0.95, 0.45, 0.08), 109),
    "red": ((0.92, 0.12, 0.15), 1526),
    "green": ((0.15, 0.75, 0.35), 597),
    "violet": ((0.45, 0.15, 0.85), 1134),
}
SEPARATION = [[4096, 0, 0], [0, 4096, 0], [0, 0, 4096]]
PAPER = 235
PIXELS = 1024
SUBSAMPLES = 16


def ink_transmission(config):
    """Transmission of every ink of a strip, the spot ink last if it has one."""
    if "spot_ink" not in config:
        return INK_TRANSMISSION
    spot = config["spot_ink"]
    if isinstance(spot, str):
        if spot not in SPOT_INKS:
            raise ValueError(f"unknown spot ink {spot}, known: {', '.join(sorted(SPOT_INKS))}")
        spot = SPOT_INKS[spot][0]
    spot = np.asarray(spot, dtype=float)
    if spot.shape != (3,) or not ((spot > 0) & (spot <= 1)).all():
        raise ValueError("a spot ink is a transmission [R, G, B], each above 0 and at most 1")
    return np.vstack([INK_TRANSMISSION, spot])


def solid_hue(transmission):
    """Hexcone hue and chroma of the shaded solid print of an ink."""
    red, green, blue = (math.floor(PAPER * value + 0.5) for value in transmission)
    chroma = max(red, green, blue) - min(red, green, blue)
    if chroma == 0:
        return None, 0
    orders = ((red >= green >= blue, 0, green - blue), (green >= red >= blue, 1, green - red),
              (green >= blue >= red, 2, blue - red), (blue >= green >= red, 3, blue - green),
              (blue >= red >= green, 4, red - green), (red >= blue >= green, 5, red - blue))
    sector, step = next((sector, step) for chosen, sector, step in orders if chosen)
    return 256 * sector + 256 * step // chroma, chroma


def mark_coverage(shape, center_y, center_x, width, height):
    """Coverage of one mark on the pixel grid, as (row0, col0, array)."""
    row0 = math.floor(center_y - height / 2) - 1
    col0 = math.floor(center_x - width / 2) - 1
    rows = math.ceil(height) + 3
    cols = math.ceil(width) + 3
    sub = (np.arange(SUBSAMPLES) + 0.5) / SUBSAMPLES - 0.5
    dy = (row0 + np.arange(rows))[:, None] + sub[None, :] - center_y
    dx = (col0 + np.arange(cols))[:, None] + sub[None, :] - center_x
    dy = dy.reshape(-1)[:, None]
    dx = dx.reshape(-1)[None, :]
    if shape == "wedge":
        inside = np.abs(dy) / (height / 2) + np.abs(dx) / (width / 2) <= 1.0
    elif shape == "chevron":
        arm = width / 4
        centre = (width / 2 - arm / 2) * (height / 2 - dy) / height
        inside = (np.abs(np.abs(dx) - centre) <= arm / 2) & (np.abs(dy) <= height / 2)
    else:
        inside = (np.abs(dy) <= height / 2) & (np.abs(dx) <= width / 2)
    coverage = inside.reshape(rows, SUBSAMPLES, cols, SUBSAMPLES).mean(axis=(1, 3))
    return row0, col0, coverage


def gaussian_blur(image, sigma):
    if sigma <= 0:
        return image
    radius = max(1, math.ceil(4 * sigma))
    taps = np.exp(-0.5 * (np.arange(-radius, radius + 1) / sigma) ** 2)
    taps /= taps.sum()
    for axis in (0, 1):
        padded = np.pad(image, [(radius, radius) if a == axis else (0, 0) for a in (0, 1)])
        length = image.shape[axis]
        out = np.zeros_like(image)
        for k, tap in enumerate(taps):
            out += tap * np.take(padded, np.arange(k, k + length), axis=axis)
        image = out
    return image


def illumination(falloff):
    x = (np.arange(PIXELS) - (PIXELS - 1) / 2) / ((PIXELS - 1) / 2)
    return 1.0 - falloff * x * x


def shading_tables(dark_level, falloff):
    """Dark and gain tables that flatten the illumination of a strip."""
    dark = np.full((PIXELS, 3), int(dark_level), dtype=np.int64)
    gain = np.rint(4096.0 / illumination(falloff)).astype(np.int64)
    gain = np.repeat(np.minimum(gain, 0xFFFF)[:, None], 3, axis=1)
    return dark, gain


def job_table(layout, gate_y=8, gate_x=16):
    """Job entries of one camera from its mark layout, lead mark first."""
    lead = layout[0]
    job = []
    for mark in layout:
        height = float(mark["height"])
        job.append({
            "plane": PLANE[mark["ink"]],
            "type": 1 if mark["type"] == "wedge" else 0,
            "dy": int(round(mark["y"] - lead["y"])),
            "dx": int(round(mark["x"] - lead["x"])),
            "gy": int(mark.get("gy", gate_y)),
            "gx": int(mark.get("gx", gate_x)),
            "e": int(math.ceil(height / 2)) + 2,
        })
    return job


def _gated(y, x, marks, margin_y, margin_x):
    for mark in marks:
        if abs(y - mark["y"]) <= margin_y + mark["height"] \
                and abs(x - mark["x"]) <= margin_x + mark["width"]:
            return True
    return False


def generate(config, seed=0):
    """Raw RGB strips of the four cameras and the true mark centroids."""
    rng = np.random.default_rng(seed)
    lines = int(config["lines"])
    blur = float(config.get("blur", 0.0))
    show = float(config.get("show_through", 0.0))
    noise = float(config.get("noise", 0.0))
    dark_level = int(config.get("dark_level", 0))
    falloff = float(config.get("falloff", 0.0))

    transmission = ink_transmission(config)
    inks = len(transmission)
    truth = []
    strips = []
    for web in range(2):
        coverage = np.zeros((2, inks, lines, PIXELS), dtype=np.float32)
        for side in range(2):
            camera = 2 * web + side
            truth += _place(coverage[side], camera, config, rng)
        for side in range(2):
            for plane in range(inks):
                coverage[side, plane] = np.clip(gaussian_blur(coverage[side, plane], blur), 0, 1)

        # subtractive mix with the mirrored other side, then noise
        light = illumination(falloff)[None, :, None] * PAPER
        for side in range(2):
            reflect = np.ones((lines, PIXELS, 3))
            for plane in range(inks):
                absorb = 1.0 - transmission[plane]
                reflect *= 1.0 - coverage[side, plane][:, :, None] * absorb
                if show > 0:
                    copy = gaussian_blur(coverage[1 - side, plane][:, ::-1], max(2 * blur, 1.5))
                    reflect *= 1.0 - show * copy[:, :, None] * absorb
            raw = dark_level + light * reflect
            if noise > 0:
                raw = raw + rng.normal(0.0, noise * 255.0, raw.shape)
            strips.append(np.clip(np.floor(raw + 0.5), 0, 255).astype(np.uint8))
    return strips, truth


def _place(coverage, camera, config, rng):
    lines = coverage.shape[1]
    repeat = int(config["repeat_length"])
    first = float(config.get("first_line", 8))
    layout = config["layout"]
    camera_offsets = config.get("offsets", {}).get(str(camera), {})
    shift = float(config.get("side_shift", 0)) if camera % 2 else 0.0
    missing = {tuple(item) for item in config.get("missing", [])}

    placed = []
    for rep in range(lines // repeat + 1):
        for index, mark in enumerate(layout):
            offset_y, offset_x = camera_offsets.get(mark["ink"], (0.0, 0.0))
            y = first + rep * repeat + mark["y"] + offset_y
            x = mark["x"] + offset_x + shift
            if y + mark["height"] / 2 + 2 >= lines:
                continue
            placed.append({"camera": camera, "repeat": rep, "mark": index, "ink": mark["ink"],
                           "plane": PLANE[mark["ink"]], "type": mark["type"],
                           "shape": mark.get("shape", mark["type"]), "y": y, "x": x,
                           "width": mark["width"], "height": mark["height"],
                           "missing": (camera, rep, index) in missing})
    for entry in placed:
        if not entry["missing"]:
            _draw(coverage[entry["plane"]], entry["shape"], entry["y"], entry["x"],
                  entry["width"], entry["height"])

    # rows of one-pixel dots, every step pixels, shifted on odd lines
    for dots in config.get("dots", []):
        for y in range(int(dots["first"]), min(int(dots["last"]) + 1, lines)):
            start = int(dots["x"]) + (int(dots.get("odd_x", 0)) if y % 2 else 0)
            for k in range(int(dots["count"])):
                x = start + k * int(dots["step"])
                if 0 <= x < PIXELS:
                    coverage[PLANE[dots["ink"]], y, x] = 1.0

    # spurious spots away from every gate
    drawn = 0
    while drawn < int(config.get("spurious", 0)):
        y = rng.uniform(4, lines - 8)
        x = rng.uniform(8, PIXELS - 8)
        if _gated(y, x, placed, 24, 40):
            continue
        size = rng.uniform(3, 7)
        _draw(coverage[int(rng.integers(coverage.shape[0]))], "wedge", y, x, size, size)
        drawn += 1
    return placed


def _draw(target, shape, y, x, width, height):
    row0, col0, patch = mark_coverage(shape, y, x, width, height)
    rows, cols = patch.shape
    top, left = max(row0, 0), max(col0, 0)
    bottom = min(row0 + rows, target.shape[0])
    right = min(col0 + cols, target.shape[1])
    if bottom <= top or right <= left:
        return
    region = target[top:bottom, left:right]
    piece = patch[top - row0:bottom - row0, left - col0:right - col0]
    target[top:bottom, left:right] = 1.0 - (1.0 - region) * (1.0 - piece)
