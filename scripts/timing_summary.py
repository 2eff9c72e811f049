#!/usr/bin/env python3
"""Fmax of every clock against its target, and hold, from nextpnr-ecp5 run folders.

Each folder holds report.json and nextpnr.log of one routed run. nextpnr 0.11
prints "N Hold/min time violations" after its routed timing report when it
finds any, and nothing when it finds none. It looks for them only between
launch and capture on one clock net, and between clocks that it derives from
one net through logic. Other pairs of clocks and the pins are never checked
for hold, so the summary lists each such pair and fails the run unless
--hold-unchecked-crossings (pairs of clocks) or --hold-unchecked-pins (paths
to and from pins) accepts them. A pair derived through logic fails always,
because nextpnr adds the delay of that logic with the wrong sign.

Without --committed every run must pass. With --committed NAME the runs are
the seeds of a release, judged as the requirements put it: the committed seed
must pass and at least one of the others; every run is still reported, with
each of its misses, and the closing lines say which runs met and which did
not. A run that did not finish (an "unfinished" file beside its log, written
when nextpnr stops with an error or at its time limit, or no report.json) is
reported as not finished and counts as a miss. A run that routed and then
stopped because a clock missed its target is reported with its figures, and
counts as a miss.
"""
import argparse
import json
import pathlib
import re
import sys

HOLD = re.compile(r"(\d+) Hold/min time violations")
PROMOTED = re.compile(r"promoting clock net (\S+) to global network")
GLOBAL = re.compile(r"routing clock net (\S+) using global \d+")
ROUTED = re.compile(r"(Info|Warning): Max frequency for clock .*(PASS|FAIL)")
EVENT = r"(?:posedge |negedge )?\S+?"
PAIR_FMAX = re.compile(rf"Max frequency for\s+({EVENT})\s+-> ({EVENT})\s*: (-?[\d.]+) MHz \((PASS|FAIL) at")
CROSSING = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
CLOCK_TO_CLOCK = re.compile(rf"Clock to clock delay ({EVENT})\s+-> ({EVENT})\s*: -?[\d.]+ ns")


def clock_name(event):
    return event.replace("posedge ", "").replace("negedge ", "").replace("$glbnet$", "").strip()


def routed_section(text):
    marks = [m.start() for m in re.finditer(r"Routing complete|Router2 time|Running router2", text)]
    return text[marks[-1]:] if marks else ""


def stopped_on_timing(text):
    """True when nextpnr routed the design and then stopped on a clock below its target."""
    return bool(ROUTED.search(routed_section(text))) and \
        re.search(r"^ERROR: Max frequency for clock .*FAIL at", routed_section(text), re.M) is not None


def crossings(routed, errors, name):
    """Return {(source, target): derived} of every cross-domain path report."""
    pairs = {}
    block = None
    for line in routed.splitlines():
        if "cross-domain path" in line:
            match = CROSSING.search(line)
            if not match:
                errors.append(f"{name}: unparsed line: {line.strip()}")
                block = None
                continue
            block = (clock_name(match.group(1)), clock_name(match.group(2)))
            pairs.setdefault(block, False)
        elif block and "clk-to-clk" in line:
            pairs[block] = True
        elif not line.strip() or line.startswith("Info: Critical path report"):
            block = None
    for line in routed.splitlines():
        if "Clock to clock delay" in line:
            match = CLOCK_TO_CLOCK.search(line)
            if not match:
                errors.append(f"{name}: unparsed line: {line.strip()}")
                continue
            pairs[(clock_name(match.group(1)), clock_name(match.group(2)))] = True
    return pairs


def summarise(folder, unchecked_crossings=False, unchecked_pins=False):
    """Return (rows, errors) of one run folder."""
    rows, errors = [], []
    report = folder / "report.json"
    log = folder / "nextpnr.log"
    unfinished = folder / "unfinished"
    missed_only = unfinished.exists() and report.exists() and log.exists() and \
        stopped_on_timing(log.read_text(errors="replace"))
    if missed_only:
        errors.append(f"{folder.name}: routed, nextpnr-ecp5 stopped on the timing miss")
    elif unfinished.exists() or not report.exists() or not log.exists():
        reason = (unfinished.read_text().strip() if unfinished.exists()
                  else "report.json or nextpnr.log missing")
        rows.append(f"| {folder.name} | every clock | | not finished | FAIL |")
        return rows, [f"{folder.name}: not finished, {reason}"]
    fmax = json.loads(report.read_text()).get("fmax")
    if not fmax:
        return rows, [f"{report}: no fmax section"]
    # report.json can give a clock that nextpnr failed by less than its
    # rounding the target itself, so nextpnr's own FAIL lines count as well
    failed = set(re.findall(r"^ERROR: Max frequency for clock\s+'([^']+)'.*FAIL at",
                            routed_section(log.read_text(errors="replace")), re.M))
    for clock, figures in sorted(fmax.items()):
        achieved, target = figures["achieved"], figures["constraint"]
        missed = achieved < target or clock in failed
        verdict = "FAIL" if missed else "pass"
        if missed:
            errors.append(f"{folder.name}: {clock} at {achieved:.2f} MHz, below {target:.1f}"
                          + (" (nextpnr's verdict, the figure is rounded)"
                             if achieved >= target else ""))
        rows.append(f"| {folder.name} | {clock.replace('$glbnet$', '')} | "
                    f"{target:.1f} | {achieved:.2f} | {verdict} |")

    text = log.read_text(errors="replace")

    # a promoted clock that found no global left is routed on general routing
    # without a message, so every promoted clock must have its global route
    promoted = set(PROMOTED.findall(text))
    on_global = {name.replace("$glbnet$", "") for name in GLOBAL.findall(text)}
    for name in sorted(promoted - on_global):
        errors.append(f"{folder.name}: clock {name} was promoted but not routed on a global")

    routed = routed_section(text)
    if not ROUTED.search(routed):
        errors.append(f"{log}: no routed timing report, hold not analysed")
        return rows, errors

    # setup between clocks that nextpnr relates
    for line in routed.splitlines():
        if "Max frequency for" in line and "Max frequency for clock" not in line:
            match = PAIR_FMAX.search(line)
            if not match:
                errors.append(f"{folder.name}: unparsed line: {line.strip()}")
                continue
            source, target = clock_name(match.group(1)), clock_name(match.group(2))
            rows.append(f"| {folder.name} | {source} -> {target} | | {float(match.group(3)):.2f} | "
                        f"{'pass' if match.group(4) == 'PASS' else 'FAIL'} |")
            if match.group(4) != "PASS":
                errors.append(f"{folder.name}: {source} -> {target} at {match.group(3)} MHz")

    # hold where nextpnr analyses it
    for line in routed.splitlines():
        if "Hold/min time violations" in line and not HOLD.search(line):
            errors.append(f"{folder.name}: unparsed line: {line.strip()}")
    holds = [int(m.group(1)) for m in HOLD.finditer(routed)]
    count = max(holds) if holds else 0
    rows.append(f"| {folder.name} | hold | | {count} violations | {'pass' if not count else 'FAIL'} |")
    if count:
        errors.append(f"{folder.name}: {count} hold violations")

    # hold where it does not
    for (source, target), derived in sorted(crossings(routed, errors, folder.name).items()):
        if derived:
            rows.append(f"| {folder.name} | hold {source} -> {target} | | derived clock | FAIL |")
            errors.append(f"{folder.name}: hold {source} -> {target} is analysed with the delay of the "
                          "logic between the clocks added with the wrong sign")
        elif unchecked_pins if "<async>" in (source, target) else unchecked_crossings:
            rows.append(f"| {folder.name} | hold {source} -> {target} | | not analysed | unchecked |")
        else:
            rows.append(f"| {folder.name} | hold {source} -> {target} | | not analysed | FAIL |")
            errors.append(f"{folder.name}: hold {source} -> {target} not analysed")
    return rows, errors


def main(argv):
    parser = argparse.ArgumentParser(description="Fmax and hold of routed nextpnr-ecp5 runs")
    parser.add_argument("folders", nargs="+", metavar="RUN_FOLDER")
    parser.add_argument("--hold-unchecked-crossings", action="store_true",
                        help="accept paths between clocks that nextpnr does not relate, "
                             "which it never checks for hold; each pair is listed as unchecked")
    parser.add_argument("--hold-unchecked-pins", action="store_true",
                        help="accept paths to and from pins, which nextpnr never checks for hold")
    parser.add_argument("--committed", metavar="NAME",
                        help="folder name of the committed seed: it must pass, and at least one "
                             "of the other folders; without it every folder must pass")
    args = parser.parse_args(argv)
    rows, errors = [], []
    met, missed, unfinished = [], [], []
    for folder in args.folders:
        found_rows, found_errors = summarise(pathlib.Path(folder), args.hold_unchecked_crossings,
                                                args.hold_unchecked_pins)
        rows += found_rows
        errors += found_errors
        name = pathlib.Path(folder).name
        (missed if found_errors or not found_rows else met).append(name)
        if any(error.startswith(f"{name}: not finished") for error in found_errors):
            unfinished.append(name)
    print("| Run | Clock | Target MHz | Achieved MHz | |")
    print("|---|---|---|---|---|")
    print("\n".join(rows))
    for error in errors:
        print(f"timing: {error}")
    if args.committed is None:
        return 1 if errors or not rows else 0
    names = [pathlib.Path(folder).name for folder in args.folders]
    if args.committed not in names or len(names) < 2:
        print(f"timing: FAIL, the committed run {args.committed} and at least one other must be given")
        return 1
    others = [name for name in met if name != args.committed]
    print(f"timing: runs that met every check: {', '.join(met) or 'none'}; "
          f"runs that missed: {', '.join(missed) or 'none'}; "
          f"runs that did not finish: {', '.join(unfinished) or 'none'}")
    if args.committed in met and others:
        print(f"timing: PASS, the committed run {args.committed} and {len(others)} of the other "
              f"{len(names) - 1} met every check")
        return 0
    print(f"timing: FAIL, the committed run {args.committed} "
          f"{'met' if args.committed in met else 'missed'} and {len(others)} of the other "
          f"{len(names) - 1} met every check")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
