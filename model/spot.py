import numpy as np

ENTRIES = 16384
TURN = 1536

# (order test, sector, step) at a cell centre, where no two of R, G, B are equal
SECTORS = (
    (lambda r, g, b: (r > g) & (g > b), 0, lambda r, g, b: g - b),
    (lambda r, g, b: (g > r) & (r > b), 1, lambda r, g, b: g - r),
    (lambda r, g, b: (g > b) & (b > r), 2, lambda r, g, b: b - r),
    (lambda r, g, b: (b > g) & (g > r), 3, lambda r, g, b: b - g),
    (lambda r, g, b: (b > r) & (r > g), 4, lambda r, g, b: r - g),
    (lambda r, g, b: (r > b) & (b > g), 5, lambda r, g, b: r - b),
)


def cell_centres():
    """R, G, B of every entry's cell centre in half steps, in index order."""
    index = np.arange(ENTRIES, dtype=np.int64)
    u = ((index >> 7) ^ 64) - 64
    v = ((index & 127) ^ 64) - 64
    r = 8 * u + 3
    g = np.zeros_like(r)
    b = -(8 * v + 3)
    return r, g, b


def centre_hue():
    """Hue (0 to 1,535) and twice the chroma of every entry's cell centre."""
    r, g, b = cell_centres()
    chroma = np.maximum(np.maximum(r, g), b) - np.minimum(np.minimum(r, g), b)
    hue = np.full(ENTRIES, -1, dtype=np.int64)
    for order, sector, step in SECTORS:
        chosen = order(r, g, b)
        hue[chosen] = 256 * sector + (256 * step(r, g, b)[chosen]) // chroma[chosen]
    assert (hue >= 0).all() and (hue < TURN).all()
    return hue, chroma


def in_window(hue, start, end):
    hue = np.asarray(hue)
    if start <= end:
        return (hue >= start) & (hue <= end)
    return (hue >= start) | (hue <= end)


def fill(start, end, floor) -> np.ndarray:
    """Hue table entries in index order, as the table holds them when a fill ends."""
    if not (0 <= start < TURN and 0 <= end < TURN and 0 <= floor <= 255):
        raise ValueError("hue window out of range")
    hue, chroma = centre_hue()
    return (chroma >= 2 * floor) & in_window(hue, start, end)


def table_index(shaded) -> np.ndarray:
    shaded = np.asarray(shaded, dtype=np.int64)
    u = (shaded[..., 0] - shaded[..., 1]) >> 2
    v = (shaded[..., 1] - shaded[..., 2]) >> 2
    return 128 * (u & 127) + (v & 127)


def spot_value(shaded, table, in_effect=True) -> np.ndarray:
    """Plane 4 of shaded R, G, B pixels."""
    shaded = np.asarray(shaded, dtype=np.int64)
    if not in_effect:
        return np.zeros(shaded.shape[:-1], dtype=np.uint8)
    chroma = shaded.max(axis=-1) - shaded.min(axis=-1)
    inside = np.asarray(table, dtype=bool)[table_index(shaded)]
    return np.where(inside, chroma, 0).astype(np.uint8)
