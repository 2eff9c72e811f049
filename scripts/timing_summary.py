#!/usr/bin/env python3
"""Fmax of every clock against its target, and hold, from nextpnr-ecp5 run folders.

Each folder holds report.json and nextpnr.log of one routed run. nextpnr 0.11
prints "N Hold/min time violations" after its routed timing report when its
analysis finds any, and nothing when it finds none, so the routed report must
be present for the hold verdict to mean anything.
"""
import json
import pathlib
import re
import sys

HOLD = re.compile(r"(\d+) Hold/min time violations")
PROMOTED = re.compile(r"promoting clock net (\S+) to global network")
GLOBAL = re.compile(r"routing clock net (\S+) using global \d+")
ROUTED = re.compile(r"(Info|Warning): Max frequency for clock .*(PASS|FAIL)")


def summarise(folder):
    """Return (rows, errors) of one run folder."""
    rows, errors = [], []
    report = folder / "report.json"
    log = folder / "nextpnr.log"
    if not report.exists() or not log.exists():
        return rows, [f"{folder}: report.json or nextpnr.log missing"]
    fmax = json.loads(report.read_text()).get("fmax")
    if not fmax:
        return rows, [f"{report}: no fmax section"]
    for clock, figures in sorted(fmax.items()):
        achieved, target = figures["achieved"], figures["constraint"]
        verdict = "pass" if achieved >= target else "FAIL"
        if achieved < target:
            errors.append(f"{folder.name}: {clock} at {achieved:.2f} MHz, below {target:.1f}")
        rows.append(f"| {folder.name} | {clock.replace('$glbnet$', '')} | "
                    f"{target:.1f} | {achieved:.2f} | {verdict} |")

    text = log.read_text(errors="replace")

    # a promoted clock that found no global left is routed on general routing
    # without a message, so every promoted clock must have its global route
    promoted = set(PROMOTED.findall(text))
    on_global = {name.replace("$glbnet$", "") for name in GLOBAL.findall(text)}
    for name in sorted(promoted - on_global):
        errors.append(f"{folder.name}: clock {name} was promoted but not routed on a global")
    marks = [m.start() for m in re.finditer(r"Routing complete|Router2 time|Running router2", text)]
    routed = text[marks[-1]:] if marks else ""
    if not ROUTED.search(routed):
        errors.append(f"{log}: no routed timing report, hold not analysed")
    else:
        holds = [int(m.group(1)) for m in HOLD.finditer(routed)]
        count = max(holds) if holds else 0
        rows.append(f"| {folder.name} | hold | | {count} violations | {'pass' if not count else 'FAIL'} |")
        if count:
            errors.append(f"{folder.name}: {count} hold violations")
    return rows, errors


def main(folders):
    if not folders:
        sys.exit("usage: timing_summary.py RUN_FOLDER...")
    rows, errors = [], []
    for folder in folders:
        found_rows, found_errors = summarise(pathlib.Path(folder))
        rows += found_rows
        errors += found_errors
    print("| Run | Clock | Target MHz | Achieved MHz | |")
    print("|---|---|---|---|---|")
    print("\n".join(rows))
    for error in errors:
        print(f"timing: {error}")
    return 1 if errors or not rows else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
