import argparse
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.labeler import Labeler, unpack_object  # noqa: E402

import cases  # noqa: E402


def groups(records):
    """Object records between line ticks, as multisets, closed by each tick."""
    out, current = [], Counter()
    for record in records:
        current[record] += 1
        if record >> 157 == 7:
            out.append(current)
            current = Counter()
    if current:
        out.append(current)
    return out


def read_stats(path):
    stats = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split()
        stats[key] = int(value)
    return stats


def run_case(case, binary, case_dir, work_dir, write_cases):
    stimulus = case_dir / f"{case.name}.txt"
    text = case.stimulus()
    if write_cases:
        stimulus.write_text(text)
    elif not stimulus.exists() or stimulus.read_text() != text:
        return [f"stimulus {stimulus} is missing or stale, rerun with --write-cases"], {}

    model = Labeler(min_pixels=case.min_pixels)
    expected, totals = case.expected(model)
    errors = []
    if case.truth:
        objects = {(o["plane"], o["first"], o["xmin"]): (o["flags"], o["change"])
                   for o in map(unpack_object, expected) if o["plane"] != 7}
        if objects != case.truth:
            errors.append(f"the model's objects and flags differ from the case's own: model "
                          f"{sorted(objects.items())}, case {sorted(case.truth.items())}")
    got_path = work_dir / f"{case.name}.got"
    stats_path = work_dir / f"{case.name}.stats"
    for path in (got_path, stats_path):
        path.unlink(missing_ok=True)
    command = [str(binary), f"+stimulus={stimulus}", f"+got={got_path}", f"+stats={stats_path}",
               f"+ready={case.ready}", f"+min={case.min_pixels}", f"+period={case.period}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not stats_path.exists():
        return errors + [f"simulation failed (rc {result.returncode}): {result.stdout[-500:]}"
                         f"{result.stderr[-500:]}"], {}

    got = [int(line, 16) for line in got_path.read_text().split()]
    stats = read_stats(stats_path)
    want_groups, got_groups = groups(expected), groups(got)
    dropped = 0
    for index, (want, have) in enumerate(zip(want_groups, got_groups)):
        # with drops allowed, an object may be missing but never altered or added
        if case.drops and not (have - want):
            dropped += sum((want - have).values())
            continue
        if want != have:
            missing = want - have
            extra = have - want
            errors.append(f"line group {index}: missing {[f'{r:040x}' for r in missing]} "
                          f"extra {[f'{r:040x}' for r in extra]}")
            break
    if case.line_budget and stats.get("longest_line", 0) > case.line_budget:
        errors.append(f"a line took {stats['longest_line']} cycles, over {case.line_budget}")
    if len(want_groups) != len(got_groups):
        errors.append(f"{len(got_groups)} line groups, expected {len(want_groups)}")

    counters = {"reg1": model.free_labels, "reg2": totals["objects_emitted"] - dropped,
                "reg3": totals["objects_small"], "reg4": totals["runs_dropped"],
                "reg5": totals["truncations"], "reg6": dropped, "bad_address_error": 1}
    if case.no_drops and totals["runs_dropped"]:
        errors.append(f"the model drops {totals['runs_dropped']} runs for want of a label")
    if case.drops and dropped == 0:
        errors.append("no object was dropped at the divider queue")
    for key, want in counters.items():
        if stats.get(key) != want:
            errors.append(f"{key} is {stats.get(key)}, expected {want}")
    return errors, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", default=str(ROOT / "build/labeler/obj/tb_labeler"))
    parser.add_argument("--work", default=str(ROOT / "build/labeler/cases"))
    parser.add_argument("--write-cases", action="store_true")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    case_dir = ROOT / "tests/cases/labeler"
    case_dir.mkdir(parents=True, exist_ok=True)
    work_dir = Path(args.work)
    work_dir.mkdir(parents=True, exist_ok=True)
    if not Path(args.binary).exists():
        print(f"no simulation binary at {args.binary}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for case in cases.all_cases():
        if args.names and case.name not in args.names:
            continue
        errors, stats = run_case(case, Path(args.binary), case_dir, work_dir, args.write_cases)
        rate = ""
        if stats.get("runs"):
            rate = (f" {stats['cycles']} cycles for {stats['runs']} runs,"
                    f" {stats['cycles'] / stats['runs']:.3f} cycles per run,"
                    f" longest line {stats['longest_line']} cycles")
        if errors:
            failed += 1
            print(f"FAIL {case.name}:{rate}")
            for error in errors:
                print(f"  {error}")
        else:
            passed += 1
            print(f"pass {case.name}:{rate}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
