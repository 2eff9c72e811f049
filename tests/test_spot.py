import copy
import json
import math

import pytest

from conftest import ROOT
from model.strip import PAPER

CASES = ROOT / "tests" / "cases"

TURN = 1536
# 16,384 entries at one a pix_clk cycle, and the pipeline
FILL_TIME = 16384 / 100e6 + 2e-6
# a bus_during write runs somewhere in the period after its trigger
WRITE_SPAN = 1.0
HUE_MARGIN = 16
# lines of blur and rounding around a drawn mark, and the part of a mark that a switch
# certainly cuts
MARK_MARGIN = 1.5
MARK_CORE = 1.0
LEAD_MATCH = 3.0
# a quarter line or pixel, over five times the register error RMS of the accuracy runs at
# e7b817f and an eighth of the 2-line shift that masking the process planes would give
TOLERANCE = 0.25

SPOT_GLOBS = ("spot_*.json", "up2_*.json", "up4_*.json")
# cases whose switches must each land inside a spot mark
CUT_CASES = {"up2_switch_in_mark"}
# cases with a spot mark that images in the process planes and a magenta-over-yellow overprint
OVERPRINT_CASES = {"up4_red_overprint"}


def spot_cases():
    return sorted({p.stem for pattern in SPOT_GLOBS for p in CASES.glob(pattern)})


# reading the got and expect files

class Unreadable(Exception):
    pass


def rows(folder, prefix, kind, camera):
    path = folder / f"{prefix}_{kind}_cam{camera}.txt"
    if not path.exists():
        raise Unreadable(f"{path.name}: missing")
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def hex_value(text, digits, where):
    if len(text) != digits:
        raise Unreadable(f"{where}: expected {digits} hex digits, got {len(text)}")
    try:
        return int(text, 16)
    except ValueError:
        raise Unreadable(f"{where}: not hexadecimal") from None


def line_records(folder, prefix, camera):
    """(y, plane change) of every end-of-line record, in order"""
    lines = []
    for number, row in enumerate(rows(folder, prefix, "rec", camera), 1):
        value = hex_value(row, 18, f"rec_cam{camera}:{number}")
        if value >> 70 == 2:
            lines.append((value & 0xFFFF, (value >> 17) & 1))
    return lines


def spot_ink(folder, prefix, camera):
    """(y, largest plane-4 value) of every ink line, in order"""
    lines = []
    for number, row in enumerate(rows(folder, prefix, "ink", camera), 1):
        parts = row.split()
        if len(parts) != 2:
            raise Unreadable(f"ink_cam{camera}:{number}: expected y and planes")
        y = hex_value(parts[0], 4, f"ink_cam{camera}:{number}")
        data = bytes.fromhex(parts[1]) if len(parts[1]) == 10240 else None
        if data is None:
            raise Unreadable(f"ink_cam{camera}:{number}: expected 10240 hex digits")
        lines.append((y, max(data[4::5])))
    return lines


def objects(folder, prefix, camera):
    """object records and line ticks in order, as dicts"""
    found = []
    for number, row in enumerate(rows(folder, prefix, "obj", camera), 1):
        value = hex_value(row, 40, f"obj_cam{camera}:{number}")
        plane = value >> 157
        if plane == 7:
            found.append({"tick": (value >> 141) & 0xFFFF})
            continue
        found.append({"plane": plane, "y": ((value >> 133) & 0xFFFFFF) / 256,
                      "x": ((value >> 115) & 0x3FFFF) / 256,
                      "first": (value >> 27) & 0xFFFF, "height": (value >> 15) & 0xFFF,
                      "flags": (value >> 11) & 0xF, "change": (value >> 10) & 1})
    return found


def results(folder, prefix, camera):
    found = []
    for number, row in enumerate(rows(folder, prefix, "res", camera), 1):
        data = bytes.fromhex(row) if len(row) == 160 else None
        if data is None or data[:4] != b"\x52\x4d\x01\x10":
            raise Unreadable(f"res_cam{camera}:{number}: not a result payload")
        slots = []
        for plane in range(5):
            base = 20 + 12 * plane
            slots.append({"ey": int.from_bytes(data[base:base + 4], "big", signed=True) / 256,
                          "ex": int.from_bytes(data[base + 4:base + 8], "big", signed=True) / 256,
                          "matched": data[base + 8], "expected": data[base + 9],
                          "flags": data[base + 10]})
        found.append({"status": data[5], "repeat": int.from_bytes(data[6:8], "big"),
                      "lead_y": int.from_bytes(data[8:12], "big") / 256, "slots": slots})
    return found


def epochs(sequence, key):
    """split at every step back in line number, which only a pix_clk reset gives"""
    parts = [[]]
    last = None
    for item in sequence:
        y = key(item)
        if y is not None:
            if last is not None and ((y - last) & 0xFFFF) >= 0x8000:
                parts.append([])
            last = y
        parts[-1].append(item)
    return parts


# what the case asks for, from its JSON alone

def hue(red, green, blue):
    chroma = max(red, green, blue) - min(red, green, blue)
    if chroma == 0:
        return None
    for sector, (high, middle, low, step) in enumerate((
            (red, green, blue, green - blue), (green, red, blue, green - red),
            (green, blue, red, blue - red), (blue, green, red, blue - green),
            (blue, red, green, red - green), (red, blue, green, red - blue))):
        if high >= middle >= low:
            return 256 * sector + (256 * step) // chroma
    return None


def ink_hue(case):
    transmission = case["strip"].get("spot_ink")
    if not isinstance(transmission, list) or len(transmission) != 3:
        raise Unreadable("spot_ink must be an [R, G, B] transmission for these checks")
    return hue(*(math.floor(PAPER * float(t) + 0.5) for t in transmission))


def in_window(value, window):
    """True inside with margin, False outside with margin, None between"""
    start, end, _ = window
    offset = (value - start) % TURN
    width = (end - start) % TURN
    if HUE_MARGIN <= offset <= width - HUE_MARGIN:
        return True
    if width + HUE_MARGIN < offset < TURN - HUE_MARGIN:
        return False
    return None


def camera_spot(case, camera):
    value = case.get("spot")
    if value is None or "hue_start" in value:
        return value
    return value.get(str(camera), value.get("all"))


def number(text):
    return int(text, 0) if isinstance(text, str) else int(text)


def writes(case, camera):
    """(trigger, kind, field, value) of the case in the order in which they run"""
    events = []
    settings = camera_spot(case, camera)
    if settings is not None and "enable_trigger" in settings:
        events.append((int(settings["enable_trigger"]), 1, "enable", 1))
    for index, entry in enumerate(case.get("bus_during", [])):
        trigger = int(entry["trigger"])
        if entry["check"] == "domain_reset" and str(entry["domain"]) == "pix":
            events.append((trigger, 0, "reset", None))
        if entry["check"] != "registers":
            continue
        for block, target, unit, value in entry["operations"]:
            if value is None:
                continue
            unit, value = number(unit), number(value)
            if int(block) == 0 and unit == 0x010 and value & 1:
                events.append((trigger, 0, "reset", None))
            elif int(block) == 2 and int(target) == camera and unit == 0x020:
                events.append((trigger, 2 + index, "enable", value & 1))
            elif int(block) == 2 and int(target) == camera and 0x021 <= unit <= 0x023:
                events.append((trigger, 2 + index, unit, value))
    return sorted(events, key=lambda event: (event[0], event[1]))


def plan(case, camera):
    """The switches of one camera: trigger, on or off, epoch, the window of an enable, and
    the triggers of the pix_clk resets. Problems are returned where the case leaves an
    outcome open."""
    period = 1.0 / float(case["line_rate"])
    settings = camera_spot(case, camera)
    window = [0, 0, 0]
    if settings is not None:
        window = [int(settings["hue_start"]), int(settings["hue_end"]),
                  int(settings["chroma_floor"])]
    enabled = False
    # the setup fill is taken to start no earlier than trigger 0
    fill_end = FILL_TIME
    switches, resets, problems = [], [], []
    for trigger, _, kind, value in writes(case, camera):
        start, end = trigger * period, (trigger + WRITE_SPAN) * period
        if kind == "reset":
            enabled = False
            window = [0, 0, 0]
            fill_end = end + FILL_TIME
            resets.append(trigger)
        elif kind == "enable" and value and not enabled:
            if start >= fill_end:
                enabled = True
                switches.append({"trigger": trigger, "on": True, "epoch": len(resets),
                                 "window": tuple(window)})
            elif end > fill_end:
                problems.append(f"camera {camera}: the enable at trigger {trigger} may meet the "
                                f"end of the fill")
        elif kind == "enable" and not value and enabled:
            enabled = False
            switches.append({"trigger": trigger, "on": False, "epoch": len(resets)})
        elif kind in (0x021, 0x022, 0x023) and not enabled \
                and (kind == 0x023 or value < TURN):
            window[kind - 0x021] = value & (0xFF if kind == 0x023 else 0x7FF)
            fill_end = end + FILL_TIME
    return switches, resets, problems


def marks(case, camera, ink, lead=False):
    """true centre and half height of every mark of an ink, or of the lead mark, by repeat"""
    strip = case["strip"]
    repeat = int(strip["repeat_length"])
    offsets = strip.get("offsets", {}).get(str(camera), {})
    shift = float(strip.get("side_shift", 0)) if camera % 2 else 0.0
    found = []
    for index in range(int(case["lines"]) // repeat + 1):
        for position, mark in enumerate(strip["layout"]):
            if (position != 0) if lead else (mark["ink"] != ink):
                continue
            offset_y, offset_x = offsets.get(mark["ink"], (0.0, 0.0))
            y = float(strip.get("first_line", 8)) + index * repeat + mark["y"] + offset_y
            if y + mark["height"] / 2 + 2 >= int(case["lines"]):
                continue
            found.append({"repeat": index, "y": y, "x": mark["x"] + offset_x + shift,
                          "half": mark["height"] / 2, "width": mark["width"]})
    return found


def lead_positions(case, camera):
    return {mark["repeat"]: mark["y"] for mark in marks(case, camera, None, lead=True)}


def true_offset(case, camera, plane):
    inks = ("cyan", "magenta", "yellow", "black", "spot")
    return case["strip"].get("offsets", {}).get(str(camera), {}).get(inks[plane], (0.0, 0.0))


# the checks

def check_camera(name, case, folder, prefix, camera):
    problems = []
    switches, resets, open_outcomes = plan(case, camera)
    problems += open_outcomes
    repeat = int(case["strip"]["repeat_length"])
    hue_of_ink = ink_hue(case)

    # plane change flags, by epoch
    record_epochs = epochs(line_records(folder, prefix, camera), key=lambda item: item[0])
    if len(record_epochs) != len(resets) + 1:
        return problems + [f"camera {camera}: {len(record_epochs)} runs of line numbers in the "
                           f"records for {len(resets)} pix_clk resets"]
    flagged = []
    for epoch, lines in enumerate(record_epochs):
        found = [y for y, change in lines if change]
        wanted = [switch for switch in switches if switch["epoch"] == epoch]
        if len(found) != len(wanted):
            problems.append(f"camera {camera}: plane change on lines "
                            f"{[f'{y:04x}' for y in found]}, expected {len(wanted)} "
                            f"(triggers {[s['trigger'] for s in wanted]})")
            continue
        for y, switch in zip(found, wanted):
            shift = 0 if epoch == 0 else resets[epoch - 1]
            low, high = (0, 1) if epoch == 0 else (-2, 1)
            if not low <= ((y - switch["trigger"] + shift + 0x8000) & 0xFFFF) - 0x8000 <= high:
                problems.append(f"camera {camera}: plane change on line {y:04x} for the write "
                                f"at trigger {switch['trigger']}")
            flagged.append(dict(switch, y=y))

    # plane 4 is zero on every line where it is not in effect
    ink_epochs = epochs(spot_ink(folder, prefix, camera), key=lambda item: item[0])
    if len(ink_epochs) != len(record_epochs):
        return problems + [f"camera {camera}: the ink lines and the records disagree on the "
                           f"pix_clk resets"]
    for epoch, lines in enumerate(ink_epochs):
        toggles = {item["y"]: item["on"] for item in flagged if item["epoch"] == epoch}
        on = False
        seen = set()
        wrong = []
        for y, largest in lines:
            if y in toggles:
                on = toggles[y]
                seen.add(y)
            if not on and largest:
                wrong.append((y, largest))
        if wrong:
            problems.append(f"camera {camera}: plane 4 reaches {wrong[0][1]} on line "
                            f"{wrong[0][0]:04x} while the plane is not in effect, and on "
                            f"{len(wrong) - 1} more such lines")
        if set(toggles) - seen:
            problems.append(f"camera {camera}: no ink line for the plane change lines "
                            f"{sorted(set(toggles) - seen)}")

    # the plane change flag of every object
    object_epochs = epochs(objects(folder, prefix, camera), key=lambda item: item.get("tick"))
    if len(object_epochs) != len(record_epochs):
        return problems + [f"camera {camera}: the line ticks and the records disagree on the "
                           f"pix_clk resets"]
    intervals = []
    for epoch, items in enumerate(object_epochs):
        changes = [item["y"] for item in flagged if item["epoch"] == epoch]
        for item in items:
            if "tick" in item:
                continue
            last = item["first"] + item["height"] - 1
            live = item["plane"] == 4 and any(
                ((change - item["first"]) & 0xFFFF) <= ((last + 1 - item["first"]) & 0xFFFF)
                for change in changes)
            if item["change"] != live:
                problems.append(f"camera {camera}: plane {item['plane']} object of lines "
                                f"{item['first']:04x} to {last & 0xFFFF:04x} has plane change "
                                f"{item['change']}, plane change lines "
                                f"{[f'{y:04x}' for y in changes]}")

        # spot objects where the plane is on for more than a repeat
        state = [item for item in flagged if item["epoch"] == epoch]
        for index, switch in enumerate(state):
            if not switch["on"]:
                continue
            end = state[index + 1]["y"] if index + 1 < len(state) else None
            intervals.append((epoch, switch, end))
            if end is not None and ((end - switch["y"]) & 0xFFFF) <= repeat + 20:
                continue
            inside = in_window(hue_of_ink, switch["window"])
            count = sum(1 for item in items if item.get("plane") == 4 and not item["change"]
                        and ((item["first"] - switch["y"]) & 0xFFFF) < 0x8000
                        and (end is None or ((end - item["first"]) & 0xFFFF) < 0x8000))
            if inside is None:
                problems.append(f"camera {camera}: the ink's hue {hue_of_ink} is at the edge "
                                f"of the window {switch['window']}")
            elif inside and not count:
                problems.append(f"camera {camera}: no whole spot object after the enable on "
                                f"line {switch['y']:04x}")
            elif not inside and count:
                problems.append(f"camera {camera}: {count} spot objects after the enable on "
                                f"line {switch['y']:04x} with the ink outside the window")

    delivered = set()
    for epoch, lines in enumerate(record_epochs):
        low, high = raw_line(0, epoch, resets)
        delivered |= {(y + shift) & 0xFFFF for y, _ in lines for shift in range(low, high + 1)}
    problems += check_results(name, case, folder, prefix, camera, flagged, resets, intervals,
                              delivered)
    return problems


def raw_line(y, epoch, resets):
    """trigger of a line number, as a range where a pix_clk reset leaves it open"""
    if epoch == 0:
        return y, y
    return y + resets[epoch - 1], y + resets[epoch - 1] + 2


def check_results(name, case, folder, prefix, camera, flagged, resets, intervals, delivered):
    problems = []
    hue_of_ink = ink_hue(case)
    spot_marks = marks(case, camera, "spot")
    leads = lead_positions(case, camera)
    reference = int(case.get("matcher", {}).get("reference_plane", 3))
    cut_results = whole_results = errors_checked = 0

    # which switch lines cut a spot mark, leaving out its blurred edges
    cuts = set()
    for switch in flagged:
        low, high = raw_line(switch["y"], switch["epoch"], resets)
        hit = [mark for mark in spot_marks if mark["y"] - mark["half"] + MARK_CORE <= low
               and high <= mark["y"] + mark["half"] - MARK_CORE]
        cuts |= {mark["repeat"] for mark in hit}
        if name in CUT_CASES and not hit:
            problems.append(f"camera {camera}: the plane change on line {switch['y']:04x} cuts "
                            f"no spot mark")

    for result in results(folder, prefix, camera):
        repeats = {index for index, lead in leads.items() for epoch in range(len(resets) + 1)
                   if any(abs(result["lead_y"] + shift - lead) <= LEAD_MATCH
                          for shift in range(raw_line(0, epoch, resets)[0],
                                             raw_line(0, epoch, resets)[1] + 1))}
        if len(repeats) != 1 or not result["status"] & 1:
            continue
        index = repeats.pop()
        spot = result["slots"][4]
        where = f"camera {camera} repeat {result['repeat']} (strip repeat {index})"

        if index in cuts:
            cut_results += 1
            if spot["matched"] and not spot["flags"] & 4:
                problems.append(f"{where}: spot slot matched {spot['matched']} without the "
                                f"flagged-object flag across a plane change")

        # a spot mark on a line that the camera did not deliver is not whole
        mine = [mark for mark in spot_marks if mark["repeat"] == index]
        if not all(line & 0xFFFF in delivered for mark in mine
                   for line in range(math.floor(mark["y"] - mark["half"] - MARK_MARGIN),
                                     math.ceil(mark["y"] + mark["half"] + MARK_MARGIN) + 1)):
            mine = []
        for epoch, switch, end in intervals:
            start_high = raw_line(switch["y"], epoch, resets)[1]
            end_high = None if end is None else raw_line(end, epoch, resets)[0]
            if not mine or index in cuts or not all(
                    start_high < mark["y"] - mark["half"] - MARK_MARGIN
                    and (end_high is None or mark["y"] + mark["half"] + MARK_MARGIN < end_high)
                    for mark in mine):
                continue
            inside = in_window(hue_of_ink, switch["window"])
            whole_results += 1
            if inside and not spot["matched"]:
                problems.append(f"{where}: no spot mark matched while the plane is on")
            elif inside is False and spot["matched"]:
                problems.append(f"{where}: spot slot matched {spot['matched']} with the ink "
                                f"outside the window")

        # process errors, and spot errors of whole marks, against the true offsets
        slot_reference = result["slots"][reference]
        if result["status"] & 0x10 or slot_reference["flags"] & 4:
            continue
        true_reference = true_offset(case, camera, reference)
        for plane, slot in enumerate(result["slots"]):
            if plane == reference or not slot["matched"] or slot["flags"] & 4:
                continue
            true = true_offset(case, camera, plane)
            error_y = slot["ey"] - (true[0] - true_reference[0])
            error_x = slot["ex"] - (true[1] - true_reference[1])
            errors_checked += 1
            if abs(error_y) > TOLERANCE or abs(error_x) > TOLERANCE:
                problems.append(f"{where}: plane {plane} error ({slot['ey']:+.3f}, "
                                f"{slot['ex']:+.3f}) is ({error_y:+.3f}, {error_x:+.3f}) from "
                                f"the true offsets")

    if name in CUT_CASES and not cut_results:
        problems.append(f"camera {camera}: no tracked result of a repeat with a cut spot mark")
    if not whole_results:
        problems.append(f"camera {camera}: no tracked result of a repeat whose spot marks are "
                        f"all in an interval with the plane on")
    if not errors_checked:
        problems.append(f"camera {camera}: no tracked result with an error to check")
    return problems


def check_overprint(case, folder, prefix, camera):
    """the spot mark's images in magenta and yellow, and a spot object on the overprint"""
    problems = []
    found = [item for item in objects(folder, prefix, camera) if "tick" not in item]
    for plane, ink in ((1, "magenta"), (2, "yellow")):
        if not any(item["plane"] == plane and abs(item["y"] - mark["y"]) <= 3
                   and abs(item["x"] - mark["x"]) <= 3
                   for mark in marks(case, camera, "spot") for item in found):
            problems.append(f"camera {camera}: no {ink} object at a spot mark")
    overlaps = []
    for magenta in marks(case, camera, "magenta"):
        for yellow in marks(case, camera, "yellow"):
            top = max(magenta["y"] - magenta["half"], yellow["y"] - yellow["half"])
            bottom = min(magenta["y"] + magenta["half"], yellow["y"] + yellow["half"])
            if magenta["repeat"] == yellow["repeat"] and bottom - top >= 2 \
                    and abs(magenta["x"] - yellow["x"]) < magenta["width"] / 2:
                overlaps.append(((top + bottom) / 2, (bottom - top) / 2 + 1, magenta["x"]))
    if not overlaps:
        problems.append(f"camera {camera}: the layout has no overlapping magenta and yellow marks")
    elif not any(item["plane"] == 4 and abs(item["y"] - y) <= half and abs(item["x"] - x) <= 3
                 for y, half, x in overlaps for item in found):
        problems.append(f"camera {camera}: no spot object on a magenta and yellow overprint")
    return problems


def spot_problems(name, folder, prefix="got", case=None):
    """Everything wrong with a spot case's files, or a reason why they cannot be checked."""
    if case is None:
        case = json.loads((CASES / f"{name}.json").read_text())
    problems = []
    for camera in range(4):
        try:
            problems += check_camera(name, case, folder, prefix, camera)
            if name in OVERPRINT_CASES:
                problems += check_overprint(case, folder, prefix, camera)
        except Unreadable as error:
            problems.append(f"camera {camera}: {error}")
    return problems


# a made-up run of one camera that keeps every rule, and doctored copies of it

SYNTHETIC = {
    "lines": 264,
    "line_rate": 150000,
    "strip": {
        "repeat_length": 64,
        "first_line": 10,
        "spot_ink": [0.95, 0.55, 0.10],
        "offsets": {"0": {"magenta": [0.5, -0.25], "spot": [-0.5, 1.0]}},
        "layout": [
            {"ink": "black", "type": "wedge", "y": 0, "x": 400, "width": 8, "height": 10},
            {"ink": "magenta", "type": "wedge", "y": 16, "x": 430, "width": 12, "height": 10},
            {"ink": "yellow", "type": "wedge", "y": 22, "x": 430, "width": 12, "height": 10},
            {"ink": "spot", "type": "wedge", "y": 34, "x": 480, "width": 10, "height": 16},
        ],
    },
    "spot": {"0": {"hue_start": 90, "hue_end": 180, "chroma_floor": 40, "threshold": 64,
                   "enable_trigger": 105}},
    "bus_during": [{"trigger": 235, "check": "registers", "operations": [[2, 0, "0x020", 0]]}],
}
PLANES = {"cyan": 0, "magenta": 1, "yellow": 2, "black": 3, "spot": 4}


def pack(plane, y, x, first, height, change=0, flags=0):
    return (plane << 157 | (round(y * 256) & 0xFFFFFF) << 133 | round(x * 256) << 115
            | 100 << 85 | 20 << 63 | first << 27 | height << 15 | flags << 11 | change << 10)


def tick(y):
    return 7 << 157 | (y & 0xFFFF) << 141


def made_up_run(case, folder, reset=None):
    """Files of camera 0 as the specification has them. With reset, a pix_clk reset at that
    trigger renumbers the lines from the trigger after it and loses 20 lines to the relock."""
    switches, resets, problems = plan(case, 0)
    assert not problems and resets == ([reset] if reset is not None else [])
    changes = {switch["trigger"]: switch["on"] for switch in switches}
    repeat = int(case["strip"]["repeat_length"])
    on = False
    state = {}
    numbers = {}
    for trigger in range(3, int(case["lines"])):
        if reset is not None and trigger == reset + 1:
            on = False
        on = changes.get(trigger, on)
        state[trigger] = on
        if reset is None or trigger <= reset:
            numbers[trigger] = trigger
        elif trigger > reset + 20:
            numbers[trigger] = trigger - reset - 1

    # what each mark leaves in the records and objects, by the line that completes it
    completions = {}
    for ink, plane in PLANES.items():
        for mark in marks(case, 0, ink):
            top = math.ceil(mark["y"] - mark["half"])
            bottom = math.floor(mark["y"] + mark["half"])
            seen = [t for t in range(top, bottom + 1) if t in numbers
                    and (plane != 4 or state[t])]
            if not seen:
                continue
            first, last = seen[0], seen[-1]
            change = int(plane == 4 and any(first <= t <= last + 1 for t in changes))
            whole = seen == list(range(top, bottom + 1))
            y = mark["y"] if whole else (first + last) / 2
            completions.setdefault(last + 1, []).append(
                (pack(plane, numbers[first] + y - first, mark["x"], numbers[first],
                      last - first + 1, change), mark["repeat"], plane, change))

    ink, rec, obj, res = [], [], [], []
    found = {}
    for trigger, y in numbers.items():
        spot = bytearray(5 * 1024)
        if state[trigger]:
            for mark in marks(case, 0, "spot"):
                if abs(trigger - mark["y"]) <= mark["half"]:
                    spot[5 * 480 + 4] = 150
        ink.append(f"{y:04x} {spot.hex()}")
        rec.append(f"{1 << 70 | y:018x}")
        rec.append(f"{2 << 70 | int(trigger in changes) << 17 | y:018x}")
        for record, index, plane, change in completions.get(trigger, []):
            obj.append(f"{record:040x}")
            found.setdefault(index, {})[plane] = change
        obj.append(f"{tick(y):040x}")

        # a repeat closes twenty lines after its spot mark
        for index, lead in lead_positions(case, 0).items():
            if trigger != round(lead) + 54 or index not in found or round(lead) not in numbers:
                continue
            payload = bytearray(b"\x52\x4d\x01\x10\x00\x01") + index.to_bytes(2, "big")
            payload += (round((numbers[round(lead)] + lead - round(lead)) * 256)).to_bytes(4, "big")
            payload += bytes(8)
            for plane in range(5):
                hit = plane in found[index]
                true = true_offset(case, 0, plane)
                payload += round(256 * true[0] * hit).to_bytes(4, "big", signed=True)
                payload += round(256 * true[1] * hit).to_bytes(4, "big", signed=True)
                payload += bytes([int(hit), 1, 4 * found[index].get(plane, 0) if hit else 1, 0])
            res.append(payload.hex())
    for kind, lines in (("ink", ink), ("rec", rec), ("obj", obj), ("res", res)):
        (folder / f"got_{kind}_cam0.txt").write_text("".join(line + "\n" for line in lines))
    return folder


def camera_problems(case, folder, name="made_up"):
    try:
        return check_camera(name, case, folder, "got", 0)
    except Unreadable as error:
        return [str(error)]


def edit(path, choose, change, last=False):
    lines = path.read_text().splitlines()
    chosen = [k for k, line in enumerate(lines) if choose(line)]
    index = chosen[-1] if last else chosen[0]
    lines[index] = change(lines[index])
    path.write_text("".join(line + "\n" for line in lines))


def eol(y, change):
    return f"{2 << 70 | change << 17 | y:018x}"


def flip_slot_flag(line, plane=4):
    data = bytearray(bytes.fromhex(line))
    data[20 + 12 * plane + 10] ^= 4
    return data.hex()


def set_error(line, plane, lines):
    data = bytearray(bytes.fromhex(line))
    data[20 + 12 * plane:24 + 12 * plane] = round(256 * lines).to_bytes(4, "big", signed=True)
    return data.hex()


def test_case_plans_are_definite():
    names = spot_cases()
    assert len(names) >= 7, names
    for name in names:
        case = json.loads((CASES / f"{name}.json").read_text())
        for camera in range(4):
            switches, _, problems = plan(case, camera)
            assert not problems, (name, problems)
            assert switches, f"{name}: camera {camera} never enables the plane"
            assert in_window(ink_hue(case), switches[0]["window"]) is not None, name


def test_plan_refuses_what_the_specification_refuses():
    case = copy.deepcopy(SYNTHETIC)
    case["bus_during"] = [
        {"trigger": 120, "check": "registers", "operations": [[2, 0, "0x021", 100]]},
        {"trigger": 124, "check": "registers", "operations": [[2, 0, "0x020", 0]]},
        {"trigger": 126, "check": "registers", "operations": [[2, 0, "0x021", 100]]},
        {"trigger": 130, "check": "registers", "operations": [[2, 0, "0x020", 1]]},
        {"trigger": 170, "check": "registers", "operations": [[2, 0, "0x020", 1]]},
        {"trigger": 200, "check": "domain_reset", "domain": "pix"},
        {"trigger": 240, "check": "registers", "operations": [[2, 0, "0x020", 1]]},
    ]
    switches, resets, problems = plan(case, 0)
    assert not problems
    assert [(s["trigger"], s["on"], s["epoch"]) for s in switches] == [
        (105, True, 0), (124, False, 0), (170, True, 0), (240, True, 1)]
    assert switches[2]["window"] == (100, 180, 40) and switches[3]["window"] == (0, 0, 0)
    assert resets == [200]

    case["bus_during"][4]["trigger"] = 151
    assert "may meet the end of the fill" in plan(case, 0)[2][0]


def test_checks_pass_on_a_made_up_run(tmp_path):
    folder = made_up_run(SYNTHETIC, tmp_path)
    assert camera_problems(SYNTHETIC, folder) == []
    assert camera_problems(SYNTHETIC, folder, name="up2_switch_in_mark") == []


DOCTORED = {
    "extra plane change": (
        lambda folder: edit(folder / "got_rec_cam0.txt", lambda line: line == eol(150, 0),
                            lambda line: eol(150, 1)),
        "plane change on lines"),
    "plane change a line late": (
        lambda folder: [edit(folder / "got_rec_cam0.txt", lambda line: line == eol(105, 1),
                             lambda line: eol(105, 0)),
                        edit(folder / "got_rec_cam0.txt", lambda line: line == eol(107, 0),
                             lambda line: eol(107, 1))],
        "plane change on line 006b for the write at trigger 105"),
    "plane 4 while off": (
        lambda folder: edit(folder / "got_ink_cam0.txt", lambda line: line.startswith("0032 "),
                            lambda line: line[:5 + 8] + "40" + line[5 + 10:]),
        "plane 4 reaches 64 on line 0032"),
    "cut object unflagged": (
        lambda folder: edit(folder / "got_obj_cam0.txt",
                            lambda line: int(line, 16) >> 157 == 4 and int(line, 16) >> 10 & 1,
                            lambda line: f"{int(line, 16) ^ 1 << 10:040x}"),
        "has plane change 0"),
    "cut spot result unflagged": (
        lambda folder: edit(folder / "got_res_cam0.txt",
                            lambda line: bytes.fromhex(line)[20 + 48 + 10] & 4, flip_slot_flag),
        "without the flagged-object flag"),
    "no spot result while on": (
        lambda folder: edit(folder / "got_res_cam0.txt",
                            lambda line: int.from_bytes(bytes.fromhex(line)[6:8], "big") == 2,
                            lambda line: line[:2 * 76] + "00" + line[2 * 77:]),
        "no spot mark matched while the plane is on"),
    "process error off by two lines": (
        lambda folder: edit(folder / "got_res_cam0.txt",
                            lambda line: int.from_bytes(bytes.fromhex(line)[6:8], "big") == 1,
                            lambda line: set_error(line, 1, 2.5)),
        "plane 1 error"),
    "no spot object while on": (
        lambda folder: (folder / "got_obj_cam0.txt").write_text("".join(
            line + "\n" for line in (folder / "got_obj_cam0.txt").read_text().split()
            if int(line, 16) >> 157 != 4 or int(line, 16) >> 10 & 1)),
        "no whole spot object after the enable"),
    "object file missing": (
        lambda folder: (folder / "got_obj_cam0.txt").unlink(), "got_obj_cam0.txt: missing"),
    "short ink line": (
        lambda folder: edit(folder / "got_ink_cam0.txt", lambda line: line.startswith("0040 "),
                            lambda line: line[:-2]),
        "expected 10240 hex digits"),
}


@pytest.mark.parametrize("doctor", sorted(DOCTORED))
def test_checks_fail_on_a_doctored_run(tmp_path, doctor):
    folder = made_up_run(SYNTHETIC, tmp_path)
    change, message = DOCTORED[doctor]
    change(folder)
    problems = camera_problems(SYNTHETIC, folder)
    assert any(message in problem for problem in problems), problems


def test_cut_cases_fail_when_a_switch_misses_the_marks(tmp_path):
    case = copy.deepcopy(SYNTHETIC)
    case["spot"]["0"]["enable_trigger"] = 90
    folder = made_up_run(case, tmp_path)
    assert camera_problems(case, folder) == []
    problems = camera_problems(case, folder, name="up2_switch_in_mark")
    assert any("plane change on line 005a cuts no spot mark" in p for p in problems), problems


def test_checks_follow_a_pix_clk_reset(tmp_path):
    case = copy.deepcopy(SYNTHETIC)
    case["bus_during"] = [
        {"trigger": 76, "check": "registers", "operations": [[2, 0, "0x020", 0]]},
        {"trigger": 80, "check": "domain_reset", "domain": "pix"},
        {"trigger": 84, "check": "registers", "operations": [[2, 0, "0x021", 100],
                                                             [2, 0, "0x022", 170]]},
        {"trigger": 140, "check": "registers", "operations": [[2, 0, "0x020", 1]]},
    ]
    case["spot"]["0"]["enable_trigger"] = 30
    folder = made_up_run(case, tmp_path, reset=80)
    assert camera_problems(case, folder) == []

    # the enable's line three lines earlier than the reset allows
    edit(folder / "got_rec_cam0.txt", lambda line: line == eol(140 - 81, 1),
         lambda line: eol(140 - 81, 0))
    edit(folder / "got_rec_cam0.txt", lambda line: line == eol(140 - 84, 0),
         lambda line: eol(140 - 84, 1), last=True)
    problems = camera_problems(case, folder)
    assert any("for the write at trigger 140" in p for p in problems), problems


def test_overprint_evidence(tmp_path):
    case = copy.deepcopy(SYNTHETIC)
    case["spot"]["0"]["enable_trigger"] = 30
    case["bus_during"] = []
    folder = made_up_run(case, tmp_path)
    problems = check_overprint(case, folder, "got", 0)
    assert any("no magenta object at a spot mark" in p for p in problems), problems
    assert any("no spot object on a magenta and yellow overprint" in p for p in problems)

    lines = (folder / "got_obj_cam0.txt").read_text().split()
    spot = marks(case, 0, "spot")[1]
    overlap = 10 + 64 + 16 + 0.5 + 3
    lines[:0] = [f"{pack(1, spot['y'], spot['x'], 95, 10):040x}",
                 f"{pack(2, spot['y'], spot['x'], 95, 10):040x}",
                 f"{pack(4, overlap, 430, 88, 4):040x}"]
    (folder / "got_obj_cam0.txt").write_text("".join(line + "\n" for line in lines))
    assert check_overprint(case, folder, "got", 0) == []


# register accesses around a pix_clk reset, from the requests and the testbench's responses

WRITE_BIT = 1 << 31
FAILED_BIT = 1 << 30
PIX_BLOCKS = (1, 2, 5)
THRESHOLD_RESET = 0x80
# the fill can end no sooner than this after the write or the reset that starts it
FILL_EARLIEST = 16384 / 100e6


def bus_messages(path, kind):
    """(session, sequence, [(word, data)]) of every register message of a frame file"""
    if not path.exists():
        raise Unreadable(f"{path.name}: missing")
    found = []
    for number, line in enumerate(path.read_text().split("\n"), 1):
        line = line.strip()
        if not line or " " in line:
            continue
        try:
            payload = bytes.fromhex(line)[42:]
        except ValueError:
            raise Unreadable(f"{path.name}:{number}: not hexadecimal") from None
        if payload[:4] != b"\x52\x4d\x01" + bytes([kind]):
            continue
        count = payload[7]
        if len(payload) < 12 + 8 * count:
            raise Unreadable(f"{path.name}:{number}: {count} operations do not fit the frame")
        operations = [(int.from_bytes(payload[12 + 8 * k:16 + 8 * k], "big"),
                       int.from_bytes(payload[16 + 8 * k:20 + 8 * k], "big"))
                      for k in range(count)]
        found.append((int.from_bytes(payload[4:6], "big"), int.from_bytes(payload[8:12], "big"),
                      operations))
    return found


def fields(word):
    return (word >> 20) & 0xF, (word >> 16) & 0xF, word & 0xFFF, bool(word & WRITE_BIT)


def is_pix_reset(word, data):
    return word & 0xFFFFFF == 0x000010 and word & WRITE_BIT and data & 1


def request_triggers(case):
    """triggers of the requests that the checks of bus_during and the enables give, in order"""
    triggers = {int(entry["trigger"]) for entry in case.get("bus_during", [])
                if entry["check"] in ("registers", "domain_reset", "first_cycle_after_reset",
                                      "camera_in_reset")}
    settings = [camera_spot(case, camera) for camera in range(4)]
    triggers |= {int(s["enable_trigger"]) for s in settings if s and "enable_trigger" in s}
    return sorted(triggers)


def reset_access_problems(case, folder):
    """Every operation from the pix_clk reset on against the register map: the pix_clk
    blocks fail for the rest of the reset's request, block 2 reads its reset values, the
    fill runs after the reset and after every window write, and an enable is refused
    while it runs. An outcome that the request's timing leaves open is a problem."""
    period = 1.0 / float(case["line_rate"])
    requests = bus_messages(folder / "rx_frames.hex", 0x02)
    responses = {(session, sequence): operations for session, sequence, operations
                 in bus_messages(folder / "got_tx.txt", 0x82)}
    first = [k for k, (_, _, operations) in enumerate(requests)
             if any(is_pix_reset(word, data) for word, data in operations)]
    if len(first) != 1:
        raise Unreadable(f"{len(first)} requests write the pix_clk reset, expected one")
    triggers = request_triggers(case)
    resets = [t for t, _, kind, _ in writes(case, 0) if kind == "reset"]
    after = triggers[triggers.index(resets[0]):]
    if len(after) != len(requests) - first[0]:
        raise Unreadable(f"{len(requests) - first[0]} requests from the reset on for the "
                         f"{len(after)} triggers of the case")

    problems = []
    cameras = [{"enable": 0, "window": [0, 0, 0], "threshold": THRESHOLD_RESET,
                "fill": (resets[0] * period + FILL_EARLIEST,
                         (resets[0] + WRITE_SPAN) * period + FILL_TIME)} for _ in range(4)]
    for trigger, (session, sequence, operations) in zip(after, requests[first[0]:]):
        answer = responses.get((session, sequence))
        if answer is None or len(answer) != len(operations):
            problems.append(f"request {sequence} at trigger {trigger}: no response with its "
                            f"{len(operations)} operations")
            continue
        start, end = trigger * period, (trigger + WRITE_SPAN) * period
        in_reset = False
        for index, ((word, data), (echo, value)) in enumerate(zip(operations, answer)):
            block, camera, unit, write = fields(word)
            where = (f"request {sequence} at trigger {trigger}, operation {index} "
                     f"({'write' if write else 'read'} block {block} camera {camera} "
                     f"{unit:#05x})")
            failed = bool(echo & FAILED_BIT)
            if is_pix_reset(word, data):
                in_reset = True
                if failed:
                    problems.append(f"{where}: the reset write failed")
                continue
            if in_reset and block in PIX_BLOCKS:
                if not failed:
                    problems.append(f"{where}: taken in the request of the pix_clk reset")
                continue
            if block != 2 or camera > 3:
                if failed:
                    problems.append(f"{where}: failed")
                continue

            state = cameras[camera]
            busy = True if end < state["fill"][0] else False if start > state["fill"][1] \
                else None
            wanted, taken = None, True
            if write and unit == 0x020 and data & 1 and not state["enable"]:
                if busy is None:
                    problems.append(f"{where}: the enable may meet the end of the fill")
                    continue
                taken = not busy
                state["enable"] = int(taken)
            elif write and unit == 0x020:
                state["enable"] = data & 1
            elif write and 0x021 <= unit <= 0x023:
                taken = not state["enable"] and (unit == 0x023 or data & 0x7FF < TURN)
                if taken:
                    state["window"][unit - 0x021] = data & (0xFF if unit == 0x023 else 0x7FF)
                    state["fill"] = (start + FILL_EARLIEST, end + FILL_TIME)
            elif write and unit == 0x804:
                state["threshold"] = data & 0xFF
            elif not write and unit == 0x020:
                wanted = state["enable"]
            elif not write and 0x021 <= unit <= 0x023:
                wanted = state["window"][unit - 0x021]
            elif not write and unit == 0x804:
                wanted = state["threshold"]
            elif not write and unit == 0x024:
                if busy is None:
                    problems.append(f"{where}: the read may meet the end of the fill")
                    continue
                if not failed and value & 1 != busy:
                    problems.append(f"{where}: busy reads {value & 1}, expected {int(busy)}")
            if failed == taken:
                problems.append(f"{where}: {'failed' if failed else 'taken'}, expected "
                                f"{'taken' if taken else 'the error bit'}")
            elif wanted is not None and value != wanted:
                problems.append(f"{where}: reads {value:#x}, expected {wanted:#x}")
    return problems


def spot_pixels(folder, camera):
    """(y, plane-4 values by pixel) of every ink line, in order"""
    lines = []
    for number, row in enumerate(rows(folder, "got", "ink", camera), 1):
        parts = row.split()
        if len(parts) != 2 or len(parts[1]) != 10240:
            raise Unreadable(f"ink_cam{camera}:{number}: expected y and 10240 hex digits")
        lines.append((hex_value(parts[0], 4, f"ink_cam{camera}:{number}"),
                      bytes.fromhex(parts[1])[4::5]))
    return lines


def reset_ink_problems(case, folder, camera):
    """After the pix_clk reset and the enable that follows it, plane 4 is nonzero on every
    line well inside a spot mark at the mark, and zero on the paper. The shading is at its
    reset values then, so the edges of the other marks may pass the window."""
    switches, resets, _ = plan(case, camera)
    ons = [s for s in switches if s["on"] and s["epoch"] == 1]
    if len(resets) != 1 or not ons:
        raise Unreadable(f"camera {camera}: the case has no enable after one pix_clk reset")
    flagged = [y for y, change in epochs(line_records(folder, "got", camera),
                                         key=lambda item: item[0])[-1] if change]
    if len(flagged) != 1:
        return [f"camera {camera}: {len(flagged)} plane change lines after the reset"]
    spot_marks = marks(case, camera, "spot")
    problems, inside = [], 0
    lines = epochs(spot_pixels(folder, camera), key=lambda item: item[0])
    for y, values in lines[-1]:
        if ((y - flagged[0]) & 0xFFFF) >= 0x8000:
            continue
        low, high = raw_line(y, 1, resets)
        for mark in spot_marks:
            left = math.floor(mark["x"] - mark["width"] / 2 - MARK_MARGIN)
            right = math.ceil(mark["x"] + mark["width"] / 2 + MARK_MARGIN)
            if mark["y"] - mark["half"] + MARK_CORE <= low \
                    and high <= mark["y"] + mark["half"] - MARK_CORE:
                inside += 1
                if not any(values[max(left, 0):right + 1]):
                    problems.append(f"camera {camera}: plane 4 is zero on line {y:04x} at the "
                                    f"spot mark of x {mark['x']:.1f}")
        near = [x for ink in PLANES for mark in marks(case, camera, ink)
                if abs(low - mark["y"]) <= mark["half"] + 3
                for x in range(math.floor(mark["x"] - mark["width"] / 2 - 3),
                               math.ceil(mark["x"] + mark["width"] / 2 + 3) + 1)]
        stray = [x for x, value in enumerate(values) if value and x not in near]
        if stray:
            problems.append(f"camera {camera}: plane 4 reaches {values[stray[0]]} on line "
                            f"{y:04x} at pixel {stray[0]}, away from every mark")
    if not inside:
        problems.append(f"camera {camera}: no line inside a spot mark after the enable that "
                        f"follows the reset")
    return problems


def pix_reset_problems(case, folder):
    try:
        problems = reset_access_problems(case, folder)
    except Unreadable as error:
        problems = [str(error)]
    for camera in range(4):
        try:
            problems += reset_ink_problems(case, folder, camera)
        except Unreadable as error:
            problems.append(str(error))
    return problems


# a made-up pix_clk reset of camera 0 with its requests and responses

RESET_CASE = copy.deepcopy(SYNTHETIC)
RESET_CASE["spot"]["0"]["enable_trigger"] = 30
RESET_CASE["bus_during"] = [
    {"trigger": 76, "check": "registers", "operations": [[2, 0, "0x020", 0]]},
    {"trigger": 80, "check": "domain_reset", "domain": "pix"},
    {"trigger": 80, "check": "registers", "operations": [[2, 0, "0x024", None],
                                                         [4, 0, "0x002", None]]},
    {"trigger": 83, "check": "registers", "operations": [
        [2, 0, "0x024", None], [2, 0, "0x021", None], [2, 0, "0x804", None],
        [2, 0, "0x021", 100], [2, 0, "0x022", 170], [2, 0, "0x023", 40], [2, 0, "0x020", 1],
        [2, 0, "0x020", None]]},
    {"trigger": 140, "check": "registers", "operations": [[2, 0, "0x020", 1],
                                                          [2, 0, "0x024", None],
                                                          [2, 0, "0x022", None]]},
]
# (write, block, unit, data, failed, read value) of the requests from the reset on
RESET_EXCHANGE = [
    [(1, 0, 0x010, 1, 0, 1), (0, 2, 0x024, 0, 1, 0), (0, 4, 0x002, 0, 0, 3)],
    [(0, 2, 0x024, 0, 0, 1), (0, 2, 0x021, 0, 0, 0), (0, 2, 0x804, 0, 0, 0x80),
     (1, 2, 0x021, 100, 0, 100), (1, 2, 0x022, 170, 0, 170), (1, 2, 0x023, 40, 0, 40),
     (1, 2, 0x020, 1, 1, 1), (0, 2, 0x020, 0, 0, 0)],
    [(1, 2, 0x020, 1, 0, 1), (0, 2, 0x024, 0, 0, 0), (0, 2, 0x022, 0, 0, 170)],
]


def bus_frame(kind, sequence, operations):
    body = b"".join(word.to_bytes(4, "big") + data.to_bytes(4, "big")
                    for word, data in operations)
    payload = (b"\x52\x4d\x01" + bytes([kind]) + b"\x00\x01\x00" + bytes([len(operations)])
               + sequence.to_bytes(4, "big") + body)
    return (bytes(42) + payload + bytes(4)).hex()


def made_up_exchange(folder, exchange=RESET_EXCHANGE):
    requests, responses = ["wait 10.000"], []
    setup = [(1 << 31 | 2 << 20 | 0x020, 1)]
    requests.append(bus_frame(0x02, 1, setup))
    responses.append(bus_frame(0x82, 1, setup))
    for sequence, operations in enumerate(exchange, 2):
        words = [(write << 31 | block << 20 | unit, data)
                 for write, block, unit, data, _, _ in operations]
        requests += ["wait 10.000", bus_frame(0x02, sequence, words)]
        responses.append(bus_frame(0x82, sequence, [
            (word | failed << 30, value)
            for (word, _), (_, _, _, _, failed, value) in zip(words, operations)]))
    (folder / "rx_frames.hex").write_text("".join(line + "\n" for line in requests))
    (folder / "got_tx.txt").write_text("".join(line + "\n" for line in responses))
    return folder


def doctored_exchange(request, operation, failed=None, value=None):
    exchange = copy.deepcopy(RESET_EXCHANGE)
    entry = list(exchange[request][operation])
    if failed is not None:
        entry[4] = failed
    if value is not None:
        entry[5] = value
    exchange[request][operation] = tuple(entry)
    return exchange


def test_reset_accesses_pass_on_a_made_up_exchange(tmp_path):
    assert reset_access_problems(RESET_CASE, made_up_exchange(tmp_path)) == []


RESET_DOCTORED = {
    "block 2 read taken in the reset's request": (doctored_exchange(0, 1, failed=0),
                                                  "taken in the request of the pix_clk reset"),
    "obj_clk read failed after the reset": (doctored_exchange(0, 2, failed=1), "failed"),
    "not busy after the reset": (doctored_exchange(1, 0, value=0), "busy reads 0, expected 1"),
    "window kept over the reset": (doctored_exchange(1, 1, value=100),
                                   "reads 0x64, expected 0x0"),
    "threshold kept over the reset": (doctored_exchange(1, 2, value=0x40),
                                      "reads 0x40, expected 0x80"),
    "window rewrite refused": (doctored_exchange(1, 3, failed=1), "failed, expected taken"),
    "enable taken while busy": (doctored_exchange(1, 6, failed=0),
                                "taken, expected the error bit"),
    "enable after the fill refused": (doctored_exchange(2, 0, failed=1),
                                      "failed, expected taken"),
    "busy after the fill": (doctored_exchange(2, 1, value=1), "busy reads 1, expected 0"),
}


@pytest.mark.parametrize("doctor", sorted(RESET_DOCTORED))
def test_reset_accesses_fail_on_a_doctored_exchange(tmp_path, doctor):
    exchange, message = RESET_DOCTORED[doctor]
    problems = reset_access_problems(RESET_CASE, made_up_exchange(tmp_path, exchange))
    assert any(message in problem for problem in problems), problems


def test_reset_accesses_refuse_a_missing_response(tmp_path):
    folder = made_up_exchange(tmp_path)
    lines = (folder / "got_tx.txt").read_text().splitlines()
    (folder / "got_tx.txt").write_text("".join(line + "\n" for line in lines[:-1]))
    problems = reset_access_problems(RESET_CASE, folder)
    assert any("no response" in problem for problem in problems), problems


def test_reset_ink_after_the_enable(tmp_path):
    folder = made_up_run(RESET_CASE, tmp_path, reset=80)
    assert camera_problems(RESET_CASE, folder) == []
    assert reset_ink_problems(RESET_CASE, folder, 0) == []

    lines = (folder / "got_ink_cam0.txt").read_text().splitlines()
    inside = [k for k, line in enumerate(lines) if line[5 + 10 * 480 + 8:5 + 10 * 480 + 10]
              != "00"]
    erased = list(lines)
    for k in inside:
        erased[k] = lines[k][:5 + 10 * 480 + 8] + "00" + lines[k][5 + 10 * 480 + 10:]
    (folder / "got_ink_cam0.txt").write_text("".join(line + "\n" for line in erased))
    problems = reset_ink_problems(RESET_CASE, folder, 0)
    assert any("plane 4 is zero on line" in problem for problem in problems), problems

    stray = list(lines)
    stray[inside[-1]] = (lines[inside[-1]][:5 + 10 * 100 + 8] + "40"
                        + lines[inside[-1]][5 + 10 * 100 + 10:])
    (folder / "got_ink_cam0.txt").write_text("".join(line + "\n" for line in stray))
    problems = reset_ink_problems(RESET_CASE, folder, 0)
    assert any("at pixel 100, away from every mark" in problem for problem in problems), problems
