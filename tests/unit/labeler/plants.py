"""Faults that only the later bench cases catch, each built into a copy of the
RTL and run on the cases that must fail on it."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "labeler" / "plants"
BENCH = ROOT / "tests" / "unit" / "labeler"
SOURCES = ("rmc_pkg.sv", "centroid_divider.sv", "labeler_join.sv", "labeler.sv")

# name, file, line as it stands, line with the fault, cases that must fail
PLANTS = [
    ("same_label_lost", "labeler_join.sv",
     "  assign store_same = store_data[8:0] == store_last[store_plane];",
     "  assign store_same = 1'b0;",
     ["same_label_pairs"]),
    ("walk_place_1", "labeler.sv",
     "          if (!(bus_merge && label2 == bus_absorbed)) begin",
     "          if (!(bus_merge && label2 == bus_absorbed) && waiting_read != 3'd1) begin",
     ["walk_places"]),
    ("walk_place_4", "labeler.sv",
     "          if (!(bus_merge && label2 == bus_absorbed)) begin",
     "          if (!(bus_merge && label2 == bus_absorbed) && waiting_read != 3'd4) begin",
     ["walk_places"]),
]


def main():
    passed = failed = 0
    for name, file, line, fault, cases in PLANTS:
        folder = BUILD / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for source in SOURCES:
            shutil.copy(ROOT / "rtl" / source, folder / source)
        text = (folder / file).read_text()
        if text.count(line + "\n") != 1:
            print(f"FAIL {name}: the line to plant is not in rtl/{file} exactly once")
            failed += 1
            continue
        (folder / file).write_text(text.replace(line + "\n", fault + "\n"))

        build = subprocess.run(
            ["verilator", "--binary", "-j", "4", "-Wno-fatal", "-Wno-WIDTH", "-o", "tb_labeler",
             "--Mdir", str(folder / "obj"), str(BENCH / "lint.vlt")]
            + [str(folder / source) for source in SOURCES]
            + [str(BENCH / "tb_labeler.sv"), "--top-module", "tb_labeler"],
            capture_output=True, text=True)
        if build.returncode != 0:
            print(f"FAIL {name}: the planted copy does not build")
            print(build.stdout[-1000:] + build.stderr[-1000:])
            failed += 1
            continue

        run = subprocess.run(
            [sys.executable, str(BENCH / "run.py"), "--binary", str(folder / "obj" / "tb_labeler"),
             "--work", str(folder / "cases")] + cases,
            capture_output=True, text=True, timeout=1800)
        caught = [case for case in cases if f"FAIL {case}:" in run.stdout]
        if run.returncode != 0 and caught == cases:
            print(f"pass {name}: caught by {', '.join(caught)}")
            passed += 1
        else:
            print(f"FAIL {name}: not caught by {sorted(set(cases) - set(caught))}")
            print(run.stdout[-1500:])
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
