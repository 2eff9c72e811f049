#!/usr/bin/env python3
"""Every run of a release, from one netlist, with a summary of each.

The runs go in three stages. Lint and synthesis come first, one after the
other. The runs that take the netlist or nothing of each other then go side
by side, each a chain of make targets taken in order: the four seeds, then
the pin check, the upgrade slot image of the committed seed and the factory
flash with the release 1.0 golden image (GOLDEN); the Murphi models;
capture at full load; the long top-level cases; the four-state run; the
netlist smoke test; the full-rate run; the full-rate run with spot marks on
plane 4; the lowest-rate run; line coverage.
The test suite comes last. A target that fails ends its chain, the other
chains go on, and the release fails at the end. Each target's output is kept
in BUILD/release/TARGET.log, and BUILD/release/summary.md gives the commit,
each target's result and run time.
"""
import argparse
import datetime
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FIRST = ["lint", "synth"]
CHAINS = [
    ["seeds", "check-pins", "upgrade-image", "factory-image"],
    ["model"],
    ["capture-rate"],
    ["long"],
    ["fourstate"],
    ["smoke"],
    ["rate-full"],
    ["rate-spot"],
    ["rate-lowest"],
    ["coverage"],
]
LAST = ["ci"]


# make passes its command-line variables to every make below it through
# MAKEFLAGS, and a unit bench's own makefile would then take BUILD=build as
# a folder of its own; every target therefore starts from a clean make
# environment and is given only the variables named here
MAKE_STATE = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")


class Runner:
    def __init__(self, build, make_args):
        self.folder = Path(build) / "release"
        self.folder.mkdir(parents=True, exist_ok=True)
        self.make_args = make_args
        if Path(build) != Path("build"):
            self.make_args = [f"BUILD={build}", *make_args]
        self.environment = {name: value for name, value in os.environ.items()
                            if name not in MAKE_STATE}
        self.rows = []
        self.lock = threading.Lock()

    def target(self, name):
        log = self.folder / f"{name}.log"
        started = time.monotonic()
        stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%H:%M:%S")
        with log.open("w") as out:
            code = subprocess.call(["make", name, *self.make_args], cwd=ROOT, stdout=out,
                                   stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   env=self.environment)
        seconds = time.monotonic() - started
        lines = [line for line in log.read_text(errors="replace").splitlines()
                 if line.strip() and not line.startswith("make[")]
        tail = lines[-1:] or ["(no output)"]
        with self.lock:
            self.rows.append((name, code, stamp, seconds, tail[0]))
            print(f"release: {name} {'passed' if code == 0 else f'FAILED ({code})'} "
                  f"in {seconds / 60:.1f} min", flush=True)
        return code == 0

    def chain(self, names):
        for position, name in enumerate(names):
            if not self.target(name):
                with self.lock:
                    for skipped in names[position + 1:]:
                        self.rows.append((skipped, None, "", 0.0, f"not run: {name} failed"))
                return False
        return True


def commit():
    result = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True)
    head = result.stdout.strip() or "unknown"
    return head + (" with uncommitted changes" if state.stdout.strip() else "")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--only", action="append",
                        help="run only this target, as a chain of its own (repeatable)")
    parser.add_argument("make_args", nargs="*",
                        help="variables passed to every make, NAME=VALUE; BUILD comes from --build")
    args = parser.parse_args(argv)

    runner = Runner(args.build, args.make_args)
    started = time.monotonic()
    head = commit()
    print(f"release: commit {head}", flush=True)

    if args.only:
        stages = [[], [[name] for name in args.only], []]
    else:
        stages = [FIRST, CHAINS, LAST]

    passed = all([runner.target(name) for name in stages[0]])
    if passed or not stages[0]:
        threads = [threading.Thread(target=runner.chain, args=(names,)) for names in stages[1]]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        for name in stages[2]:
            runner.target(name)
    else:
        for names in stages[1] + [stages[2]]:
            for name in names:
                runner.rows.append((name, None, "", 0.0, "not run: lint or synthesis failed"))

    failed = [row for row in runner.rows if row[1] != 0]
    total = time.monotonic() - started
    lines = [f"# Release run of {head}", "",
             f"{len(runner.rows) - len(failed)} targets passed, {len(failed)} failed or not run, "
             f"{total / 60:.0f} min in all.", "",
             "| Target | Result | Started (UTC) | Minutes | Last line of its output |",
             "|---|---|---|---|---|"]
    for name, code, stamp, seconds, tail in runner.rows:
        result = "passed" if code == 0 else ("not run" if code is None else f"failed ({code})")
        lines.append(f"| {name} | {result} | {stamp} | {seconds / 60:.1f} | "
                     f"{tail.replace('|', '/')[:160]} |")
    (runner.folder / "summary.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"release: {len(runner.rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
