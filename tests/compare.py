#!/usr/bin/env python3
"""Compare the testbench's got_* files with the model's expect_* files."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

HEX = re.compile(r"[0-9a-f]+")
KINDS = ("pix", "ink", "rec", "obj", "res")
EXTRA = ("tx", "mdio", "flash", "reports")

# five planes of 1,024 pixels, pixel-major
PLANES = 5
INK_DIGITS = 2 * PLANES * 1024


class Unparsable(Exception):
    pass


def hex_field(text, digits, where):
    if len(text) != digits or not HEX.fullmatch(text):
        raise Unparsable(f"{where}: expected {digits} lower-case hex digits, got {text[:24]!r}")
    return int(text, 16)


def decimal_field(text, where, limit=None):
    if not text.isdigit() or (limit is not None and int(text) >= limit):
        raise Unparsable(f"{where}: bad number {text!r}")
    return int(text)


def read_lines(path):
    text = path.read_text()
    return [(number, line.strip()) for number, line in enumerate(text.splitlines(), 1)]


# record decoding

def run_fields(value):
    kind = value >> 70
    if kind == 0:
        return {"kind": "run", "plane": (value >> 65) & 7, "start": (value >> 55) & 0x3FF,
                "end": (value >> 45) & 0x3FF, "W": (value >> 27) & 0x3FFFF, "S": value & 0x7FFFFFF}
    if kind == 1:
        return {"kind": "sol", "y": value & 0xFFFF, "gap": (value >> 16) & 1,
                "long_gap": (value >> 17) & 1}
    if kind == 2:
        return {"kind": "eol", "y": value & 0xFFFF, "dropped": (value >> 16) & 1,
                "change": (value >> 17) & 1}
    return {"kind": "bad", "raw": f"{value:018x}"}


OBJECT_FIELDS = [("plane", 157, 3), ("cy", 133, 24), ("cx", 115, 18), ("W", 85, 30),
                 ("N", 63, 22), ("xmin", 53, 10), ("xmax", 43, 10), ("first", 27, 16),
                 ("height", 15, 12), ("flags", 11, 4), ("change", 10, 1), ("zero", 0, 10)]


def object_fields(value):
    fields = {name: (value >> low) & ((1 << width) - 1) for name, low, width in OBJECT_FIELDS}
    if fields["plane"] == 7:
        return {"tick": fields["cy"] >> 8, "low": fields["cy"] & 0xFF}
    return fields


def result_fields(data):
    def word(offset, size, signed=False):
        return int.from_bytes(data[offset:offset + size], "big", signed=signed)

    fields = {"magic": f"{word(0, 2):04x}", "version": data[2], "type": data[3],
              "camera": data[4], "status": f"{data[5]:02x}", "repeat": word(6, 2),
              "lead_cy": word(8, 4), "lead_cx": word(12, 4), "zero": word(16, 4)}
    for plane in range(5):
        base = 20 + 12 * plane
        fields[f"p{plane}"] = (word(base, 4, True), word(base + 4, 4, True), data[base + 8],
                               data[base + 9], data[base + 10], data[base + 11])
    return fields


def changed(got, want):
    return ", ".join(f"{key} got {got.get(key)} want {want.get(key)}"
                     for key in want if got.get(key) != want.get(key))


# boundary parsers, each returns a list of units compared in order

def parse_pix(path):
    units = []
    for number, line in read_lines(path):
        where = f"{path.name}:{number}"
        parts = line.split()
        if len(parts) != 4:
            raise Unparsable(f"{where}: expected y gap long_gap pixels")
        y = hex_field(parts[0], 4, where)
        gap = decimal_field(parts[1], where, 2)
        long_gap = decimal_field(parts[2], where, 2)
        hex_field(parts[3], 6144, where)
        units.append(((y, gap, long_gap, parts[3]), number))
    return units


def parse_ink(path):
    units = []
    for number, line in read_lines(path):
        where = f"{path.name}:{number}"
        parts = line.split()
        if len(parts) != 2:
            raise Unparsable(f"{where}: expected y planes")
        y = hex_field(parts[0], 4, where)
        hex_field(parts[1], INK_DIGITS, where)
        units.append(((y, parts[1]), number))
    return units


def parse_rec(path):
    """one unit per line of the strip: sol, the runs as a multiset, eol"""
    units = []
    current = None
    for number, line in read_lines(path):
        where = f"{path.name}:{number}"
        value = hex_field(line, 18, where)
        kind = value >> 70
        if kind == 1:
            if current is not None:
                raise Unparsable(f"{where}: start of line before the end of line {current[0]:018x}")
            current = [value, Counter(), number]
        elif kind in (0, 2):
            if current is None:
                raise Unparsable(f"{where}: record outside a line")
            if kind == 0:
                current[1][value] += 1
            else:
                units.append(((current[0], current[1], value), current[2]))
                current = None
        else:
            raise Unparsable(f"{where}: record kind 3")
    if current is not None:
        units.append(((current[0], current[1], None), current[2]))
    return units


def parse_obj(path):
    """one unit per line tick: the objects before it as a multiset, then the tick"""
    units = []
    pending = Counter()
    start = None
    for number, line in read_lines(path):
        where = f"{path.name}:{number}"
        value = hex_field(line, 40, where)
        start = start or number
        if value >> 157 == 7:
            units.append(((pending, value), start))
            pending = Counter()
            start = None
        else:
            pending[value] += 1
    if pending:
        units.append(((pending, None), start))
    return units


def parse_res(path):
    units = []
    for number, line in read_lines(path):
        hex_field(line, 160, f"{path.name}:{number}")
        units.append((bytes.fromhex(line), number))
    return units


def frame_kind(frame):
    if len(frame) >= 14 and frame[12:14] == b"\x08\x06":
        return "arp"
    if len(frame) >= 46 and frame[12:14] == b"\x08\x00" and frame[23] == 17:
        header = (frame[14] & 0xF) * 4
        udp = 14 + header
        source = int.from_bytes(frame[udp:udp + 2], "big")
        if source == 0x5245 and len(frame) > udp + 12:
            return f"result camera {frame[udp + 12]}"
        if source == 0x5244 and len(frame) > udp + 11 and frame[udp + 11] == 0x83:
            return "capture chunk"
        if source == 0x5244:
            return "register response"
    return "other"


def parse_tx(path):
    """frames grouped by kind, each group compared in order"""
    groups = {}
    for number, line in read_lines(path):
        where = f"{path.name}:{number}"
        text = "".join(line.split())
        if len(text) % 2 or len(text) < 128 or not HEX.fullmatch(text):
            raise Unparsable(f"{where}: not a frame of whole hex bytes")
        frame = bytes.fromhex(text)
        groups.setdefault(frame_kind(frame), []).append((frame, number))
    return groups


# difference reports

def pixel_difference(got, want):
    for index, (a, b) in enumerate(zip(got[0][:3], want[0][:3])):
        if a != b:
            return f"{('y', 'gap', 'long_gap')[index]} got {a:x} want {b:x}"
    for k in range(0, 6144, 2):
        if got[0][3][k:k + 2] != want[0][3][k:k + 2]:
            x, channel = divmod(k // 2, 3)
            return (f"line {want[0][0]:04x} pixel {x} {'RGB'[channel]} got {got[0][3][k:k + 2]} "
                    f"want {want[0][3][k:k + 2]}")
    return "equal"


def ink_difference(got, want):
    if got[0][0] != want[0][0]:
        return f"y got {got[0][0]:04x} want {want[0][0]:04x}"
    for k in range(0, INK_DIGITS, 2):
        if got[0][1][k:k + 2] != want[0][1][k:k + 2]:
            x, plane = divmod(k // 2, PLANES)
            return (f"line {want[0][0]:04x} pixel {x} plane {plane} got {got[0][1][k:k + 2]} "
                    f"want {want[0][1][k:k + 2]}")
    return "equal"


def rec_difference(got, want):
    (got_sol, got_runs, got_eol), (want_sol, want_runs, want_eol) = got[0], want[0]
    if got_sol != want_sol:
        return f"start of line: {changed(run_fields(got_sol), run_fields(want_sol))}"
    extra = got_runs - want_runs
    missing = want_runs - got_runs
    if extra or missing:
        y = run_fields(want_sol)["y"]
        text = [f"line {y:04x} runs differ"]
        text += [f"  unexpected {run_fields(v)}" for v in sorted(extra)[:4]]
        text += [f"  missing    {run_fields(v)}" for v in sorted(missing)[:4]]
        return "\n".join(text)
    if got_eol != want_eol:
        if got_eol is None or want_eol is None:
            return f"end of line missing: got {got_eol} want {want_eol}"
        return f"end of line: {changed(run_fields(got_eol), run_fields(want_eol))}"
    return "equal"


def obj_difference(got, want):
    (got_objects, got_tick), (want_objects, want_tick) = got[0], want[0]
    extra = got_objects - want_objects
    missing = want_objects - got_objects
    if extra or missing:
        tick = object_fields(want_tick)["tick"] if want_tick is not None else "end"
        text = [f"objects before tick {tick} differ"]
        if len(extra) == 1 and len(missing) == 1:
            (a,), (b,) = extra, missing
            text.append("  " + changed(object_fields(a), object_fields(b)))
        else:
            text += [f"  unexpected {object_fields(v)}" for v in sorted(extra)[:4]]
            text += [f"  missing    {object_fields(v)}" for v in sorted(missing)[:4]]
        return "\n".join(text)
    if got_tick != want_tick:
        if got_tick is None or want_tick is None:
            return f"tick missing: got {got_tick} want {want_tick}"
        return f"tick: {changed(object_fields(got_tick), object_fields(want_tick))}"
    return "equal"


def res_difference(got, want):
    return changed(result_fields(got[0]), result_fields(want[0]))


def frame_difference(got, want):
    a, b = got[0], want[0]
    names = [(0, 6, "destination MAC"), (6, 12, "source MAC"), (12, 14, "ethertype")]
    if a[12:14] == b"\x08\x00":
        names += [(14, 34, "IPv4 header"), (34, 42, "UDP header")]
    for low, high, name in names:
        if a[low:high] != b[low:high]:
            return f"{name} got {a[low:high].hex()} want {b[low:high].hex()}"
    if len(a) != len(b):
        return f"length got {len(a)} want {len(b)}"
    body = next(k for k in range(len(a)) if a[k] != b[k])
    if body >= len(a) - 4:
        return f"FCS got {a[-4:].hex()} want {b[-4:].hex()}"
    if frame_kind(b).startswith("result") and len(b) >= 42 + 80:
        return "result payload: " + changed(result_fields(a[42:122]), result_fields(b[42:122]))
    if frame_kind(b) == "capture chunk" and body >= 42:
        header = changed(chunk_fields(a), chunk_fields(b))
        if header:
            return "chunk header: " + header
        return (f"chunk {chunk_fields(b)['number']} data byte {body - 54} got {a[body]:02x} "
                f"want {b[body]:02x}")
    return f"byte {body} got {a[body]:02x} want {b[body]:02x}"


def chunk_fields(frame):
    payload = frame[42:54]
    return {"camera": payload[4], "slot": payload[5],
            "window": int.from_bytes(payload[6:8], "big"),
            "number": int.from_bytes(payload[8:10], "big"), "status": payload[10],
            "flags": payload[11]}


PARSERS = {"pix": (parse_pix, pixel_difference), "ink": (parse_ink, ink_difference),
           "rec": (parse_rec, rec_difference), "obj": (parse_obj, obj_difference),
           "res": (parse_res, res_difference)}


def compare_units(name, got, want, difference):
    """first difference of two unit lists, or None"""
    for index, (a, b) in enumerate(zip(got, want)):
        if a[0] != b[0]:
            return f"{name}: unit {index} (got line {a[1]}, expect line {b[1]})\n  " + \
                difference(a, b).replace("\n", "\n  ")
    if len(got) != len(want):
        return f"{name}: got {len(got)} units, expected {len(want)}"
    return None


def load(path, parser, errors, expected_empty=False):
    if not path.exists():
        errors.append(f"{path.name}: missing")
        return None
    if path.stat().st_size == 0 and not expected_empty:
        errors.append(f"{path.name}: empty")
        return None
    try:
        return parser(path)
    except (Unparsable, ValueError, UnicodeDecodeError) as error:
        errors.append(f"{path.name}: unparsable: {error}")
        return None


def read_setup(folder, errors):
    """cameras, whether runs may drop, and the cameras that are lost"""
    path = folder / "setup.txt"
    if not path.exists():
        errors.append("setup.txt: missing")
        return [], False, set()
    cameras, may_drop, lost = None, False, set()
    for number, line in read_lines(path):
        parts = line.split()
        try:
            if len(parts) == 2 and parts[0] == "cameras":
                cameras = list(range(decimal_field(parts[1], f"setup.txt:{number}", 5)))
            elif len(parts) == 2 and parts[0] == "runs_may_drop":
                may_drop = decimal_field(parts[1], f"setup.txt:{number}", 2) == 1
            elif len(parts) >= 3 and parts[0] == "fault" and parts[1] in ("unplug", "slip"):
                lost.add(decimal_field(parts[2], f"setup.txt:{number}", 4))
        except Unparsable as error:
            errors.append(str(error))
    if cameras is None:
        errors.append("setup.txt: no cameras line")
        return [], may_drop, lost
    return cameras, may_drop, lost


def read_skips(folder, errors, unchecked=None):
    """lines of a camera that the model cannot place around a loss and relock, and the
    register reads (session, sequence, operation) whose value it does not predict"""
    path = folder / "expect_skip.txt"
    skips = {}
    if not path.exists():
        return skips
    for number, line in read_lines(path):
        parts = line.split()
        where = f"expect_skip.txt:{number}"
        try:
            if len(parts) == 4 and parts[0] == "unchecked" and unchecked is not None:
                unchecked.add(tuple(decimal_field(part, where) for part in parts[1:]))
                continue
            if len(parts) != 4 or parts[0] != "skip":
                raise Unparsable(f"{where}: expected skip CAMERA FIRST LAST")
            camera = decimal_field(parts[1], where, 4)
            first = decimal_field(parts[2], where, 1 << 16)
            last = decimal_field(parts[3], where, 1 << 16)
            skips[camera] = (first, last)
        except Unparsable as error:
            errors.append(str(error))
    return skips


def masked(unit, unchecked):
    """a register response with the data of its unchecked reads and its FCS cleared"""
    frame, number = unit
    if len(frame) < 54:
        return unit
    session = int.from_bytes(frame[46:48], "big")
    sequence = int.from_bytes(frame[50:54], "big")
    indices = [index for s, q, index in unchecked if (s, q) == (session, sequence)]
    if not indices:
        return unit
    data = bytearray(frame)
    for index in indices:
        low = 54 + 8 * index + 4
        data[low:low + 4] = bytes(4)
    data[-4:] = bytes(4)
    return bytes(data), number


def unit_line(kind, unit):
    if kind in ("pix", "ink"):
        return unit[0][0]
    if kind == "rec":
        return unit[0][0] & 0xFFFF
    tick = unit[0][1]
    return None if tick is None else object_fields(tick)["tick"]


def without_skipped_lines(kind, got, want, window):
    first, last = window

    def kept(unit):
        line = unit_line(kind, unit)
        return line is None or (line - first) & 0xFFFF > (last - first) & 0xFFFF

    return [u for u in got if kept(u)], [u for u in want if kept(u)]


def held(frame):
    return len(frame[0]) >= 42 + 80 and frame[0][42 + 5] & 0x04


def held_apart(got, want):
    """results of a relocking camera: held results by payload, the others in order"""
    expected_held = {unit[0] for unit in want if held(unit)}
    strange = [unit for unit in got if held(unit) and unit[0] not in expected_held]
    if strange:
        return f"held result at got line {strange[0][1]} is none of the {len(expected_held)} expected"
    count = sum(1 for unit in got if held(unit))
    if expected_held and not count:
        return "no held result"

    # the model relocks no sooner than the RTL, so it never expects fewer held results
    if count > sum(1 for unit in want if held(unit)):
        return f"{count} held results, more than the model expects"
    return [unit for unit in got if not held(unit)], [unit for unit in want if not held(unit)]


def without_last_tick(got, want):
    """the abort of a lost camera may overtake the tick of the last line before the loss"""
    if len(got) + 1 == len(want) and not want[-1][0][0]:
        return want[:-1], 1
    return want, 0


def without_dropped_lines(got, want):
    """lines whose received end of line has the dropped flag clear"""
    dropped = {unit[0][0] for unit in got if unit[0][2] is not None and (unit[0][2] >> 16) & 1}
    return ([u for u in got if u[0][0] not in dropped], [u for u in want if u[0][0] not in dropped],
            len(dropped))


def plain_lines(path):
    return [line for _, line in read_lines(path) if line]


def compare_lists(name, errors, reports, ordered=True):
    """expect_NAME.txt against got_NAME.txt, line by line in order, or as sets"""
    folder, stem = name
    if not (folder / f"expect_{stem}.txt").exists():
        return
    want = load(folder / f"expect_{stem}.txt", plain_lines, errors, expected_empty=True)
    if want is None:
        return
    if not want and not (folder / f"got_{stem}.txt").exists():
        return
    got = load(folder / f"got_{stem}.txt", plain_lines, errors, expected_empty=not want)
    if got is None:
        return
    if not ordered:
        got, want = sorted(got), sorted(want)
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            errors.append(f"{stem}: line {index + 1} got {a[:60]!r} want {b[:60]!r}")
            return
    if len(got) != len(want):
        errors.append(f"{stem}: got {len(got)} lines, expected {len(want)}")
    else:
        reports.append(f"{stem}: {len(want)} lines equal")


REPORT = re.compile(r"^tb: report (\w+) (.*)$", re.M)


def compare_reports(folder, errors, reports):
    """fields of the testbench's report lines against ranges: NAME INDEX FIELD MIN MAX"""
    path = folder / "expect_reports.txt"
    if not path.exists() or not path.read_text().strip():
        return
    log = folder / "run.log"
    if not log.exists():
        errors.append("reports: run.log missing")
        return
    found = {}
    for name, fields in REPORT.findall(log.read_text()):
        found.setdefault(name, []).append(dict(field.split("=", 1) for field in fields.split()
                                               if "=" in field))
    for number, line in read_lines(path):
        parts = line.split()
        where = f"expect_reports.txt:{number}"
        try:
            if len(parts) != 5:
                raise Unparsable(f"{where}: expected NAME INDEX FIELD MIN MAX")
            name, index, field = parts[0], decimal_field(parts[1], where), parts[2]
            low, high = float(parts[3]), float(parts[4])
        except (Unparsable, ValueError) as error:
            errors.append(str(error))
            continue
        lines = found.get(name, [])
        if index >= len(lines):
            errors.append(f"reports: {name} line {index} missing, {len(lines)} in the log")
            continue
        try:
            value = float(lines[index][field])
        except (KeyError, ValueError):
            errors.append(f"reports: {name} line {index} has no number {field}")
            continue
        if not low <= value <= high:
            errors.append(f"reports: {name} {field} {value:g}, expected {low:g} to {high:g}")
        else:
            reports.append(f"reports: {name} {field} {value:g}")


def compare(folder, kinds):
    errors = []
    reports = []
    cameras, may_drop, lost = read_setup(folder, errors)
    unchecked = set()
    skips = read_skips(folder, errors, unchecked)

    # dropped runs depend on timing, so only lines without drops can be compared
    if may_drop:
        skipped = [kind for kind in kinds if kind in ("obj", "res")]
        kinds = [kind for kind in kinds if kind not in ("obj", "res")]
        if skipped:
            reports.append(f"runs may drop: {', '.join(skipped)} and result frames not compared")

    for kind in kinds:
        if kind in EXTRA:
            continue
        parser, difference = PARSERS[kind]
        for camera in cameras:
            name = f"{kind}_cam{camera}.txt"
            want = load(folder / f"expect_{name}", parser, errors, expected_empty=True)
            if want is None:
                continue
            got = load(folder / f"got_{name}", parser, errors, expected_empty=not want)
            if got is None:
                continue
            note = ""
            if kind == "rec" and may_drop:
                got, want, count = without_dropped_lines(got, want)
                note = f", {count} lines with dropped runs left out"
            if camera in skips and kind != "res":
                first, last = skips[camera]
                got, want = without_skipped_lines(kind, got, want, skips[camera])
                note = f", lines {first} to {last} around the loss left out"
            elif kind == "obj" and camera in lost:
                want, count = without_last_tick(got, want)
                if count:
                    note = ", the last tick before the loss left out"
            found = compare_units(name, got, want, difference)
            if found:
                errors.append(found)
            else:
                reports.append(f"{name}: {len(want)} units equal{note}")
    if "mdio" in kinds:
        compare_lists((folder, "mdio"), errors, reports)
    if "flash" in kinds:
        compare_lists((folder, "flash_pages"), errors, reports, ordered=False)
    if "reports" in kinds:
        compare_reports(folder, errors, reports)
    if "tx" in kinds:
        want = load(folder / "expect_tx.txt", parse_tx, errors, expected_empty=True)
        if want is not None:
            got = load(folder / "got_tx.txt", parse_tx, errors, expected_empty=not want)
            if got is not None:
                for kind in sorted(set(want) | set(got)):
                    if may_drop and kind.startswith("result"):
                        continue
                    got_frames, want_frames = got.get(kind, []), want.get(kind, [])
                    if kind == "register response" and unchecked:
                        got_frames = [masked(unit, unchecked) for unit in got_frames]
                        want_frames = [masked(unit, unchecked) for unit in want_frames]
                    if kind.startswith("result") and int(kind.split()[-1]) in skips:
                        apart = held_apart(got_frames, want_frames)
                        if isinstance(apart, str):
                            errors.append(f"tx {kind}: {apart}")
                            continue
                        got_frames, want_frames = apart
                    found = compare_units(f"tx {kind}", got_frames, want_frames,
                                          frame_difference)
                    if found:
                        errors.append(found)
                    else:
                        reports.append(f"tx {kind}: {len(want_frames)} frames equal")
    return reports, errors


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with setup.txt, expect_* and got_*")
    parser.add_argument("--only", default=",".join(KINDS + EXTRA),
                        help="comma-separated boundaries, default all")
    args = parser.parse_args(argv)
    kinds = [k for k in args.only.split(",") if k]
    unknown = [k for k in kinds if k not in KINDS + EXTRA]
    if unknown or not kinds:
        parser.error(f"unknown boundary {unknown}")
    reports, errors = compare(args.folder, kinds)
    for line in reports:
        print(line)
    for line in errors:
        print("DIFF " + line)
    print(f"{len(reports)} equal, {len(errors)} different or unreadable")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
