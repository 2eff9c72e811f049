#!/usr/bin/env python3
"""Run tests/cases/capture_rate.json through the testbench and write runs/capture-rate.md."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "capture_rate.json"
LATENCY = re.compile(r"tb: latency camera (\d) line ([0-9a-f]{4}) to result frame end ([0-9.]+) us")
REPORT = re.compile(r"^tb: report sdram (.*)$", re.M)
CHUNK = re.compile(r"^tb: chunk end_us=(\S+) camera=(\S+) number=(\S+) status=(\S+) "
                   r"data_bytes=(\S+)$")
FIFO = re.compile(r"^tb: report fifo camera=(\d) (.*)$")
FIFO_FIELDS = ("init_done_us", "first_window_us", "lines_before_init", "before_init",
               "before_init_us", "draining", "draining_us", "steady", "steady_us", "steady_y")
# the deepest level that the budget derives once the lines that waited for the SDRAM
# initialization have drained (Capture write FIFO)
STEADY_LIMIT = 760
# the readout that the requirements ask of the link, and the pause that ends a read
READOUT_TARGET = 110e6
READ_BREAK_US = 500.0


def run(command, log, timeout):
    with open(log, "a") as out:
        out.write("$ " + " ".join(str(part) for part in command) + "\n")
        out.flush()
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                               timeout=timeout).returncode


def responses(folder, sequence):
    """Data words of the register response with this sequence number, from got_tx.txt, or
    None when it is missing or an access failed."""
    for row in (folder / "got_tx.txt").read_text().split():
        frame = bytes.fromhex(row)
        payload = frame[42:]
        if len(payload) >= 12 and payload[:4] == b"\x52\x4d\x01\x82" \
                and int.from_bytes(payload[8:12], "big") == sequence:
            words = [(int.from_bytes(payload[12 + 8 * k:12 + 8 * k + 4], "big"),
                      int.from_bytes(payload[12 + 8 * k + 4:12 + 8 * k + 8], "big"))
                     for k in range(payload[7])]
            if any(address >> 30 & 1 for address, _ in words):
                return None
            return [data for _, data in words]
    return None


def readout_rates(text):
    """Readout of each read at the wire, in bytes/s: the data of every chunk after the first
    over the time from the end of the first chunk frame to the end of the last. A read ends
    at a pause of READ_BREAK_US without a chunk. Raises ValueError on a chunk line that
    does not parse."""
    reads, last = [], None
    for line in text.splitlines():
        if not line.startswith("tb: chunk "):
            continue
        match = CHUNK.match(line)
        if match is None:
            raise ValueError(f"unreadable chunk line: {line}")
        end, data = float(match.group(1)), int(match.group(5))
        if last is None or end - last > READ_BREAK_US:
            reads.append([])
        reads[-1].append((end, data))
        last = end
    rates = []
    for chunks in reads:
        if len(chunks) > 16:
            span = (chunks[-1][0] - chunks[0][0]) * 1e-6
            rates.append((len(chunks), sum(data for _, data in chunks[1:]) / span))
    return rates


def host_model(case):
    """(requests outstanding, chunks per request, turnaround in us) of every read of the case,
    which must be the same for all. Raises ValueError when a read does not give them."""
    reads = [entry for entry in case.get("bus_during", []) if entry["check"] == "chunk_request"]
    if not reads:
        raise ValueError("the case has no read")
    models = set()
    for entry in reads:
        if "outstanding" not in entry or "turnaround_us" not in entry:
            raise ValueError(f"read at trigger {entry['trigger']} gives no host model "
                             f"(outstanding, turnaround_us)")
        models.add((int(entry["outstanding"]), int(entry["count"]),
                    float(entry["turnaround_us"])))
    if len(models) != 1:
        raise ValueError(f"the reads have different host models: {sorted(models)}")
    return models.pop()


def fifo_reports(text):
    """The testbench's write FIFO report of each camera, as a list of four dicts of numbers.
    Raises ValueError on a report line that does not parse or when a camera has none."""
    found = {}
    for line in text.splitlines():
        if not line.startswith("tb: report fifo "):
            continue
        match = FIFO.match(line)
        fields = dict(field.split("=", 1) for field in line.split() if "=" in field)
        try:
            if match is None:
                raise KeyError
            found[int(match.group(1))] = {name: float(fields[name]) for name in FIFO_FIELDS}
        except (KeyError, ValueError):
            raise ValueError(f"unreadable write FIFO report: {line}") from None
    missing = [camera for camera in range(4) if camera not in found]
    if missing:
        raise ValueError(f"no write FIFO report of camera {', '.join(map(str, missing))}")
    return [found[camera] for camera in range(4)]


def fifo_failures(reports, deepest):
    """Failures of the write FIFO reports against the budget, and against the deepest levels
    that block 6 gave at the end of the run."""
    failures = []
    for camera, report in enumerate(reports):
        if report["steady_us"] == 0:
            failures.append(f"camera {camera}: the write FIFO was never empty after the "
                            f"initialization")
        elif report["steady"] > STEADY_LIMIT:
            failures.append(f"camera {camera}: write FIFO level {report['steady']:.0f} bytes "
                            f"after the start-up lines drained, above {STEADY_LIMIT}")
        probe = max(report["before_init"], report["draining"], report["steady"])
        if deepest is not None and probe != deepest[camera]:
            failures.append(f"camera {camera}: the testbench's deepest level {probe:.0f} is not "
                            f"the {deepest[camera]} bytes of block 6")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "capture-rate")
    parser.add_argument("--report", type=Path, default=ROOT / "runs" / "capture-rate.md")
    parser.add_argument("--report-only", action="store_true",
                        help="write the report from the last run without running again")
    args = parser.parse_args(argv)
    args.build = args.build.resolve()
    try:
        outstanding, per_request, turnaround = host_model(json.loads(CASE.read_text()))
    except ValueError as error:
        print(f"capture-rate: {error}", file=sys.stderr)
        return 1
    folder = args.build / "case"
    folder.mkdir(parents=True, exist_ok=True)
    log = args.build / "run.log"
    failures = []
    steps = [] if args.report_only else [
        (["make", "-C", "tb", f"BUILD={args.build / 'tb'}", "JOBS=3"], 3600),
        ([sys.executable, "-m", "model.run", str(CASE), str(folder)], 1800),
        ([str(args.build / "tb" / "tb_top"), f"+case={folder}", "+limit_us=40000"], 7200),
    ]
    if steps:
        log.write_text("")
    for command, timeout in steps:
        if run(command, log, timeout) != 0:
            print(f"capture-rate: {command[0]} failed, see {log}", file=sys.stderr)
            return 1
    if not args.report_only:
        run([sys.executable, "tests/compare.py", str(folder)], log, 1800)
    text = log.read_text()
    if not re.search(r"^\d+ equal, 0 different or unreadable$", text, re.M):
        failures.append("the comparison with the model failed")

    # deepest write FIFO level, read after the first windows and at the end, at the reads
    # that the model leaves unchecked
    levels = {}
    unchecked = {}
    for line in (folder / "expect_skip.txt").read_text().splitlines():
        parts = line.split()
        if parts[0] == "unchecked":
            unchecked.setdefault(int(parts[2]), []).append(int(parts[3]))
    for name, sequence in zip(("after the first windows", "at the end"), sorted(unchecked)):
        words = responses(folder, sequence)
        if words is None or len(words) <= max(unchecked[sequence]):
            failures.append(f"no response with the FIFO levels {name}")
        else:
            levels[name] = [words[index] for index in unchecked[sequence]]
    if len(levels) != 2:
        failures.append("the FIFO levels were not read twice")
    last = max(unchecked) if unchecked else None
    dropped = responses(folder, last) if last is not None else None
    if dropped is None or len(dropped) < 8 or any(dropped[4:8]):
        failures.append(f"lines dropped at the write FIFO, or no count of them: {dropped}")

    try:
        fifo = fifo_reports(text)
    except ValueError as error:
        failures.append(str(error))
        fifo = None
    if fifo is not None:
        failures += fifo_failures(fifo, levels.get("at the end"))

    latencies = [float(us) for _, _, us in LATENCY.findall(text)]
    if not latencies:
        failures.append("no result latency in the log")

    sdram = [dict(field.split("=", 1) for field in line.split() if "=" in field)
             for line in REPORT.findall(text)]
    needed = ("cycles", "read_words", "write_words", "utilisation", "busiest_10us",
              "longest_refresh_us")
    if not sdram or any(key not in sdram[-1] for key in needed):
        failures.append("no complete SDRAM report line (tb: report sdram) in the log")
        sdram = None
    else:
        sdram = sdram[-1]

    try:
        rates = readout_rates(text)
    except ValueError as error:
        failures.append(str(error))
        rates = []
    if not rates:
        failures.append("no read of more than 16 chunks in the log")
    elif min(rate for _, rate in rates) < READOUT_TARGET:
        failures.append(f"readout below {READOUT_TARGET / 1e6:.0f} MB/s")

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip()
    rows = []
    if sdram is not None:
        words = int(sdram["read_words"]) + int(sdram["write_words"])
        seconds = int(sdram["cycles"]) * 8e-9
        rows += [f"| SDRAM words moved | {words:,} in {int(sdram['cycles']):,} cycles, "
                 f"{words * 4 / seconds / 1e6:.1f} MB/s |",
                 f"| SDRAM utilisation, whole run and busiest 10 us | {sdram['utilisation']}, "
                 f"{sdram['busiest_10us']} |",
                 f"| longest refresh interval | {sdram['longest_refresh_us']} us |"]
    for name, words in levels.items():
        rows.append(f"| deepest write FIFO level {name} (block 6, 0x007) | "
                    f"{', '.join(f'{w:,}' for w in words)} bytes, cameras 0 to 3 |")
    if fifo is not None:
        def each(field, scale="{:,.0f}"):
            return ", ".join(scale.format(report[field]) for report in fifo)
        rows += [f"| SDRAM initialization done, first window start (testbench) | "
                 f"{fifo[0]['init_done_us']:.3f} us, {each('first_window_us', '{:.3f}')} us |",
                 f"| lines of the first windows before the initialization | "
                 f"{each('lines_before_init')}, cameras 0 to 3 |",
                 f"| deepest write FIFO level before the initialization (testbench) | "
                 f"{each('before_init')} bytes, cameras 0 to 3 |",
                 f"| deepest write FIFO level while those lines drain (testbench) | "
                 f"{each('draining')} bytes at {each('draining_us', '{:.2f}')} us |",
                 f"| deepest write FIFO level after the FIFO was first empty (testbench) | "
                 f"{each('steady')} bytes at lines {each('steady_y', '{:.0f}')}, against "
                 f"the budget's {STEADY_LIMIT} |"]
    for number, (chunks, rate) in enumerate(rates):
        rows.append(f"| readout at the wire, read {number + 1} ({chunks} chunks) | "
                    f"{rate / 1e6:.1f} MB/s |")
    if latencies:
        rows.append(f"| result latency during capture | {min(latencies):.1f} to "
                    f"{max(latencies):.1f} us, {len(latencies)} results |")
    outcome = "passed" if not failures else "failed: " + "; ".join(failures)
    args.report.write_text(
        "# Capture rate\n\n"
        f"Written by `scripts/capture_rate.py` (`make capture-rate`) at commit {commit}. "
        "The case `tests/cases/capture_rate.json` opens a 2,048-line window of 128 pixels on "
        "every camera at 150,000 lines/s, twice, and reads the first windows of cameras 0 "
        f"and 1 over Ethernet while the second windows are written. The host keeps "
        f"{outstanding} requests of {per_request} chunks outstanding and asks for the next "
        f"one {turnaround:g} us after the last chunk of the oldest has arrived, a turnaround "
        "that is assumed, not measured on a host. The run " + outcome + ".\n\n"
        "| Figure | Value |\n|---|---|\n" + "\n".join(rows) + "\n\n"
        "Testbench lines:\n\n```\n"
        + "\n".join(line for line in text.splitlines()
                    if line.startswith("tb: report") or "walltime" in line
                    or line.endswith("equal") or line.startswith("DIFF"))[-3000:]
        + "\n```\n")
    for failure in failures:
        print(f"capture-rate: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
