"""Runs every bench case on the labeler of another commit and on the working tree's,
with the port trace on, and fails a case on the first cycle where the ports differ."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BENCH = ROOT / "tests" / "unit" / "labeler"
BUILD = ROOT / "build" / "labeler" / "same"
SOURCES = ("rmc_pkg.sv", "centroid_divider.sv", "labeler_join.sv", "labeler.sv")

sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(BENCH))

import cases  # noqa: E402


def build(name, sources):
    folder = BUILD / name
    (folder / "obj").mkdir(parents=True, exist_ok=True)
    result = subprocess.run(
        ["verilator", "--binary", "-j", "4", "-Wno-fatal", "-Wno-WIDTH", "-o", "tb_labeler",
         "--Mdir", str(folder / "obj"), str(BENCH / "lint.vlt")]
        + [str(source) for source in sources]
        + [str(BENCH / "tb_labeler.sv"), "--top-module", "tb_labeler"],
        capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return None
    return folder / "obj" / "tb_labeler"


def first_difference(path_a, path_b):
    lines_a = path_a.read_text().splitlines()
    lines_b = path_b.read_text().splitlines()
    for line_a, line_b in zip(lines_a, lines_b):
        if line_a != line_b:
            return f"{line_a} against {line_b}"
    if len(lines_a) != len(lines_b):
        return f"{len(lines_a)} trace lines against {len(lines_b)}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit", help="commit whose RTL is the reference")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under test")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    base_folder = BUILD / "base_rtl"
    base_folder.mkdir(parents=True, exist_ok=True)
    for source in SOURCES:
        shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{args.commit}:rtl/{source}"],
                               capture_output=True, text=True)
        if shown.returncode != 0:
            print(f"cannot read rtl/{source} at {args.commit}: {shown.stderr.strip()}")
            print("0 passed, 1 failed")
            return 1
        (base_folder / source).write_text(shown.stdout)

    binaries = {}
    for name, folder in (("base", base_folder), ("test", Path(args.rtl))):
        binaries[name] = build(name, [folder / source for source in SOURCES])
        if binaries[name] is None:
            print(f"the {name} bench does not build")
            print("0 passed, 1 failed")
            return 1

    passed = failed = 0
    for case in cases.all_cases():
        if args.names and case.name not in args.names:
            continue
        stimulus = ROOT / "tests" / "cases" / "labeler" / f"{case.name}.txt"
        errors = []
        if not stimulus.exists() or stimulus.read_text() != case.stimulus():
            errors.append(f"stimulus {stimulus} is missing or stale")
        traces = {}
        for name, binary in binaries.items():
            if errors:
                break
            work = BUILD / name / "cases"
            work.mkdir(parents=True, exist_ok=True)
            traces[name] = work / f"{case.name}.trace"
            traces[name].unlink(missing_ok=True)
            command = [str(binary), f"+stimulus={stimulus}", f"+got={work / case.name}.got",
                       f"+stats={work / case.name}.stats", f"+trace={traces[name]}",
                       f"+ready={case.ready}", f"+min={case.min_pixels}", f"+period={case.period}"]
            result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
            if result.returncode != 0 or not traces[name].exists():
                errors.append(f"{name} simulation failed (rc {result.returncode}): "
                              f"{result.stdout[-300:]}{result.stderr[-300:]}")
        if not errors:
            difference = first_difference(traces["base"], traces["test"])
            if difference:
                errors.append(f"ports differ, cycle and ports: {difference}")
        if errors:
            failed += 1
            print(f"FAIL {case.name}")
            for error in errors:
                print(f"  {error}")
        else:
            passed += 1
            lines = len(traces["base"].read_text().splitlines())
            print(f"pass {case.name}: {lines} trace lines equal")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
