#!/usr/bin/env python3
"""Write stimulus and expected outputs for tb_shading_sep into a build folder."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import pixel as model_pixel  # noqa: E402
from model import spot as model_spot  # noqa: E402

PAIRS = 512
SWEEP_CYCLES = 600


def shade(raw, dark, gain):
    d = max(raw - dark, 0)
    return min((d * gain + 2048) >> 12, 255)


def separate(shaded, matrix):
    inks = [255 - s for s in shaded]
    dens = []
    for r in range(3):
        total = sum(matrix[3 * r + c] * inks[c] for c in range(3)) + 2048
        dens.append(min(max(total >> 12, 0), 255))
    black = min(dens)
    return [d - black for d in dens] + [black]


def pixel_inks(rgb, entry, matrix):
    dark, gain = entry
    shaded = [shade(rgb[c], dark[c], gain[c]) for c in range(3)]
    return separate(shaded, matrix)


class Bench:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.pix = []
        self.regs = []
        self.expect = []
        self.pcount = 0
        self.computed = []
        self.hue_tables = []
        self.hue = None
        self.reset_tables()

    def reset_tables(self):
        self.matrix = [4096 if e % 4 == 0 else 0 for e in range(9)]
        self.shadow = list(self.matrix)
        self.table = [([0, 0, 0], [4096, 4096, 4096]) for _ in range(1024)]
        self.pointer = 0
        self.spot_enable = 0
        self.window = [0, 0, 0]
        self.busy = True
        self.line_effect = 0

    # register access issued once the pixel driver has passed `at` cycles
    def reg(self, write, addr, data=0, expect=None, error=0, at=None, in_reset=0):
        check = 1 if expect is not None or error else 0
        self.regs.append((self.pcount if at is None else at, write, addr, data,
                          expect or 0, error, check, in_reset))
        return len(self.regs) - 1

    def barrier(self):
        self.pix.append("B %d" % (len(self.regs) - 1))

    def idle(self, cycles):
        for _ in range(cycles):
            self.pix.append("P 0 0 0 0000 0 0 000000000000")
            self.pcount += 1

    def reset(self, cycles):
        self.pix.append("R %d" % cycles)

    # spot registers, accepted or refused as block 2 states
    def spot_write(self, addr, value, at=None):
        refused = False
        if addr == 0x020:
            refused = bool(value & 1) and self.busy
            if not refused:
                self.spot_enable = value & 1
        elif addr in (0x021, 0x022, 0x023):
            field = value & (0xFF if addr == 0x023 else 0x7FF)
            refused = bool(self.spot_enable) or (addr != 0x023 and field > 1535)
            if not refused:
                self.window[addr - 0x021] = field
                self.busy = True
        self.reg(1, addr, value, expect=0, error=int(refused), at=at)
        return refused

    def spot_read(self, addr, at=None):
        value = {0x020: self.spot_enable, 0x021: self.window[0], 0x022: self.window[1],
                 0x023: self.window[2], 0x024: int(self.busy) | self.line_effect << 1}[addr]
        self.reg(0, addr, expect=value, at=at)

    def hue_check(self):
        """Wait for the fill to end, then compare every table entry."""
        self.barrier()
        self.hue = model_spot.fill(*self.window)
        self.busy = False
        self.pix.append("H %d" % len(self.hue_tables))
        self.hue_tables.append(self.hue)
        self.idle(2)

    def write_matrix(self, values, at=None):
        for e, v in enumerate(values):
            self.reg(1, e, v & 0xFFFF, at=at)
        self.shadow = list(values)

    def write_entry(self, x, dark, gain, at=None):
        self.reg(1, 0x010, x, at=at)
        self.reg(1, 0x011, dark[0] | dark[1] << 8 | dark[2] << 16, at=at)
        self.reg(1, 0x012, gain[0], at=at)
        self.reg(1, 0x013, gain[1], at=at)
        self.reg(1, 0x014, gain[2], at=at)
        self.pointer = (x + 1) % 1024

    def random_entry(self):
        dark = [self.rng.choice([0, 255, self.rng.randrange(64)]) for _ in range(3)]
        gain = [self.rng.choice([0, 65535, 4096, self.rng.randrange(2048, 12288)]) for _ in range(3)]
        return dark, gain

    def line(self, y, gap=0, long_gap=0, pixels=None, hook=None, cut=None):
        """Send one line; hook(pair) runs before a pair is queued, cut ends it early."""
        if pixels is None:
            pixels = [[self.rng.choice([0, 255, self.rng.randrange(256)]) for _ in range(3)]
                      for _ in range(1024)]
        self.matrix = list(self.shadow)
        effect = self.spot_enable
        change = int(effect != self.line_effect)
        self.line_effect = effect
        darks = np.array([entry[0] for entry in self.table])
        gains = np.array([entry[1] for entry in self.table])
        shaded = model_pixel.shade(np.array(pixels), darks, gains)
        if effect:
            spots = model_spot.spot_value(shaded, self.hue)
        else:
            spots = np.zeros(1024, dtype=np.uint8)
        sent = []
        for m in range(PAIRS):
            if hook:
                hook(m)
            if cut is not None and m == cut:
                break
            first, last = int(m == 0), int(m == PAIRS - 1)
            word = 0
            for p in range(2):
                for c in range(3):
                    word |= pixels[2 * m + p][c] << (24 * p + 8 * c)
            self.pix.append("P 1 %d %d %04x %d %d %012x" % (first, last, y, gap, long_gap, word))
            self.pcount += 1
            out = 0
            for p in range(2):
                inks = pixel_inks(pixels[2 * m + p], self.table[2 * m + p], self.matrix)
                self.computed.append((pixels[2 * m + p], self.table[2 * m + p], tuple(self.matrix), inks))
                for k in range(4):
                    out |= inks[k] << (40 * p + 8 * k)
                out |= int(spots[2 * m + p]) << (40 * p + 32)
            sent.append("%d %d %04x %d %d %020x %d" % (first, last, y, gap, long_gap, out, change))
        return sent


def reachable_pixels(rng):
    """One pixel for every hue table index that shaded values can reach."""
    pixels = []
    for u in range(-64, 64):
        for v in range(-64, 64):
            options = []
            for low_rg in range(4):
                for low_gb in range(4):
                    red_green, green_blue = 4 * u + low_rg, 4 * v + low_gb
                    lowest = max(0, -red_green, green_blue)
                    highest = min(255, 255 - red_green, 255 + green_blue)
                    if lowest <= highest:
                        options.append((red_green, green_blue, lowest, highest))
            if options:
                red_green, green_blue, lowest, highest = rng.choice(options)
                green = rng.randint(lowest, highest)
                pixels.append([green + red_green, green, green - green_blue])
    rng.shuffle(pixels)
    return pixels


def spot_section(b):
    reachable = reachable_pixels(b.rng)
    indices = set(model_spot.table_index(np.array(reachable)).tolist())
    if len(indices) != len(reachable):
        raise SystemExit("reachable pixels repeat a table index")
    print("hue table indices reached by pixels: %d of %d" % (len(indices), model_spot.ENTRIES))
    lines = []
    for start in range(0, len(reachable), 1024):
        chunk = reachable[start:start + 1024]
        chunk += [[b.rng.randrange(256) for _ in range(3)] for _ in range(1024 - len(chunk))]
        lines.append(chunk)

    def send(y, pixels=None, idle=12, **options):
        b.expect += b.line(y, pixels=pixels, **options)
        b.idle(idle)

    # table after the fill that follows the reset, and the reset values
    b.hue_check()
    for addr in (0x020, 0x021, 0x022, 0x023, 0x024):
        b.spot_read(addr)

    # hues above 1,535 are refused and start no fill, the status ignores writes
    b.spot_write(0x021, 1536)
    b.spot_write(0x022, 0x7FF)
    b.spot_write(0x024, 3)
    b.reg(0, 0x025, error=1)
    b.reg(1, 0x01F, 1, error=1)
    for addr in (0x021, 0x022, 0x024):
        b.spot_read(addr)

    # a full turn with no floor sets every entry; bits above the fields are ignored
    b.spot_write(0x021, 0xFFFFF800)
    b.spot_write(0x022, 0x75FF)
    b.spot_write(0x023, 0xF00)
    b.spot_read(0x024)
    b.spot_write(0x020, 1)
    b.spot_read(0x020)
    b.hue_check()
    for addr in (0x021, 0x022, 0x023, 0x024):
        b.spot_read(addr)

    # plane on: every reachable index, so every pixel shows its chroma
    b.spot_write(0x020, 1)
    b.barrier()
    b.idle(5)
    y = 500
    for pixels in lines:
        send(y, pixels)
        y += 1
    send(y)
    y += 1
    b.spot_read(0x024)

    # window writes while enabled are refused and change nothing
    b.spot_write(0x022, 700)
    b.spot_write(0x023, 9)
    for addr in (0x022, 0x023, 0x024):
        b.spot_read(addr)
    b.barrier()

    # off, then a window through red with a chroma floor
    b.spot_write(0x020, 0)
    b.barrier()
    b.idle(5)
    send(y)
    y += 1
    b.spot_write(0x021, 1400)
    b.spot_write(0x022, 100)
    b.spot_write(0x023, 20)
    send(y)
    y += 1
    b.hue_check()
    b.spot_write(0x020, 1)
    b.barrier()
    b.idle(5)
    for pixels in lines:
        send(y, pixels, idle=0)
        y += 1
    for _ in range(3):
        send(y, idle=3)
        y += 1
    b.spot_write(0x020, 0)
    b.barrier()
    send(y)
    y += 1

    # a window write in mid fill restarts it at entry 0, and an enable then is refused
    b.spot_write(0x021, 400)
    b.spot_write(0x022, 700)
    b.spot_write(0x023, 60)
    b.barrier()
    for _ in range(10):
        send(y, idle=100)
        y += 1
    b.spot_write(0x022, 900)
    b.spot_read(0x024)
    b.spot_write(0x020, 1)
    b.spot_read(0x020)
    b.barrier()
    send(y)
    y += 1
    b.hue_check()

    # a disable and a window write while an in-effect line is classified: the
    # line keeps the old table, and the fill waits for its last pair
    b.spot_write(0x020, 1)
    b.barrier()
    b.idle(5)
    send(y)
    y += 1

    def disable_mid_line(m):
        if m == 100:
            b.spot_write(0x020, 0, at=b.pcount)
            b.spot_write(0x021, 1200, at=b.pcount)
            b.spot_read(0x024, at=b.pcount)

    send(y, pixels=lines[0], hook=disable_mid_line, idle=0)
    y += 1
    send(y, pixels=lines[1], idle=0)
    y += 1
    b.hue_check()
    send(y)
    y += 1

    # switching between lines
    for enable in (1, 1, 0, 0, 1):
        b.spot_write(0x020, enable)
        b.barrier()
        b.idle(5)
        send(y)
        y += 1

    # reset with the plane in effect, in mid line: the first line after it is
    # no plane-change line, and the enable after the fill makes one
    lost = b.line(y, cut=300)
    y += 1
    b.expect += lost[:300 - 10]
    b.reset(4)
    b.reset_tables()
    b.idle(SWEEP_CYCLES)
    send(y)
    y += 1
    b.hue_check()
    b.spot_write(0x020, 1)
    b.barrier()
    send(y, pixels=lines[2])
    y += 1
    b.spot_write(0x020, 0)
    b.barrier()

    # pix_clk reset during a fill, with accesses in reset and in the first
    # cycle after it
    b.spot_write(0x021, 300)
    b.spot_write(0x023, 40)
    b.barrier()
    b.idle(3000)
    b.reset(4)
    b.reg(1, 0x021, 5, error=1, in_reset=1)
    b.reset_tables()
    b.spot_write(0x020, 1)
    b.spot_read(0x021)
    b.spot_read(0x023)
    b.spot_read(0x024)
    b.hue_check()
    b.idle(SWEEP_CYCLES)
    send(y)
    y += 1


def main():
    outdir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    b = Bench(seed)

    # reset sweep, then a line on the reset tables and the hue table of the
    # power-up fill
    b.idle(SWEEP_CYCLES)
    b.expect += b.line(100)
    b.idle(20)
    b.hue_check()

    # readback of reset values
    b.reg(0, 0x000, expect=0x1000)
    b.reg(0, 0x001, expect=0)
    b.reg(0, 0x010, 0, expect=0)
    b.reg(0, 0x011, expect=0)
    b.reg(0, 0x012, expect=0x1000)
    b.reg(0, 0x013, expect=0x1000)
    b.reg(0, 0x014, expect=0x1000)
    b.reg(0, 0x010, expect=1)
    b.reg(0, 0x00F, error=1)
    b.reg(0, 0x015, error=1)
    b.reg(1, 0x7FF, 5, error=1)
    b.barrier()

    # every entry and a matrix with clamping
    b.reg(1, 0x010, 0)
    for x in range(1024):
        dark, gain = b.random_entry()
        b.reg(1, 0x011, dark[0] | dark[1] << 8 | dark[2] << 16)
        b.reg(1, 0x012, gain[0])
        b.reg(1, 0x013, gain[1])
        b.reg(1, 0x014, gain[2])
        b.table[x] = (dark, gain)
    b.write_matrix([5000, -1200, -300, -900, 6100, -700, -32768, 32767, 4096])
    b.barrier()
    b.reg(1, 0x010, 777)
    b.reg(0, 0x011, expect=b.table[777][0][0] | b.table[777][0][1] << 8 | b.table[777][0][2] << 16)
    b.reg(0, 0x013, expect=b.table[777][1][1])
    b.reg(0, 0x014, expect=b.table[777][1][2])
    b.reg(0, 0x010, expect=778)
    b.reg(0, 0x006, expect=0xFFFF8000)
    b.barrier()
    b.idle(5)

    # back-to-back lines, then lines with gaps and flags
    for y in range(200, 203):
        b.expect += b.line(y)
    b.idle(40)
    b.expect += b.line(203, gap=1)
    b.idle(3)
    b.expect += b.line(204, long_gap=1)
    b.idle(12)

    # writes during a line: the matrix waits for the next line, entries ahead
    # of the read position apply at once and entries behind wait for the next line
    ahead = b.random_entry()
    behind = b.random_entry()
    new_matrix = [b.rng.randrange(-8192, 8192) for _ in range(9)]

    def mid_line(m):
        if m == 100:
            b.write_matrix(new_matrix)
            b.write_entry(1001, *ahead)
            b.write_entry(20, *behind)

    saved = list(b.table)
    b.table[1001] = ahead
    b.expect += b.line(300, hook=mid_line)
    b.table = saved
    b.table[1001] = ahead
    b.table[20] = behind
    b.expect += b.line(301)
    b.idle(30)

    # a dark write that meets the pixel read of its own pair waits a cycle, so
    # that pair still sees the old entry; the store comes three pairs after
    # the command is queued at pair 210, and the testbench checks that the
    # two met
    hit = 2 * 213
    new_dark = [(d + 77) % 256 for d in b.table[hit][0]]

    def collide(m):
        if m == 200:
            b.reg(1, 0x010, hit)
        if m == 210:
            b.reg(1, 0x011, new_dark[0] | new_dark[1] << 8 | new_dark[2] << 16)

    b.expect += b.line(302, hook=collide)
    b.table[hit] = (new_dark, b.table[hit][1])
    b.expect += b.line(303)
    b.idle(30)

    # reset in mid line, with a table access in reset and accesses right after
    lost = b.line(400, cut=300)
    b.expect += lost[:300 - 10]
    b.reset(4)
    b.reg(0, 0x011, error=1, in_reset=1)
    b.reg(1, 0x002, 0x0123, expect=0)
    b.reg(0, 0x012, error=1)
    b.reset_tables()
    b.shadow[2] = 0x0123
    b.barrier()
    b.idle(SWEEP_CYCLES)
    b.reg(0, 0x002, expect=0x0123)
    b.reg(0, 0x014, expect=0x1000)
    b.barrier()
    b.expect += b.line(401)
    b.idle(20)

    spot_section(b)

    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "shading_pix.txt"), "w") as f:
        f.write("\n".join(b.pix) + "\nE\n")
    with open(os.path.join(outdir, "shading_reg.txt"), "w") as f:
        for r in b.regs:
            f.write("%d %d %03x %08x %08x %d %d %d\n" % r)
        f.write("-1 0 000 00000000 00000000 0 0 0\n")
    with open(os.path.join(outdir, "shading_exp.txt"), "w") as f:
        f.write("\n".join(b.expect) + "\n")
    for n, table in enumerate(b.hue_tables):
        with open(os.path.join(outdir, "shading_hue%d.txt" % n), "w") as f:
            f.write("\n".join("1" if entry else "0" for entry in table) + "\n")
    print("hue tables written: %d" % len(b.hue_tables))

    # the process planes through the reference model
    differ = 0
    for rgb, (dark, gain), matrix, inks in b.computed:
        shaded = model_pixel.shade(rgb, dark, gain)
        planes = model_pixel.separate(shaded, [matrix[0:3], matrix[3:6], matrix[6:9]])
        if [int(v) for v in planes] != inks:
            differ += 1
            if differ < 5:
                print("model.pixel differs for", rgb, dark, gain, matrix, list(planes), inks)
    print("model.pixel compared on %d pixels, %d differ" % (len(b.computed), differ))
    if differ:
        sys.exit(1)


if __name__ == "__main__":
    main()
