#!/usr/bin/env python3
"""Full-length run of a rate case through the top-level testbench, with its figures."""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from capture_rate import responses  # noqa: E402

LATENCY = re.compile(r"tb: latency camera (\d) line ([0-9a-f]{4}) to result frame end ([0-9.]+) us")
PIXEL = re.compile(r"^tb: report pixel camera=(\d) lines=(\d+) valid_cycles=(\d+) cycles=(\d+) "
                   r"busy=([0-9.]+) longest_line_cycles=(\d+)$", re.M)
SENT = re.compile(r"^tb: camera (\d) sent (\d+) lines, (\d+) skip, (\d+) lost while unplugged", re.M)
SDRAM = re.compile(r"^tb: report sdram (.*)$", re.M)
SPEED = re.compile(r"walltime ([0-9.]+) s; speed ([0-9.]+) (\w+)/s")
EQUAL = re.compile(r"^(\d+) equal, (\d+) different or unreadable$", re.M)
LATENCY_LIMIT_US = 1000.0

# Every camera opens its window k at the start of repeat k. While the windows of repeat k are
# written, window k - 1 of one camera is read, rotating through the cameras, and the other
# three are read after the windows have closed. A read of 48 requests of 16 chunks takes about
# 1,170 lines at 150,000 lines/s and must not meet a window start or end of its own camera.
READ_DELAY = 150
READ_LINES = 1170
WINDOW_LINES = 2048


def make_case(base, repeats):
    case = json.loads(base.read_text())
    length = int(case["strip"]["repeat_length"])
    if repeats is not None:
        case["lines"] = repeats * length
    repeats = int(case["lines"]) // length
    lines = int(case["lines"])
    during = []
    if "capture" in case:
        for window in range(repeats - 1):
            start = (window + 1) * length
            order = [(window + step) % 4 for step in range(4)]
            triggers = [start + READ_DELAY] + [start + WINDOW_LINES + READ_DELAY + READ_LINES * step
                                               for step in range(3)]
            for camera, trigger in zip(order, triggers):
                if trigger + READ_LINES > min(lines - 40, start + length):
                    continue
                during.append({"trigger": trigger, "check": "chunk_request", "camera": camera,
                               "slot": window, "window": window, "first": 0, "count": 16,
                               "repeat": 48})
        levels = [[6, camera, "0x007", None] for camera in range(4)]
        dropped = [[6, camera, "0x006", None] for camera in range(4)]
        during.append({"trigger": lines - 20, "check": "registers",
                       "operations": levels + dropped})
        case["bus_during"] = sorted(during, key=lambda entry: entry["trigger"])
    return case, repeats


def assess(case, folder, text):
    """Failures and figures of a finished run, from its folder and log."""
    failures = []
    equal = EQUAL.findall(text)
    if not equal or equal[-1][1] != "0":
        failures.append("the comparison with the model failed or did not run")

    # lines: every line the model passes on must reach the pixel path
    expected = {camera: len((folder / f"expect_pix_cam{camera}.txt").read_text().splitlines())
                for camera in range(4)}
    pixel = {int(m[0]): m for m in PIXEL.findall(text)}
    sent = {int(m[0]): m for m in SENT.findall(text)}
    rows = []
    for camera in range(4):
        if camera not in pixel or camera not in sent:
            failures.append(f"camera {camera}: no pixel or line report in the log")
            continue
        passed = int(pixel[camera][1])
        lost = expected[camera] - passed
        if lost != 0:
            failures.append(f"camera {camera}: {lost} lines lost")
        rows.append((camera, int(sent[camera][1]), expected[camera], passed, lost,
                     float(pixel[camera][4]), int(pixel[camera][5])))

    # latency of every result after the line that resolved its repeat
    latencies = [(int(c), int(y, 16), float(us)) for c, y, us in LATENCY.findall(text)]
    results = sum(len((folder / f"expect_res_cam{c}.txt").read_text().split()) for c in range(4))
    if len(latencies) != results:
        failures.append(f"{len(latencies)} latencies for {results} results")
    late = [entry for entry in latencies if entry[2] > LATENCY_LIMIT_US]
    if late:
        failures.append(f"results later than {LATENCY_LIMIT_US} us: {late}")

    # capture: deepest FIFO level and dropped lines, read at the end
    capture_line = ""
    if "capture" in case:
        sequences = sorted({int(line.split()[2]) for line in
                            (folder / "expect_skip.txt").read_text().splitlines()
                            if line.startswith("unchecked")})
        words = responses(folder, sequences[-1]) if sequences else None
        if words is None or len(words) < 8:
            failures.append("no capture FIFO levels and dropped counts at the end")
        else:
            if any(words[4:8]):
                failures.append(f"capture lines dropped: {words[4:8]}")
            capture_line = (f"deepest write FIFO level {', '.join(str(w) for w in words[:4])} "
                            f"bytes, dropped lines {', '.join(str(w) for w in words[4:8])}")
        chunks = sum(1 for row in (folder / "got_tx.txt").read_text().split()
                     if row[84:92] == "524d0183")
        capture_line += f", {chunks} chunk frames read"

    # plane 4: with spot marks in the layout, slot 4 of every result must carry them
    spot_line = ""
    if any(mark["ink"] == "spot" for mark in case.get("strip", {}).get("layout", [])):
        carried = total = 0
        for camera in range(4):
            try:
                found = spot_slots(folder / f"got_res_cam{camera}.txt")
            except ValueError as error:
                failures.append(f"camera {camera}: {error}")
                continue
            if not found:
                failures.append(f"camera {camera}: no result to carry plane 4")
            empty = [repeat for repeat, matched, expected in found if not matched or not expected]
            if empty:
                failures.append(f"camera {camera}: slot 4 empty in the results of repeats {empty}")
            carried += len(found) - len(empty)
            total += len(found)
        spot_line = f"plane 4 matched in {carried} of {total} results"

    return failures, rows, latencies, capture_line, equal, spot_line


def spot_slots(path):
    """(repeat, matched, expected) of slot 4 of every result payload in a file"""
    if not path.is_file():
        raise ValueError(f"{path.name} missing")
    found = []
    for number, row in enumerate(path.read_text().split(), 1):
        try:
            data = bytes.fromhex(row)
        except ValueError:
            data = b""
        if len(data) != 80 or data[:4] != b"\x52\x4d\x01\x10":
            raise ValueError(f"{path.name}:{number} is not a result payload")
        found.append((int.from_bytes(data[6:8], "big"), data[76], data[77]))
    return found


def run(command, log, timeout):
    with open(log, "a") as out:
        out.write("$ " + " ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"time-out after {timeout} s\n")
            return -1


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=Path, help="rate case in tests/cases")
    parser.add_argument("--repeats", type=int, help="whole repeats to run, default the case's")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "rate")
    parser.add_argument("--simulator", type=Path, help="a testbench already built")
    parser.add_argument("--timeout", type=float, default=6 * 3600.0)
    args = parser.parse_args(argv)

    case, repeats = make_case(args.case, args.repeats)
    name = f"{args.case.stem}_{repeats}"
    folder = (args.build / name).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    case_path = folder / "case.json"
    case_path.write_text(json.dumps(case, indent=1) + "\n")
    log = folder / "run.log"
    log.write_text("")
    failures = []

    simulator = args.simulator
    if simulator is None:
        simulator = (args.build / "tb" / "tb_top").resolve()
        if run(["make", "-C", "tb", f"BUILD={simulator.parent}", "JOBS=3"], log, 3600) != 0:
            print(f"rate: the testbench did not build, see {log}", file=sys.stderr)
            return 1
    started = time.monotonic()
    if run([sys.executable, "-m", "model.run", str(case_path), str(folder)], log, 7200) != 0:
        print(f"rate: the model failed, see {log}", file=sys.stderr)
        return 1
    model_seconds = time.monotonic() - started

    limit_us = 20000 + 1.5e6 * int(case["lines"]) / float(case["line_rate"])
    started = time.monotonic()
    code = run([str(simulator), f"+case={folder}", f"+limit_us={limit_us:.0f}"], log, args.timeout)
    sim_seconds = time.monotonic() - started
    if code != 0:
        failures.append(f"the simulation ended with code {code}")
    run([sys.executable, "tests/compare.py", str(folder)], log, 3600)
    text = log.read_text()

    run_failures, rows, latencies, capture_line, equal, spot_line = assess(case, folder, text)
    failures += run_failures

    sdram = SDRAM.findall(text)
    speed = SPEED.findall(text)
    print(f"rate: {name}, {case['lines']} lines a camera at {case['line_rate']} lines/s, "
          f"{repeats} repeats of {case['strip']['repeat_length']} lines")
    print(f"rate: model {model_seconds:.0f} s, simulation {sim_seconds:.0f} s"
          + (f" (Verilator walltime {speed[-1][0]} s, {speed[-1][1]} {speed[-1][2]}/s)"
             if speed else ""))
    print("rate: camera, lines triggered, expected, passed, lost, pixel path busy, "
          "longest line in pix_clk cycles")
    for row in rows:
        print("rate: " + " ".join(str(field) for field in row))
    if latencies:
        print(f"rate: {len(latencies)} result latencies, {min(e[2] for e in latencies):.3f} to "
              f"{max(e[2] for e in latencies):.3f} us")
    if capture_line:
        print("rate: " + capture_line)
    if spot_line:
        print("rate: " + spot_line)
    if sdram:
        print("rate: sdram " + sdram[-1])
    if equal:
        print(f"rate: comparison {equal[-1][0]} equal, {equal[-1][1]} different")
    for failure in failures:
        print(f"rate: FAIL {failure}")
    print("rate: " + ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
