import random

import numpy as np

from model.segment import find_runs, pack_eol, pack_run, pack_sol


COUNTERS = ("objects_emitted", "objects_small", "runs_dropped", "truncations")


class Strip:
    """Ink values of five planes over a range of lines, thresholds at zero."""

    def __init__(self):
        self.lines = {}

    def put(self, y, x, plane=0, value=200):
        if not 0 <= x < 1024:
            return
        line = self.lines.setdefault(y, np.zeros((1024, 5), dtype=np.int64))
        line[x, plane] = value

    def span(self, y, start, stop, plane=0, value=200):
        for x in range(start, stop + 1):
            self.put(y, x, plane, value)

    def runs(self, y):
        if y not in self.lines:
            return []
        return find_runs(self.lines[y], [0] * 5)


def interleave(runs, rng):
    """Random order of the runs that keeps each plane's own x order."""
    by_plane = {}
    for run in runs:
        by_plane.setdefault(run[0], []).append(run)
    queues = [list(reversed(items)) for items in by_plane.values()]
    out = []
    while queues:
        queue = rng.choice(queues)
        out.append(queue.pop())
        if not queue:
            queues.remove(queue)
    return out


class Case:
    def __init__(self, name, min_pixels=4, ready=100, seed=1, period=480, line_budget=None,
                 drops=False, no_drops=False):
        self.name = name
        self.drops = drops
        # runs dropped for want of a label fail the case, in the model as in the design
        self.no_drops = no_drops
        self.line_budget = line_budget
        self.min_pixels = min_pixels
        self.ready = ready
        self.period = period
        self.rng = random.Random(seed)
        self.items = []
        # (plane, first line, xmin) of an object: its flags [14:11] and plane change bit
        self.truth = {}

    def line(self, y, runs, gap=False, long_gap=False, dropped=False, change=False, shuffle=True):
        if shuffle:
            runs = interleave(runs, self.rng)
        records = [pack_sol(y, gap, long_gap)] + [pack_run(*run) for run in runs]
        records.append(pack_eol(y, dropped) | int(change) << 17)
        self.items.append(("line", records))

    def strip(self, strip, first, last, **flags):
        for y in range(first, last + 1):
            self.line(y, strip.runs(y), **flags)

    def idle(self, cycles):
        self.items.append(("idle", cycles))

    def abort(self, cycles):
        self.items.append(("abort", cycles))

    def stimulus(self):
        out = []
        for item in self.items:
            if item[0] == "line":
                out.extend(f"{record:018x}" for record in item[1])
            else:
                out.append(f"{item[0]} {item[1]}")
        return "\n".join(out) + "\n"

    def expected(self, labeler):
        """Object records, and the counters summed over aborts as the registers keep them."""
        out = []
        counters = dict.fromkeys(COUNTERS, 0)
        for item in self.items:
            if item[0] == "line":
                out.extend(labeler.line_records(item[1]))
            elif item[0] == "abort":
                for key in COUNTERS:
                    counters[key] += getattr(labeler, key)
                labeler.abort()
        for key in COUNTERS:
            counters[key] += getattr(labeler, key)
        return out, counters


def single_pixels():
    case = Case("single_pixels", min_pixels=1)
    strip = Strip()
    rng = random.Random(7)
    for y in range(100, 140):
        for _ in range(6):
            strip.put(y, rng.randrange(0, 1024, 3), rng.randrange(4), rng.randrange(1, 256))
    case.strip(strip, 100, 142)
    return case


def u_and_w_shapes():
    case = Case("u_and_w_shapes")
    strip = Strip()
    for y in range(10, 30):
        strip.span(y, 100, 104)
        strip.span(y, 120, 124)
    strip.span(30, 100, 124)
    strip.span(31, 100, 124)
    # w with three arms, then an inverted u that splits
    for y in range(5, 25):
        for x in (300, 320, 340):
            strip.span(y, x, x + 3, plane=1, value=90)
    strip.span(25, 300, 343, plane=1, value=90)
    strip.span(40, 500, 540, plane=2)
    for y in range(41, 60):
        strip.span(y, 500, 505, plane=2)
        strip.span(y, 535, 540, plane=2)
    # arms joined only by diagonal contact
    for y in range(70, 80):
        strip.span(y, 700, 702)
        strip.span(y, 706, 708)
    strip.put(80, 703)
    strip.put(81, 704)
    strip.put(81, 705)
    case.strip(strip, 0, 85)
    return case


def spiral():
    case = Case("spiral")
    strip = Strip()
    left, top, right, bottom = 200, 1000, 260, 1060
    while right - left > 4 and bottom - top > 4:
        strip.span(top, left, right, plane=3, value=150)
        for y in range(top, bottom + 1):
            strip.put(y, right, 3, 150)
        strip.span(bottom, left, right, plane=3, value=150)
        for y in range(top + 2, bottom + 1):
            strip.put(y, left, 3, 150)
        left, top, right, bottom = left + 2, top + 2, right - 2, bottom - 2
        strip.span(top, left - 2, left, plane=3, value=150)
    # a second spiral that opens upwards, so its arms merge on later lines
    for ring in range(6):
        x0, x1 = 600 - 4 * ring, 640 + 4 * ring
        y1 = 1070 - 3 * ring
        for y in range(1010 + 3 * ring, y1 + 1):
            strip.put(y, x0, 3, 60)
            strip.put(y, x1, 3, 60)
        strip.span(y1, x0, x1, plane=3, value=60)
    case.strip(strip, 995, 1075)
    return case


def deep_find():
    """Line 220 absorbs a into b and b into c; line 221 names a again through its left leg."""
    case = Case("deep_find")
    strip = Strip()
    for y in range(210, 221):
        strip.span(y, 540, 550, value=70)
    for y in range(212, 221):
        strip.span(y, 520, 530, value=70)
    strip.span(215, 500, 512, value=70)
    for y in range(216, 220):
        strip.span(y, 500, 505, value=70)
        strip.span(y, 510, 512, value=70)
    strip.span(220, 500, 505, value=70)
    strip.span(220, 510, 550, value=70)
    for y in range(221, 226):
        strip.span(y, 500, 505, value=70)
    case.strip(strip, 208, 230)
    return case


def deep_find_places():
    """The deep_find pattern twelve times along the line, each after a different
    number of single-pixel runs, and again 30 lines later in another plane, so
    that the walks fall on every place of the find queue."""
    case = Case("deep_find_places")
    strip = Strip()
    for plane, step, dy in ((0, 1, 0), (2, 5, 30)):
        for copy in range(12):
            x = 30 + 80 * copy
            for extra in range(copy * step % 12):
                strip.put(221 + dy, x - 24 + 2 * extra, plane, 90)
            for y in range(210 + dy, 221 + dy):
                strip.span(y, x + 40, x + 50, plane, 70)
            for y in range(212 + dy, 221 + dy):
                strip.span(y, x + 20, x + 30, plane, 70)
            strip.span(215 + dy, x, x + 12, plane, 70)
            for y in range(216 + dy, 220 + dy):
                strip.span(y, x, x + 5, plane, 70)
                strip.span(y, x + 10, x + 12, plane, 70)
            strip.span(220 + dy, x, x + 5, plane, 70)
            strip.span(220 + dy, x + 10, x + 50, plane, 70)
            for y in range(221 + dy, 226 + dy):
                strip.span(y, x, x + 5, plane, 70)
    case.strip(strip, 208, 260)
    return case


def walk_places():
    """The deep_find pattern in twelve strips of its own, each with 0 to 11
    single-pixel runs ahead of it on the line that walks and 20 or 21 lines
    after the one before, so that the walks fall on every place of the find
    queue, places 1 and 4 included."""
    case = Case("walk_places")
    strip = Strip()
    for copy in range(12):
        y0 = 300 + 20 * copy + copy // 2
        x = 500
        for extra in range(copy):
            strip.put(y0 + 11, 100 + 3 * extra, 0, 90)
        for y in range(y0, y0 + 11):
            strip.span(y, x + 40, x + 50, value=70)
        for y in range(y0 + 2, y0 + 11):
            strip.span(y, x + 20, x + 30, value=70)
        strip.span(y0 + 5, x, x + 12, value=70)
        for y in range(y0 + 6, y0 + 10):
            strip.span(y, x, x + 5, value=70)
            strip.span(y, x + 10, x + 12, value=70)
        strip.span(y0 + 10, x, x + 5, value=70)
        strip.span(y0 + 10, x + 10, x + 50, value=70)
        for y in range(y0 + 11, y0 + 16):
            strip.span(y, x, x + 5, value=70)
    case.strip(strip, 298, 300 + 20 * 12 + 6)
    return case


def same_label_pairs():
    """Every other line has 127 runs, each reaching two entries of the line before
    that carry one label, between lines of 254 runs of one entry each. The line
    store's repeated-label flag lets the joiner close such a run with one join,
    and without it those lines take the longest. The budget lies between the
    longest line with the flag and without it (runs/ooc-labeler.md)."""
    case = Case("same_label_pairs", min_pixels=100000, period=0, line_budget=360)
    strip = Strip()
    for k in range(127):
        strip.span(100, 8 * k, 8 * k + 5, value=50)
        for y in range(101, 141):
            if y % 2:
                strip.span(y, 8 * k, 8 * k + 1, value=50)
                strip.span(y, 8 * k + 4, 8 * k + 5, value=50)
            else:
                strip.span(y, 8 * k + 2, 8 * k + 3, value=50)
    case.strip(strip, 99, 142)
    return case


def planes_overlap():
    case = Case("planes_overlap", seed=3)
    strip = Strip()
    for plane in range(4):
        for y in range(50 + 3 * plane, 70 + 3 * plane):
            strip.span(y, 100 + 5 * plane, 130 + 5 * plane, plane=plane, value=40 + 50 * plane)
            strip.span(y, 140, 150, plane=plane, value=30 + plane)
        for y in range(60, 64):
            strip.span(y, 131 + 5 * plane, 139, plane=plane, value=10)
    case.strip(strip, 45, 85)
    return case


def origin_step():
    case = Case("origin_step")
    strip = Strip()
    for y in range(4085, 4110):
        strip.span(y, 50, 55, value=255)
    for y in range(4098, 4110):
        strip.span(y, 60, 62, value=77)
    strip.span(4110, 50, 62, value=255)
    # a later-born label absorbing nothing, then wrap of the 16-bit line number
    for y in range(4097, 4115):
        strip.span(y, 300, 310, value=180)
    for y in range(65530, 65536):
        strip.span(y, 400, 420, plane=1, value=120)
    case.strip(strip, 4080, 4120)
    wrap = Strip()
    for y in range(65528, 65536 + 12):
        wrap.span(y & 0xFFFF, 400, 420, plane=1, value=120)
    for y in range(65536 + 2, 65536 + 12):
        wrap.span(y & 0xFFFF, 425, 430, plane=1, value=220)
    wrap.span(12, 400, 430, plane=1, value=220)
    for y in range(65526, 65536 + 15):
        case.line(y, wrap.runs(y & 0xFFFF))
    return case


def large_merge():
    case = Case("large_merge")
    strip = Strip()
    # 30 x 60 chevron of full weight, arms meeting at the bottom
    for row in range(60):
        left = 400 + row // 2
        right = 489 - row // 2
        strip.span(2000 + row, left, left + 14, value=255)
        strip.span(2000 + row, right - 14, right, value=255)
    strip.span(2060, 430, 459, value=255)
    case.strip(strip, 1995, 2065)
    return case


def stripe_specks():
    case = Case("stripe_specks", min_pixels=1)
    strip = Strip()
    for y in range(3000, 3400):
        strip.span(y, 500, 509, value=100)
        if y % 5 == 0:
            strip.put(y, 512, 0, 40)
            strip.put(y, 497, 0, 40)
        if y % 5 == 1:
            strip.span(y, 500, 513, value=100)
            strip.span(y, 496, 509, value=100)
        if y % 7 == 3:
            strip.put(y, 515 + (y % 3), 0, 20)
    case.strip(strip, 2998, 3404)
    return case


def exhaustion():
    case = Case("exhaustion", min_pixels=50)
    strip = Strip()
    for y in range(500, 530):
        strip.span(y, 1000, 1020, plane=3, value=200)
    for plane in (0, 1):
        for k in range(256):
            strip.span(510, 4 * k, 4 * k + 1, plane=plane, value=5)
    for k in range(256):
        strip.span(511, 4 * k + 2, 4 * k + 2, plane=0, value=5)
    for k in range(100):
        strip.span(512, 4 * k, 4 * k + 1, plane=2, value=5)
    case.strip(strip, 498, 535)
    return case


def exhaustion_recycled():
    """Labels run out twice, the second time with every label taken from the free list."""
    case = Case("exhaustion_recycled", min_pixels=50)
    strip = Strip()
    for y in range(500, 540):
        strip.span(y, 1000, 1020, plane=3, value=200)
    for line in (510, 520):
        for plane in (0, 1):
            for k in range(256):
                strip.span(line, 4 * k, 4 * k + 1, plane=plane, value=5)
        for k in range(256):
            strip.span(line + 1, 4 * k + 2, 4 * k + 2, plane=0, value=5)
        for k in range(100):
            strip.span(line + 2, 4 * k, 4 * k + 1, plane=2, value=5)
    case.strip(strip, 498, 545)
    return case


def dropped_and_gaps():
    case = Case("dropped_and_gaps")
    strip = Strip()
    for y in range(700, 760):
        strip.span(y, 100, 110, value=60)
    for y in range(712, 716):
        strip.span(y, 300, 305, value=60)
    for y in range(720, 740):
        strip.span(y, 500, 505, plane=1, value=60)
    for y in range(741, 745):
        strip.span(y, 600, 610, plane=2, value=60)
    for y in range(695, 765):
        if y in (730, 748):
            continue
        case.line(y, strip.runs(y), gap=y in (731, 749), dropped=y in (714, 742))
    return case


def long_gap():
    case = Case("long_gap")
    strip = Strip()
    for y in range(800, 900):
        strip.span(y, 200, 230, plane=2, value=90)
    strip.span(860, 240, 250, plane=2, value=90)
    for y in range(795, 900):
        if 850 <= y < 856:
            continue
        case.line(y, strip.runs(y), long_gap=y == 856)
    return case


def height_limit():
    case = Case("height_limit")
    strip = Strip()
    for y in range(10, 4300):
        strip.span(y & 0xFFFF, 20, 22, value=30)
    for y in range(4000, 4110):
        strip.span(y, 26, 28, value=30)
    for y in range(4100, 4110):
        strip.span(y, 20, 28, value=30)
    for y in range(5, 4305):
        case.line(y, strip.runs(y))
    return case


def rate_bars():
    case = Case("rate_bars", line_budget=480, min_pixels=1000, period=0)
    strip = Strip()
    for y in range(100, 164):
        for k in range(256):
            strip.span(y, 4 * k, 4 * k + 1, plane=k % 4, value=50)
    case.strip(strip, 99, 166)
    return case


def rate_one_plane():
    case = Case("rate_one_plane", line_budget=480, min_pixels=1000, period=0)
    strip = Strip()
    for y in range(100, 164):
        shift = (y // 8) % 2
        for k in range(255):
            strip.span(y, 4 * k + shift, 4 * k + 1 + shift, plane=1, value=50)
    case.strip(strip, 99, 166)
    return case


def rate_bricks():
    case = Case("rate_bricks", line_budget=480, min_pixels=100000, period=0)
    strip = Strip()
    for y in range(100, 132):
        offset = 2 * (y % 2)
        for k in range(255):
            strip.span(y, 4 * k + offset, 4 * k + 1 + offset, plane=0, value=50)
    case.strip(strip, 99, 134)
    return case


def rate_skips():
    case = Case("rate_skips", line_budget=480, min_pixels=100000, period=0)
    strip = Strip()
    for y in range(100, 132):
        step = 4 if y % 2 else 64
        for x in range(0, 1020, step):
            strip.span(y, x, x + 1, plane=2, value=50)
    case.strip(strip, 99, 134)
    return case


def chains():
    """Runs that each touch the last entry of the run before them and one more.

    Chains of one to seven runs end on another plane, a new label, a skipped
    entry, a single-entry run and the end of the line, across the 4,096-line
    origin step.
    """
    case = Case("chains", min_pixels=3, seed=5)
    strip = Strip()
    rng = random.Random(5)
    for plane in range(4):
        x = rng.randrange(0, 8)
        group = 0
        while x < 940:
            group += 1
            length = rng.randrange(1, 8)
            first = rng.randrange(4085, 4095)
            last = rng.randrange(4096, 4124)
            for y in range(first, last + 1):
                offset = 2 * (y % 2)
                for k in range(length):
                    strip.span(y, x + 4 * k + offset, x + 4 * k + 1 + offset, plane,
                               rng.randrange(1, 256))
                if group % 4 == 0 and y % 5 == 0:
                    strip.span(y, x + 4 * length + 4, x + 4 * length + 5, plane, 77)
            x += 4 * length + rng.randrange(8, 60)
        # a run ending on a wide entry, then one that skips it to reach a pair
        for y in (4090, 4110):
            for start, stop in ((990, 993), (1000, 1001), (1004, 1005)):
                strip.span(y, start, stop, plane, 60)
            for start, stop in ((990, 991), (1002, 1003)):
                strip.span(y + 1, start, stop, plane, 61)
    case.strip(strip, 4084, 4126)
    return case


def queue_overload():
    """Sixty objects end on one line, more than the divider queue holds."""
    case = Case("queue_overload", min_pixels=1, drops=True)
    strip = Strip()
    for y in range(300, 303):
        for k in range(60):
            strip.span(y, 16 * k, 16 * k + 2, plane=k % 4, value=100)
    case.strip(strip, 298, 310)
    return case


def abort_case():
    case = Case("abort")
    strip = Strip()
    for y in range(100, 140):
        strip.span(y, 10, 40, value=100)
    for y in range(100, 115):
        strip.span(y, 60, 70, plane=1, value=100)
    case.strip(strip, 95, 120)
    case.idle(3000)
    case.abort(3)
    later = Strip()
    for y in range(500, 520):
        later.span(y, 10, 40, value=100)
    case.strip(later, 498, 524)
    return case


def random_blobs(seed, ready=100):
    case = Case(f"random_{seed}_ready{ready}", min_pixels=3, ready=ready, seed=seed)
    rng = random.Random(seed)
    strip = Strip()
    for _ in range(40):
        plane = rng.randrange(4)
        x0 = rng.randrange(0, 1000)
        y0 = rng.randrange(100, 300)
        for y in range(y0, y0 + rng.randrange(1, 25)):
            for x in range(x0, x0 + rng.randrange(1, 30)):
                if rng.random() < 0.7:
                    strip.put(y, x, plane, rng.randrange(1, 256))
    for y in range(95, 335):
        gap = rng.random() < 0.02
        case.line(y, strip.runs(y), gap=gap, dropped=rng.random() < 0.02)
    return case


def random_dense(seed, ready=100):
    """Short runs in every plane on every line, near the run budget of a line,
    so that the joiner switches planes, skips, chains and merges at full rate."""
    case = Case(f"dense_{seed}_ready{ready}", min_pixels=60, ready=ready, seed=seed,
                line_budget=480, period=0)
    rng = random.Random(seed)
    strip = Strip()
    for y in range(200, 240):
        for plane in range(4):
            x = rng.randrange(0, 6)
            count = 0
            while x < 1016 and count < 60:
                length = rng.randrange(1, 7)
                strip.span(y, x, x + length - 1, plane=plane, value=rng.randrange(1, 256))
                x += length + rng.randrange(1, 12)
                count += 1
    case.strip(strip, 198, 242)
    return case


def spot_planes():
    """Five planes overlapping on every line, with a U and an inverted U in plane 4."""
    case = Case("spot_planes", seed=9)
    strip = Strip()
    for plane in range(5):
        for y in range(50 + 3 * plane, 70 + 3 * plane):
            strip.span(y, 100 + 5 * plane, 130 + 5 * plane, plane=plane, value=40 + 40 * plane)
            strip.span(y, 140, 150, plane=plane, value=30 + plane)
        for y in range(60, 64):
            strip.span(y, 131 + 5 * plane, 139, plane=plane, value=10)
    for y in range(40, 60):
        strip.span(y, 600, 604, plane=4, value=70)
        strip.span(y, 620, 624, plane=4, value=90)
    strip.span(60, 600, 624, plane=4, value=50)
    strip.span(70, 800, 840, plane=4, value=120)
    for y in range(71, 90):
        strip.span(y, 800, 806, plane=4, value=120)
        strip.span(y, 834, 840, plane=4, value=120)
    case.strip(strip, 35, 95)
    return case


def rate_five_planes():
    """256 runs a line spread over the five planes, at the line budget."""
    case = Case("rate_five_planes", line_budget=480, min_pixels=1000, period=0)
    strip = Strip()
    for y in range(100, 164):
        shift = (y // 8) % 2
        for k in range(256):
            strip.span(y, 4 * k + shift, 4 * k + 1 + shift - (k == 255), plane=k % 5, value=50)
    case.strip(strip, 99, 166)
    return case


def rate_spot_plane():
    """256 runs of plane 4 alone on every line, so that its store region fills."""
    case = Case("rate_spot_plane", line_budget=480, min_pixels=1000, period=0)
    strip = Strip()
    for y in range(100, 164):
        offset = 2 * (y % 2)
        for k in range(256):
            strip.span(y, 4 * k + offset, min(4 * k + 1 + offset, 1023), plane=4, value=50)
    case.strip(strip, 99, 166)
    return case


def plane_change():
    """Lines flagged as plane changes. Spot marks are cut from above by an
    enable-like line and from below by a disable-like one, a flagged and an
    unflagged arm merge, and process-plane marks across the lines stay unflagged."""
    case = Case("plane_change", min_pixels=1, seed=4)
    strip = Strip()
    enable, disable, again = 120, 170, 200

    # enable-like line: plane 4 is empty above it
    for y in range(enable, enable + 16):
        strip.span(y, 100, 110, plane=4, value=80)
    for y in range(enable + 1, enable + 10):
        strip.span(y, 140, 146, plane=4, value=80)
    for y in range(enable + 3, enable + 12):
        strip.span(y, 180, 186, plane=4, value=80)
    for y in range(enable - 10, enable + 10):
        strip.span(y, 300, 310, plane=1, value=80)
        strip.span(y, 330, 336, plane=3, value=80)

    # a flagged arm and an unflagged arm that merge below, and two unflagged ones
    for y in range(enable - 6, enable + 8):
        strip.span(y, 400, 405, plane=4, value=60)
    for y in range(enable + 2, enable + 8):
        strip.span(y, 420, 425, plane=4, value=90)
    strip.span(enable + 8, 400, 425, plane=4, value=70)
    for y in range(enable + 2, enable + 8):
        strip.span(y, 500, 505, plane=4, value=60)
        strip.span(y, 520, 525, plane=4, value=90)
    strip.span(enable + 8, 500, 525, plane=4, value=70)

    # disable-like line: plane 4 ends above it, one mark one line earlier
    for y in range(disable - 12, disable):
        strip.span(y, 600, 612, plane=4, value=100)
    for y in range(disable - 9, disable - 1):
        strip.span(y, 640, 650, plane=4, value=100)
    for y in range(disable - 5, disable + 6):
        strip.span(y, 700, 710, plane=0, value=100)
        strip.span(y, 720, 730, plane=2, value=100)

    # a change line that spot runs cross, flagged as dropped too
    for y in range(again - 4, again + 5):
        strip.span(y, 800, 809, plane=4, value=40)
    for y in range(again + 1, again + 5):
        strip.span(y, 850, 859, plane=4, value=40)
    for y in range(enable - 12, again + 10):
        case.line(y, strip.runs(y), change=y in (enable, disable, again), dropped=y == again)

    # around the wrap of the line number, with a spot mark across both changes
    wrap = Strip()
    for y in range(65530, 65536 + 8):
        wrap.span(y & 0xFFFF, 200, 230, plane=4, value=150)
    for y in range(65536 + 3, 65536 + 8):
        wrap.span(y & 0xFFFF, 260, 270, plane=4, value=150)
    for y in range(65526, 65536 + 12):
        case.line(y, wrap.runs(y & 0xFFFF), change=y & 0xFFFF in (65533, 2))

    # worked out by hand from the specification
    case.truth = {
        (4, 120, 100): (0, 1), (4, 121, 140): (0, 0), (4, 123, 180): (0, 0),
        (1, 110, 300): (0, 0), (3, 110, 330): (0, 0),
        (4, 114, 400): (0, 1), (4, 122, 500): (0, 0),
        (4, 158, 600): (0, 1), (4, 161, 640): (0, 0),
        (0, 165, 700): (0, 0), (2, 165, 720): (0, 0),
        (4, 196, 800): (1, 1), (4, 201, 850): (1, 0),
        (4, 65530, 200): (0, 1), (4, 3, 260): (0, 0),
    }
    return case


def plane_change_height():
    """Plane change lines against the height limit: the truncated record of a
    spot stripe is flagged by a change on its last line, and its restarted
    record only by a later one."""
    case = Case("plane_change_height")
    strip = Strip()
    for y in range(10, 4300):
        strip.span(y, 20, 22, plane=4, value=30)
        strip.span(y, 60, 62, plane=0, value=30)
    for y in range(10, 4231):
        strip.span(y, 40, 42, plane=4, value=30)
    for y in range(5, 4305):
        case.line(y, strip.runs(y), change=y in (4104, 4240))
    case.truth = {
        (4, 10, 20): (4, 1), (4, 4105, 20): (8, 1),
        (4, 10, 40): (4, 1), (4, 4105, 40): (8, 0),
        (0, 10, 60): (4, 0), (0, 4105, 60): (8, 0),
    }
    return case


def random_spot(seed, ready=100):
    """Random blobs in the five planes with plane change, dropped and gap lines."""
    case = Case(f"spot_random_{seed}_ready{ready}", min_pixels=3, ready=ready, seed=seed)
    rng = random.Random(seed)
    strip = Strip()
    for _ in range(50):
        plane = rng.choice([0, 1, 2, 3, 4, 4])
        x0 = rng.randrange(0, 1000)
        y0 = rng.randrange(100, 300)
        for y in range(y0, y0 + rng.randrange(1, 25)):
            for x in range(x0, x0 + rng.randrange(1, 30)):
                if rng.random() < 0.7:
                    strip.put(y, x, plane, rng.randrange(1, 256))
    for y in range(95, 335):
        case.line(y, strip.runs(y), gap=rng.random() < 0.02, dropped=rng.random() < 0.02,
                  change=rng.random() < 0.04)
    return case


def random_dense_five(seed, ready=100):
    """Short runs in all five planes on every line, 255 a line at most."""
    case = Case(f"dense5_{seed}_ready{ready}", min_pixels=60, ready=ready, seed=seed,
                line_budget=480, period=0)
    rng = random.Random(seed)
    strip = Strip()
    for y in range(200, 240):
        for plane in range(5):
            x = rng.randrange(0, 6)
            count = 0
            while x < 1016 and count < 51:
                length = rng.randrange(1, 7)
                strip.span(y, x, x + length - 1, plane=plane, value=rng.randrange(1, 256))
                x += length + rng.randrange(1, 12)
                count += 1
    for y in range(198, 243):
        case.line(y, strip.runs(y), change=y in (210, 225))
    return case


def completion_rate():
    """Twelve lines of 256 one-pixel runs, at 4k on even lines and 4k + 2 on odd
    ones, so that every line starts 256 components and completes the 256 of the
    line before. Lines come every 480 cycles, the sustained budget, and each
    must be taken in that time with every run given a label."""
    case = Case("completion_rate", period=480, line_budget=480, no_drops=True)
    strip = Strip()
    for y in range(100, 112):
        for k in range(256):
            strip.put(y, 4 * k + 2 * (y % 2), 0, 200)
    case.strip(strip, 98, 114)
    return case


def speck_labels(seed):
    """Twenty lines of specks, each pixel on with probability 0.5. By the freeing
    rule labels never run out on these lines. The minimum of 8 pixels keeps the
    objects completed at the last end of line within the 16 that the divider
    queue always takes."""
    case = Case(f"speck_labels_{seed}", min_pixels=8, period=480, seed=seed,
                no_drops=True)
    rng = random.Random(seed)
    strip = Strip()
    for y in range(300, 320):
        for x in range(1024):
            if rng.random() < 0.5:
                strip.put(y, x, 0, 200)
    case.strip(strip, 298, 322)
    return case


def all_cases():
    return [
        single_pixels(), u_and_w_shapes(), spiral(), deep_find(), planes_overlap(), origin_step(),
        large_merge(), stripe_specks(), exhaustion(), exhaustion_recycled(), dropped_and_gaps(), long_gap(),
        height_limit(), rate_bars(), rate_one_plane(), rate_bricks(), rate_skips(), chains(),
        queue_overload(), abort_case(),
        random_blobs(11), random_blobs(12), random_blobs(13, ready=35),
        random_dense(41), random_dense(42, ready=50), deep_find_places(), walk_places(),
        same_label_pairs(),
        spot_planes(), rate_five_planes(), rate_spot_plane(), plane_change(), plane_change_height(),
        random_spot(21),
        random_spot(22, ready=40), random_dense_five(43), random_dense_five(44, ready=50),
        completion_rate(), speck_labels(51), speck_labels(52),
    ]
