import numpy as np

from . import spot

IDENTITY = [[4096, 0, 0], [0, 4096, 0], [0, 0, 4096]]


def shade(raw, dark, gain) -> np.ndarray:
    raw = np.asarray(raw, dtype=np.int64)
    dark = np.asarray(dark, dtype=np.int64)
    gain = np.asarray(gain, dtype=np.int64)
    d = np.maximum(raw - dark, 0)
    s = np.minimum((d * gain + 2048) >> 12, 255)
    return s.astype(np.uint8)


def separate(shaded, matrix) -> np.ndarray:
    complement = 255 - np.asarray(shaded, dtype=np.int64)
    m = np.asarray(matrix, dtype=np.int64)

    # rows of the signed matrix, then under-color removal
    density = np.clip((complement @ m.T + 2048) >> 12, 0, 255)
    black = density.min(axis=-1)
    planes = np.empty(density.shape[:-1] + (4,), dtype=np.int64)
    planes[..., :3] = density - black[..., None]
    planes[..., 3] = black
    return planes.astype(np.uint8)


def ink_planes(shaded, matrix, table=None) -> np.ndarray:
    """The five planes of the ink bus, plane 4 zero unless a hue table is in effect."""
    process = separate(shaded, matrix)
    planes = np.zeros(process.shape[:-1] + (5,), dtype=np.uint8)
    planes[..., :4] = process
    if table is not None:
        planes[..., 4] = spot.spot_value(shaded, table)
    return planes
