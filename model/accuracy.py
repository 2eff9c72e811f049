import argparse
import json
import math
import sys
from pathlib import Path

import numpy as np

from . import eth, run, spot, strip, switching
from .chain import CameraChain
from .labeler import TICK_PLANE, unpack_object
from .matcher import Matcher, unpack_result

REALISTIC = {
    "lines": 4400,
    "repeat_length": 400,
    "first_line": 56,
    "noise": 0.02,
    "blur": 1.0,
    "show_through": 0.06,
    "side_shift": 24,
    "dark_level": 6,
    "falloff": 0.12,
    "spurious": 6,
    "missing": [[0, 1, 2], [3, 4, 6]],
    "thresholds": [64, 64, 64, 96],
    "layout": [
        {"ink": "black", "type": "wedge", "y": 0, "x": 120, "width": 16, "height": 24},
        {"ink": "cyan", "type": "wedge", "y": 40, "x": 170, "width": 16, "height": 24},
        {"ink": "magenta", "type": "wedge", "y": 80, "x": 220, "width": 16, "height": 24},
        {"ink": "yellow", "type": "wedge", "y": 120, "x": 270, "width": 16, "height": 24},
        {"ink": "black", "type": "line", "y": 170, "x": 330, "width": 40, "height": 4},
        {"ink": "cyan", "type": "line", "y": 190, "x": 330, "width": 40, "height": 4},
        {"ink": "magenta", "type": "line", "y": 210, "x": 330, "width": 40, "height": 4},
        {"ink": "yellow", "type": "line", "y": 230, "x": 330, "width": 40, "height": 4},
    ],
}

# a wedge and a bar of the spot ink below the process marks of each repeat
SPOT_LAYOUT = [
    {"ink": "spot", "type": "wedge", "y": 280, "x": 400, "width": 16, "height": 24},
    {"ink": "spot", "type": "line", "y": 320, "x": 330, "width": 40, "height": 4},
]
SPOT_HALF_WINDOW = 64
SPOT_FLOOR = 40
SPOT_THRESHOLD = 40
TARGET = 0.1
MATCH_RADIUS = 3.0


def random_offsets(rng, amplitude, inks=strip.INKS):
    return {str(camera): {ink: [float(rng.uniform(-amplitude, amplitude)),
                                float(rng.uniform(-amplitude, amplitude))]
                          for ink in inks}
            for camera in range(4)}


def spot_window(name):
    """Hue window around the solid hue of a spot ink of the table."""
    hue = strip.SPOT_INKS[name][1]
    return ((hue - SPOT_HALF_WINDOW) % spot.TURN, (hue + SPOT_HALF_WINDOW) % spot.TURN,
            SPOT_FLOOR)


def first_spot_line(case, camera):
    """First line with the spot plane in effect in a case, by the switching rule, or None."""
    settings = run.spot_settings(case)[camera]
    if settings is None or "enable_trigger" not in settings:
        return None
    period = 1.0 / float(case["line_rate"])
    written = (int(settings["enable_trigger"]) + run.OPERATION_PHASE) * period
    return math.floor((written - switching.CLASSIFY_DELAY) / period) + 1


def measure(config, seed, case=None, window=None):
    """window is the hue window of the built-in strip's spot ink, in effect on every line."""
    strips, truth = strip.generate(config, seed)
    dark, gain = strip.shading_tables(config.get("dark_level", 0), config.get("falloff", 0.0))
    device = eth.Device()
    job = strip.job_table(config["layout"])
    if case is not None:
        job = strip.job_table(config["layout"], case.get("gate_y", 8), case.get("gate_x", 16))
        run.register_frames(case, job, device)
    objects, results = [], []
    for camera, raw in enumerate(strips):
        first_spot = 0 if window is not None else None
        if case is None:
            chain = CameraChain(dark, gain, strip.SEPARATION, config["thresholds"])

            # the plane is taken as enabled before the strip, so its first line is no change
            chain.spot_last = window is not None
        else:
            chain = run.camera_chain(device.registers, camera)
            window = device.registers.spot[camera].window
            first_spot = first_spot_line(case, camera)
        matcher = Matcher(job, config["repeat_length"], camera=camera)

        # the first line aligns the lanes and the next two are learning lines
        for y in range(3, raw.shape[0]):
            in_effect = first_spot is not None and y >= first_spot
            for record in chain.line(y, raw[y], window=window if in_effect else None)[2]:
                for payload in matcher.feed(record, y / 150000):
                    results.append(unpack_result(payload))
                obj = unpack_object(record)
                if obj["plane"] != TICK_PLANE:
                    obj["camera"] = camera
                    objects.append(obj)
    return truth, objects, results


def register_errors(config, results, reference=3):
    """Reported register error less the true offset of each ink against black."""
    errors = []
    inks = strip.INKS + (("spot",) if "spot_ink" in config else ())
    for result in results:
        offsets = config.get("offsets", {}).get(str(result["camera"]), {})
        true_reference = offsets.get(strip.INKS[reference], (0.0, 0.0))
        for plane, ink in enumerate(inks):
            slot = result["slots"][plane]
            if plane == reference or not slot["matched"] or not result["status"] & 1:
                continue
            true = offsets.get(ink, (0.0, 0.0))
            errors.append((slot["ey"] / 256 - (true[0] - true_reference[0]),
                           slot["ex"] / 256 - (true[1] - true_reference[1])))
    return errors


def compare(truth, objects):
    misses, unmatched, errors = [], [], []
    used = set()
    for mark in truth:
        if mark["missing"]:
            continue
        best, best_distance = None, MATCH_RADIUS
        for index, obj in enumerate(objects):
            if obj["camera"] != mark["camera"] or obj["plane"] != mark["plane"] or index in used:
                continue
            distance = math.hypot(obj["cy"] / 256 - mark["y"], obj["cx"] / 256 - mark["x"])
            if distance < best_distance:
                best, best_distance = index, distance
        if best is None:
            unmatched.append(mark)
            continue
        used.add(best)
        obj = objects[best]
        error = (obj["cy"] / 256 - mark["y"], obj["cx"] / 256 - mark["x"])
        errors.append((mark, obj, error))
        if abs(error[0]) > TARGET or abs(error[1]) > TARGET:
            misses.append((mark, obj, error))
    extra = [obj for index, obj in enumerate(objects) if index not in used]
    return errors, misses, unmatched, extra


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values)) if values else float("nan")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.accuracy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--noise", type=float, default=REALISTIC["noise"])
    parser.add_argument("--blur", type=float, default=REALISTIC["blur"])
    parser.add_argument("--show-through", type=float, default=REALISTIC["show_through"])
    parser.add_argument("--lines", type=int, default=REALISTIC["lines"])
    parser.add_argument("--case", type=Path, help="measure the strip and settings of a test case")
    parser.add_argument("--spot", choices=sorted(strip.SPOT_INKS),
                        help="add a wedge and a bar of this spot ink to every repeat")
    parser.add_argument("--spot-window", type=int, nargs=3, metavar=("START", "END", "FLOOR"),
                        help="hue window of the spot plane, by default 64 either side of the "
                             "ink's hue with a chroma floor of 40")
    parser.add_argument("--spot-threshold", type=int, default=SPOT_THRESHOLD)
    args = parser.parse_args(argv)

    if args.case:
        with open(args.case) as source:
            case = json.load(source)
        config = dict(case["strip"], lines=case["lines"])
        args.seed = int(case.get("seed", 0))
        truth, objects, results = measure(config, args.seed, case)
    else:
        config = dict(REALISTIC, noise=args.noise, blur=args.blur,
                      show_through=args.show_through, lines=args.lines)
        inks = strip.INKS
        window = None
        if args.spot:
            config["layout"] = REALISTIC["layout"] + SPOT_LAYOUT
            config["spot_ink"] = args.spot
            config["thresholds"] = REALISTIC["thresholds"] + [args.spot_threshold]
            inks = strip.INKS + ("spot",)
            window = tuple(args.spot_window) if args.spot_window else spot_window(args.spot)
            print(f"spot ink {args.spot}, hue window {window[0]} to {window[1]}, chroma floor "
                  f"{window[2]}, threshold {args.spot_threshold}")
        config["offsets"] = random_offsets(np.random.default_rng(args.seed + 1000), 2.0, inks)
        truth, objects, results = measure(config, args.seed, window=window)
    errors, misses, unmatched, extra = compare(truth, objects)

    print(f"noise {config.get('noise', 0):.3f} of full scale RMS, "
          f"blur sigma {config.get('blur', 0)} px, "
          f"show-through {config.get('show_through', 0)}, seed {args.seed}")
    print(f"marks {sum(1 for m in truth if not m['missing'])}, objects {len(objects)}, "
          f"matched {len(errors)}, unmatched {len(unmatched)}, other objects {len(extra)}")
    for mark, obj, (error_y, error_x) in misses:
        print(f"miss camera {mark['camera']} repeat {mark['repeat']} mark {mark['mark']} "
              f"plane {mark['plane']} true ({mark['y']:.3f}, {mark['x']:.3f}) "
              f"measured ({obj['cy'] / 256:.3f}, {obj['cx'] / 256:.3f}) "
              f"error ({error_y:+.3f}, {error_x:+.3f})")
    for mark in unmatched:
        print(f"unmatched camera {mark['camera']} repeat {mark['repeat']} mark {mark['mark']} "
              f"plane {mark['plane']} true ({mark['y']:.3f}, {mark['x']:.3f})")

    print("plane  marks  rms_y   rms_x")
    plane_missed = False
    for plane, ink in enumerate(strip.INKS + (("spot",) if "spot_ink" in config else ())):
        chosen = [error for mark, _, error in errors if mark["plane"] == plane]
        plane_y, plane_x = rms([e[0] for e in chosen]), rms([e[1] for e in chosen])
        plane_missed |= plane_y > TARGET or plane_x > TARGET
        print(f"{plane} {ink:8s} {len(chosen):4d}  {plane_y:.4f}  {plane_x:.4f}")
    for kind in ("wedge", "line"):
        chosen = [error for mark, _, error in errors if mark["type"] == kind]
        print(f"  {kind:8s} {len(chosen):4d}  {rms([e[0] for e in chosen]):.4f}  "
              f"{rms([e[1] for e in chosen]):.4f}")
    total_y = rms([error[0] for _, _, error in errors])
    total_x = rms([error[1] for _, _, error in errors])
    print(f"all        {len(errors):4d}  {total_y:.4f}  {total_x:.4f}")

    reported = register_errors(config, results)
    tracked = sum(1 for result in results if result["status"] & 1)
    print(f"register errors of {tracked} of {len(results)} repeats against the true offsets: "
          f"rms_y {rms([e[0] for e in reported]):.4f}  rms_x {rms([e[1] for e in reported]):.4f}")

    failed = unmatched or not errors or plane_missed \
        or not (total_y <= TARGET and total_x <= TARGET)
    print(f"target {TARGET} px RMS: {'missed' if failed else 'met'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
