#!/usr/bin/env python3
"""Line coverage of the RTL under the top-level testbench."""
import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "tests"))

# the testbench's line coverage target, from the release rules of the requirements
TARGET = 90.0

# long cases that reach lines the short ones miss, and those left out
LONG_ADDS = {
    "r2_1_stripe_truncation": "the labeler's truncation walk",
    "mdio_phy": "MDIO frames after the 10 ms PHY reset and 5 ms wait",
}
LONG_LEFT_OUT = {
    "dr8_origin_step": "reaches no line that the short cases and r2_1_stripe_truncation miss",
    "cap_read_timeout": "its 140 ms outlast 1,800 s of simulation even without coverage",
}

COUNTED = ("line", "branch")
HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
SPAN = re.compile(r"^(\d+)(?:-(\d+))?$")

# tb and primitive models carry no points, so the run is not slowed by them
CONFIG = """`verilator_config
coverage_off -file "*/tb/*"
coverage_off -file "*/sim/ecp5/*"
"""


class CoverageError(Exception):
    pass


def log_run(command, log, timeout):
    with open(log, "a") as out:
        out.write("$ " + " ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"time-out after {timeout} s\n")
            return -1


# testbench with line coverage

def keep(path, text):
    # rewritten only on a change, so that make does not build again
    if path.is_file() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def build(folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    config = folder / "coverage.vlt"
    files = folder / "files.f"
    if keep(config, CONFIG):
        files.unlink(missing_ok=True)
    keep(files, f"--coverage-line\n{config}\n-F {RTL / 'files.f'}\n")

    log = folder / "tb_build.log"
    log.write_text("")
    code = log_run(["make", "-C", str(ROOT / "tb"), f"BUILD={folder / 'tb'}", f"FILES={files}",
                    f"JOBS={jobs}"], log, 3600)
    if code != 0:
        raise CoverageError(f"testbench build failed, see {log}")
    return folder / "tb" / "tb_top"


def run_case(name, simulator, folder, timeout):
    import test_top

    case = folder / "cases" / name
    shutil.rmtree(case, ignore_errors=True)
    case.mkdir(parents=True)
    log = case / "run.log"
    start = time.monotonic()
    outcome = {"name": name, "dat": case / "coverage.dat", "log": log}

    def finish(stage):
        outcome["stage"] = stage
        outcome["seconds"] = time.monotonic() - start
        return outcome

    if log_run([sys.executable, "-m", "model.run", str(CASES / f"{name}.json"), str(case)],
               log, 900) != 0:
        return finish("model")
    check = test_top.EVIDENCE.get(name)
    if check is not None and not check(case):
        return finish("case evidence")
    pix_reset = (case / "expect_cut.txt").exists()
    spot = name in test_top.SPOT_CASES
    if spot and not pix_reset and test_top.spot_problems(name, case, "expect"):
        return finish("case evidence")

    settings = test_top.case_settings(name)
    frames = len((case / "rx_frames.hex").read_text().splitlines())
    limit_us = 3000 + 200 * frames + 2.0e6 * int(settings["lines"]) / float(settings["line_rate"]) \
        + float(settings.get("drain_us", 200))
    if log_run([str(simulator), f"+case={case}", f"+limit_us={limit_us:.0f}",
                f"+verilator+coverage+file+{outcome['dat']}"], log, timeout) != 0:
        return finish("simulation")

    # as in tests/test_top.py: after a pix_clk reset the model predicts nothing, so only what
    # precedes it is compared, and the checks of the got files read the testbench's own files
    compared = case
    if pix_reset:
        try:
            compared = test_top.before_reset(case)
        except (ValueError, OSError):
            return finish("comparison")
    if log_run([sys.executable, str(ROOT / "tests" / "compare.py"), str(compared)], log, 600) != 0:
        return finish("comparison")
    problems = test_top.got_problems(name, settings, case)
    if problems:
        with open(log, "a") as out:
            out.writelines(f"got-file check: {problem}\n" for problem in problems)
        return finish("got-file checks")
    return finish(None)


# coverage files

def spans(text, line):
    if not text:
        return [line]
    lines = []
    for part in text.split(","):
        match = SPAN.match(part)
        if not match:
            raise CoverageError(f"span {text!r} unparsable")
        first = int(match.group(1))
        lines.extend(range(first, int(match.group(2) or first) + 1))
    return lines


def read_points(path, points):
    """add the line and branch points of one coverage file to points, keyed by source
    position without the instance, so that every instance of a line counts together"""
    path = Path(path)
    if not path.is_file():
        raise CoverageError(f"{path}: missing")
    rows = path.read_text(errors="replace").splitlines()
    if not rows or rows[0] != HEADER:
        raise CoverageError(f"{path}: no {HEADER!r} header")
    found = 0
    for number, row in enumerate(rows[1:], start=2):
        match = POINT.match(row)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsable point {row[:80]!r}")
        fields = {}
        for item in match.group(1).split("\x01")[1:]:
            key, mark, value = item.partition("\x02")
            if not mark:
                raise CoverageError(f"{path}:{number}: unparsable key {item[:40]!r}")
            fields[key] = value
        if not {"f", "l", "t"} <= set(fields) or not fields["l"].isdigit():
            raise CoverageError(f"{path}:{number}: point without file, line or type")
        if fields["t"] not in COUNTED:
            continue
        try:
            source = Path(fields["f"]).resolve().relative_to(RTL)
        except ValueError:
            continue
        key = (str(source), int(fields["l"]), fields.get("n", ""), fields["t"],
               fields.get("o", ""), fields.get("S", ""))
        spans(fields.get("S", ""), int(fields["l"]))
        points[key] = points.get(key, 0) + int(match.group(2))
        found += 1
    if found == 0:
        raise CoverageError(f"{path}: no line or branch point of rtl/")
    return points


def line_table(points):
    """per file, each source line with the counts of every point that spans it; a line is
    covered only when every one of them was reached"""
    lines = {}
    for (source, line, _, _, _, span), count in points.items():
        for covered in spans(span, line):
            lines.setdefault(source, {}).setdefault(covered, []).append(count)
    table = {}
    for source in rtl_files():
        marks = lines.pop(source, {})
        missed = sorted(line for line, counts in marks.items() if min(counts) == 0)
        table[source] = (len(marks), len(marks) - len(missed), missed)
    if lines:
        raise CoverageError(f"points in files outside rtl/files.f: {sorted(lines)}")
    return table


def rtl_files():
    names = []
    for row in (RTL / "files.f").read_text().splitlines():
        name = row.split("#")[0].strip()
        if name:
            names.append(name)
    return names


def ranges(numbers):
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in runs)


def report(table, out):
    total = sum(entry[0] for entry in table.values())
    covered = sum(entry[1] for entry in table.values())
    out.write("| File | Lines | Covered | Share |\n|---|---:|---:|---:|\n")
    for source, (lines, hit, _) in table.items():
        share = f"{100.0 * hit / lines:.1f}%" if lines else "no points"
        out.write(f"| `{source}` | {lines:,} | {hit:,} | {share} |\n")
    if total == 0:
        raise CoverageError("no rtl line carries a coverage point")
    share = 100.0 * covered / total
    out.write(f"| total | {total:,} | {covered:,} | {share:.2f}% |\n")
    below = [f"`{source}` ({100.0 * hit / lines:.1f}%)" for source, (lines, hit, _) in table.items()
             if lines and 100.0 * hit / lines < TARGET]
    out.write(f"\nFiles below {TARGET:.0f}%: {', '.join(below) if below else 'none'}.\n")
    return share


def uncovered(table, path):
    with open(path, "w") as out:
        for source, (_, _, missed) in table.items():
            if not missed:
                continue
            text = (RTL / source).read_text().splitlines()
            out.write(f"{source}: {ranges(missed)}\n")
            for line in missed:
                out.write(f"  {line:5d}  {text[line - 1].rstrip()}\n")


def commit():
    done = subprocess.run(["git", "describe", "--always", "--dirty=+", "--abbrev=8"], cwd=ROOT,
                          capture_output=True, text=True)
    return done.stdout.strip() if done.returncode == 0 else "unknown"


def judge(dat_files, folder):
    points = {}
    for path in dat_files:
        read_points(path, points)
    table = line_table(points)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "summary.md", "w") as out:
        out.write(f"Commit {commit()}, {len(dat_files)} coverage files.\n\n")
        share = report(table, out)
    uncovered(table, folder / "uncovered.txt")
    sys.stdout.write((folder / "summary.md").read_text())
    print(f"uncovered lines in {folder / 'uncovered.txt'}")
    if share < TARGET:
        print(f"FAIL: line coverage {share:.2f}% is below the target of {TARGET:.0f}%")
        return 1
    print(f"line coverage {share:.2f}% meets the target of {TARGET:.0f}%")
    return 0


# whole run

def selected_cases(long_cases, names):
    import test_top

    if names:
        unknown = [name for name in names if not (CASES / f"{name}.json").is_file()]
        if unknown:
            raise CoverageError(f"no such case: {unknown}")
        return names
    cases = [name for name in test_top.TOP_CASES if name not in test_top.LONG_CASES]
    cases += sorted(path.stem for path in CASES.glob("cov_*.json"))
    if long_cases:
        cases += sorted(LONG_ADDS)
    return cases


def run_all(arguments):
    import test_top

    folder = Path(arguments.build).resolve()
    cases = selected_cases(arguments.long, arguments.case)
    simulator = build(folder, arguments.build_jobs)
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda name: run_case(name, simulator, folder, arguments.timeout),
                                 cases))

    # a failing case's coverage is not counted, but the others are still judged
    failed, counted = [], []
    for outcome in outcomes:
        name, stage = outcome["name"], outcome["stage"]
        note = "passed" if stage is None else f"failed in {stage}"
        if stage == "comparison" and name in test_top.EXPECTED_FAIL:
            note += " (listed as expected to fail, coverage kept)"
            counted.append(outcome["dat"])
        elif stage is not None:
            failed.append(name)
        else:
            counted.append(outcome["dat"])
        print(f"{name}: {note}, {outcome['seconds']:.0f} s")
    print(f"{len(outcomes)} cases in {time.monotonic() - start:.0f} s, {arguments.jobs} at a time")
    if arguments.long:
        for name, reason in LONG_LEFT_OUT.items():
            print(f"{name}: left out, {reason}")
    if not counted:
        print("FAIL: no case passed")
        return 1
    code = judge(counted, folder)
    if failed:
        print(f"FAIL: cases failed and not counted: {', '.join(failed)}; "
              f"see run.log in {folder / 'cases'}")
        return 1
    return code


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="build, run the cases and judge their coverage")
    run.add_argument("--build", default=str(ROOT / "build" / "coverage"))
    run.add_argument("--jobs", type=int, default=3, help="cases simulated at once")
    run.add_argument("--build-jobs", type=int, default=4)
    run.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    run.add_argument("--long", action="store_true", help="add the long cases that add coverage")
    run.add_argument("--case", action="append", help="run only this case (repeatable)")
    judged = commands.add_parser("report", help="judge coverage files already written")
    judged.add_argument("--build", default=str(ROOT / "build" / "coverage"))
    judged.add_argument("dat", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            return run_all(arguments)
        return judge(arguments.dat, Path(arguments.build).resolve())
    except CoverageError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
