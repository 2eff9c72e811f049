#!/usr/bin/env python3
"""Four-state run of rmc_top under Icarus from power-up past the end of every reset."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate" / "tb_fourstate.sv"
SUMMARY = re.compile(r"^fourstate: (\d+) samples, (\d+) unknown pin values, (\d+) resets not ended",
                     re.M)


def rtl_files(listing):
    names = []
    for line in listing.read_text().splitlines():
        name = line.split("#")[0].strip()
        if name:
            names.append(str(listing.parent / name))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", type=Path, default=ROOT / "rtl" / "files.f")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "fourstate")
    parser.add_argument("--run-us", type=float, default=25.0)
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    image = args.out / "tb_fourstate.vvp"
    log = args.out / "run.log"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "tb_fourstate",
                       *sorted(str(p) for p in (ROOT / "sim" / "ecp5").glob("*.v")),
                       *rtl_files(args.files), str(BENCH)]
    built = subprocess.run(compile_command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        print("fourstate: FAIL, the bench did not compile")
        return 1

    try:
        done = subprocess.run(["vvp", "-n", str(image), f"+run_us={args.run_us}"],
                              capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"fourstate: FAIL, time-out after {args.timeout:.0f} s")
        return 1
    text = done.stdout + done.stderr
    log.write_text(text)
    for line in text.splitlines():
        if line.startswith("fourstate:"):
            print(line)

    # a run without its summary, or one that stopped early, is a failure
    summary = SUMMARY.search(text)
    passed = "fourstate: PASS" in text.splitlines()
    if done.returncode != 0 or summary is None:
        print(f"fourstate: FAIL, the run ended with code {done.returncode} and "
              f"{'a' if summary else 'no'} summary, see {log}")
        return 1
    if not passed or int(summary.group(1)) == 0:
        print(f"fourstate: FAIL, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
