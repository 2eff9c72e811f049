import numpy as np

from . import pixel, segment, spot
from .labeler import Labeler


class CameraChain:
    """Pixel path, segmentation and labeler of one camera."""

    def __init__(self, dark=None, gain=None, matrix=None, thresholds=(0x80,) * 5, min_pixels=4):
        self.dark = np.zeros((1024, 3), np.int64) if dark is None else np.asarray(dark, np.int64)
        self.gain = np.full((1024, 3), 4096, np.int64) if gain is None \
            else np.asarray(gain, np.int64)
        self.matrix = pixel.IDENTITY if matrix is None else matrix
        self.thresholds = list(thresholds) + [0x80] * (5 - len(thresholds))
        self.labeler = Labeler(min_pixels=min_pixels)
        self.tables = {}

        # a pixel path reset counts as a line without the plane
        self.spot_last = False

    def table(self, window):
        if window not in self.tables:
            self.tables[window] = spot.fill(*window)
        return self.tables[window]

    def line(self, y, rgb, gap=False, long_gap=False, window=None):
        """window is the hue window (start, end, floor) of a line with the spot plane in
        effect, None on a line without it."""
        shaded = pixel.shade(rgb, self.dark, self.gain)
        planes = pixel.ink_planes(shaded, self.matrix,
                                  None if window is None else self.table(window))
        runs = segment.find_runs(planes, self.thresholds)
        change = (window is not None) != self.spot_last
        self.spot_last = window is not None
        records = segment.line_records(y, runs, gap, long_gap, False, change)
        objects = self.labeler.line(y, runs, gap=gap, long_gap=long_gap, change=change)
        return planes, records, objects
