#!/usr/bin/env python3
"""Write stimulus and expected lines for tb_segment into a build folder."""

import os
import random
import sys

PAIRS = 512
PLANES = 5
ALL_PLANES = (1 << PLANES) - 1


def runs_of(planes, thresholds):
    """Runs of one line as (plane, start, end, W, S), with S as a running double sum."""
    runs = []
    for p in range(PLANES):
        acc = moment = 0
        start = None
        for x in range(1025):
            level = planes[x][p] if x < 1024 else 0
            on = x < 1024 and level > thresholds[p]
            if on:
                if start is None:
                    start, acc, moment = x, 0, 0
                acc += level - thresholds[p]
                moment += acc
            elif start is not None:
                runs.append((p, start, x - 1, acc, moment))
                start = None
    return runs


class Bench:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.pix = []
        self.regs = []
        self.expect = []
        self.pcount = 0
        self.thresholds = [0x80] * PLANES
        self.shadow = list(self.thresholds)
        self.lines = []
        self.carried = 0

    def reg(self, write, addr, data=0, expect=None, error=0, at=None, in_reset=0):
        check = 1 if expect is not None or error else 0
        self.regs.append((self.pcount if at is None else at, write, addr, data,
                          expect or 0, error, check, in_reset))

    def barrier(self):
        self.pix.append("B %d" % (len(self.regs) - 1))

    def idle(self, cycles):
        for _ in range(cycles):
            self.pix.append("P 0 0 0 0000 0 0 0 %020x" % 0)
            self.pcount += 1

    def reader(self, percent):
        self.pix.append("S %d" % percent)

    def set_threshold(self, plane, value, at=None):
        self.reg(1, 0x800 + plane, value, at=at)
        self.shadow[plane] = value

    def line(self, y, planes, gap=0, long_gap=0, change=0, mode=0, mask=ALL_PLANES, hook=None,
             cut=None):
        """mode 0: exact, 1: runs of the planes in mask may drop, 2: the whole line may be
        skipped, 3: cut by a reset, 4: runs of the planes in mask must drop, others not"""
        self.thresholds = list(self.shadow)
        for m in range(PAIRS):
            if hook:
                hook(m)
            if cut is not None and m == cut:
                break
            word = 0
            for q in range(2):
                for p in range(PLANES):
                    word |= planes[2 * m + q][p] << (40 * q + 8 * p)
            self.pix.append("P 1 %d %d %04x %d %d %d %020x" % (
                int(m == 0), int(m == PAIRS - 1), y, gap, long_gap, change, word))
            self.pcount += 1
        runs = runs_of(planes, self.thresholds)
        self.lines.append((planes, list(self.thresholds), runs))
        self.expect.append("L %04x %d %d %d %d %02x %d" % (y, gap, long_gap, change, mode, mask,
                                                           len(runs)))
        self.expect += ["%d %d %d %d %d" % run for run in runs]

    def reset(self, cycles):
        self.pix.append("R %d" % cycles)
        self.expect.append("R")
        self.thresholds = [0x80] * PLANES
        self.shadow = list(self.thresholds)

    # line builders
    def blank(self):
        return [[0] * PLANES for _ in range(1024)]

    def blobs(self, count, low=1, high=40):
        planes = self.blank()
        for p in range(PLANES):
            for _ in range(count):
                start = self.rng.randrange(1024)
                for x in range(start, min(1024, start + self.rng.randrange(low, high + 1))):
                    planes[x][p] = self.rng.randrange(0x81, 256)
            for x in range(1024):
                if planes[x][p] == 0:
                    planes[x][p] = self.rng.randrange(0, 0x81)
        return planes

    def edges(self):
        planes = self.blank()
        marks = {
            0: [0, 1023, 5, 7, 9],
            1: [1, 1022, 100, 101, 200, 203],
            2: list(range(0, 6)) + list(range(1018, 1024)) + [500, 511, 512, 513],
            3: list(range(2, 4)) + list(range(301, 303)) + list(range(1021, 1023)),
            4: [0, 1, 2, 3, 4, 1023, 640, 641, 643, 645, 646],
        }
        for p, xs in marks.items():
            for x in xs:
                planes[x][p] = self.rng.randrange(0x81, 256)
        planes[700][0] = 0x81
        planes[701][0] = 0x80
        return planes

    def alternate(self, busy=ALL_PLANES, sparse=0):
        """every even pixel on in the busy planes, one pixel in 16 in the sparse ones"""
        planes = self.blank()
        for p in range(PLANES):
            for x in range(1024):
                if busy >> p & 1 and x % 2 == 0:
                    planes[x][p] = 255
                if sparse >> p & 1 and x % 16 == 3 * p:
                    planes[x][p] = self.rng.randrange(0x81, 256)
        return planes

    def together(self, bursts, length):
        """every plane ends a run on every pair of each burst, first at even pixels and then,
        from a point of its own, at odd ones"""
        planes = self.blobs(2)
        for first in bursts:
            for p in range(PLANES):
                split = self.rng.randrange(length + 1)
                for j in range(length):
                    even = 2 * (first + j)
                    on = (j <= split, j >= split)
                    for q in range(2):
                        planes[even + q][p] = self.rng.randrange(0x81, 256) if on[q] else 0
            for x in range(2 * (first + length), 2 * (first + length) + 2):
                for p in range(PLANES):
                    planes[x][p] = 0
        return planes


def main():
    outdir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    b = Bench(seed)
    b.reader(100)
    b.idle(10)

    # registers after reset
    b.reg(0, 0x800, expect=0x80)
    b.reg(0, 0x803, expect=0x80)
    b.reg(0, 0x804, expect=0x80)
    b.reg(0, 0x805, error=1)
    b.reg(1, 0x805, 0x11, error=1)
    b.reg(0, 0x810, expect=0)
    b.reg(0, 0x811, expect=0)
    b.reg(0, 0x812, error=1)
    b.reg(1, 0x000, 1, error=1)
    b.reg(1, 0x810, 7, expect=0)
    b.reg(0, 0x810, expect=0)
    b.reg(1, 0x804, 0x1C3)
    b.reg(0, 0x804, expect=0xC3)
    b.reg(1, 0x804, 0x80)
    b.reg(0, 0x804, expect=0x80)
    b.reg(0, 0x803, expect=0x80)
    b.barrier()

    # ordinary lines, back to back and with gaps
    b.line(10, b.blobs(8))
    b.line(11, b.edges(), gap=1, change=1)
    b.idle(30)

    # thresholds written in mid line apply from the next line
    full = b.blank()
    for x in range(1024):
        full[x][0] = 255
        full[x][1] = b.rng.randrange(0, 3)
        full[x][4] = b.rng.randrange(0, 3)

    def mid_line(m):
        if m == 200:
            b.set_threshold(0, 0)
            b.set_threshold(4, 0)

    b.line(12, full, long_gap=1, change=1, hook=mid_line)
    b.line(13, full)
    b.set_threshold(0, 0x80)
    b.set_threshold(4, 0x80)
    b.barrier()
    b.idle(5)

    # every plane ends a run on each pair of two 30-pair bursts
    b.line(14, b.together([20, 260], 30))
    b.line(15, b.together([0, 200, 470], 30), change=1)
    b.idle(200)

    # 512 runs a plane: the skid buffers overflow and the line is flagged
    b.line(20, b.alternate(), mode=4)
    b.line(21, b.alternate(), mode=4)
    b.idle(300)
    b.line(22, b.blobs(10))
    b.idle(50)

    # the spot plane's skid buffer overflows alone, and no other plane starves it
    b.line(23, b.alternate(busy=0x10, sparse=0x0F), mode=4, mask=0x10)
    b.idle(300)
    b.line(24, b.alternate(busy=0x0F, sparse=0x10), mode=4, mask=0x0F, change=1)
    b.idle(600)
    b.line(25, b.blobs(10))
    b.idle(50)

    # reader stalled for two lines: runs drop at the fifo, headers wait
    b.reader(0)
    b.line(30, b.blobs(130, 1, 3), mode=1)
    b.idle(100)
    b.line(31, b.blobs(130, 1, 3), mode=1, change=1)
    b.idle(100)
    b.reader(100)
    b.idle(1500)
    b.line(32, b.blobs(10))
    b.idle(50)

    # reader stalled for six lines: the line queue fills, whole lines are skipped, and
    # the next line taken carries the plane change of a skipped one
    b.reader(0)
    for y in range(40, 48):
        b.line(y, b.blobs(60, 1, 6), mode=2, change=int(y in (42, 45, 47)))
        b.idle(20)
    b.carried += 1
    b.reader(100)
    b.idle(2000)
    b.line(48, b.blobs(10))
    b.idle(50)

    # slow reader, back-to-back lines
    b.reader(40)
    for y in range(50, 54):
        b.line(y, b.blobs(12), mode=1, change=int(y == 52))
    b.reader(100)
    b.idle(1500)

    # reset in mid line, an access in reset and one in the first cycle after it
    b.set_threshold(4, 0x40)
    b.barrier()
    b.line(60, b.blobs(10), mode=3, cut=250, change=1)
    b.reset(3)
    b.reg(1, 0x801, 0x33, error=1, in_reset=1)
    b.reg(1, 0x802, 0x10, expect=0)
    b.shadow[2] = 0x10
    b.reg(0, 0x801, expect=0x80)
    b.reg(0, 0x804, expect=0x80)
    b.barrier()
    b.idle(20)
    b.line(61, b.blobs(10), change=1)
    b.line(62, b.blobs(10))
    b.idle(400)

    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "segment_pix.txt"), "w") as f:
        f.write("\n".join(b.pix) + "\nE\n")
    with open(os.path.join(outdir, "segment_reg.txt"), "w") as f:
        for r in b.regs:
            f.write("%d %d %03x %08x %08x %d %d %d\n" % r)
        f.write("-1 0 000 00000000 00000000 0 0 0\n")
    with open(os.path.join(outdir, "segment_exp.txt"), "w") as f:
        f.write("\n".join(b.expect) + "\nC %d\n" % b.carried)

    # the same lines through the reference model
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
    try:
        from model import segment as model_segment
    except ImportError:
        print("model.segment not present, not compared")
        return
    differ = 0
    for planes, thresholds, runs in b.lines:
        if sorted(model_segment.find_runs(planes, thresholds)) != sorted(runs):
            differ += 1
    print("model.segment compared on %d lines, %d differ" % (len(b.lines), differ))
    if differ:
        sys.exit(1)


if __name__ == "__main__":
    main()
