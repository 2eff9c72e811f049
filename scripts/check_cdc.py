#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# clock names as nextpnr gives the global nets, and their periods in ns
CLOCKS = [
    (r"^gen_camera\[(\d)\]\.u_link\.cam_clk$", "cam_clk[{}]", 1000 / 140),
    (r"^pix_clk$", "pix_clk", 10.0),
    (r"^obj_clk$", "obj_clk", 1000 / 75),
    (r"^sys_clk$", "sys_clk", 8.0),
    (r"^rgmii_rxc(\$TRELLIS_IO_IN)?$", "eth_rx_clk", 8.0),
    (r"^<async>$", "pins", None),
]

# every pair of clocks that the clock plan crosses, and nothing else
PLAN = {("pix_clk", "obj_clk"), ("obj_clk", "pix_clk"),
        ("pix_clk", "sys_clk"), ("sys_clk", "pix_clk"),
        ("obj_clk", "sys_clk"), ("sys_clk", "obj_clk"),
        ("eth_rx_clk", "sys_clk"), ("sys_clk", "eth_rx_clk"),
        ("pins", "pix_clk"), ("pins", "obj_clk"), ("pins", "sys_clk"), ("pins", "eth_rx_clk"),
        ("pix_clk", "pins"), ("sys_clk", "pins")}
PLAN |= {(f"cam_clk[{i}]", "pix_clk") for i in range(4)}
PLAN |= {("pix_clk", f"cam_clk[{i}]") for i in range(4)}

LINE = re.compile(r"Max delay (posedge |negedge )?(\S+)\s+-> (posedge |negedge )?(\S+?)\s*: ([\d.]+) ns")


def clock(name):
    """Return (plan name, period) of a clock net, or None."""
    name = name.replace("$glbnet$", "")
    for pattern, plan_name, period in CLOCKS:
        match = re.match(pattern, name)
        if match:
            return plan_name.format(*match.groups()), period
    return None


def unfinished(path):
    """Why the run of this log did not finish, or None."""
    path = Path(path)
    marker = path.parent / "unfinished"
    text = path.read_text(errors="replace") if path.exists() else ""
    routed = "Routing complete" in text
    # a run that routed and then stopped on a clock below its target has
    # every crossing routed, so it is checked like any other
    stopped_on_timing = routed and re.search(r"^ERROR: Max frequency for clock .*FAIL at", text, re.M)
    if marker.exists() and not stopped_on_timing:
        return marker.read_text().strip() or "stopped"
    if not path.exists():
        return "no log"
    if not routed:
        return "no routed report"
    return None


def check(path):
    """Return (found pairs, errors, printed lines) of one log."""
    pairs, errors, lines_out = set(), [], []
    reason = unfinished(path)
    if reason:
        return pairs, [f"{path}: not finished, {reason}"], lines_out
    lines = open(path, errors="replace").read().splitlines()

    # the routed figures follow the last "Routing complete"; before it are estimates
    marks = [i for i, line in enumerate(lines) if "Routing complete" in line]
    for line in lines[marks[-1]:]:
        if "Max delay" not in line:
            continue
        match = LINE.search(line)
        if not match:
            errors.append(f"{path}: unparsed line: {line.strip()}")
            continue
        source, target = clock(match.group(2)), clock(match.group(4))
        delay = float(match.group(5))
        if source is None or target is None:
            errors.append(f"{path}: unknown clock in: {line.strip()}")
            continue
        pair = (source[0], target[0])
        pairs.add(pair)
        if pair not in PLAN:
            errors.append(f"{path}: {pair[0]} -> {pair[1]} is not a crossing of the clock plan")
            continue
        if source[1] is None or target[1] is None:
            lines_out.append(f"cdc: {pair[0]} -> {pair[1]}: {delay:.2f} ns, not bounded (pin or reset)")
            continue

        # a synchronizer's first flop must see the bus settle within one
        # period of either clock, so the routed delay is held to the shorter
        bound = min(source[1], target[1])
        verdict = "ok" if delay <= bound else "OVER"
        lines_out.append(f"cdc: {pair[0]} -> {pair[1]}: {delay:.2f} ns, bound {bound:.2f} ns, {verdict}")
        if delay > bound:
            errors.append(f"{path}: {pair[0]} -> {pair[1]}: {delay:.2f} ns over {bound:.2f} ns")
    for pair in sorted(PLAN - pairs):
        errors.append(f"{path}: crossing {pair[0]} -> {pair[1]} of the clock plan is missing from the report")
    return pairs, errors, lines_out


def main(argv):
    parser = argparse.ArgumentParser(description="routed delay of every clock crossing against "
                                                 "the clock plan, from nextpnr-ecp5 logs")
    parser.add_argument("logs", nargs="+", metavar="NEXTPNR_LOG")
    parser.add_argument("--committed", metavar="NAME",
                        help="run folder of the committed seed: every run that finished must "
                             "pass, and the committed run and at least one other must have "
                             "finished; without it every log must pass")
    args = parser.parse_args(argv)
    passed, failed, not_finished = [], [], []
    for path in args.logs:
        name = Path(path).parent.name
        pairs, errors, lines_out = check(path)
        print(f"cdc: {path}")
        for line in lines_out + [f"cdc: {error}" for error in errors]:
            print(line)
        if unfinished(path):
            not_finished.append(name)
        elif errors or not pairs:
            failed.append(name)
        else:
            passed.append(name)
    if args.committed is None:
        return 1 if failed or not_finished else 0

    # a seed that did not finish fails its own check, and the set is judged like the timing
    names = [Path(path).parent.name for path in args.logs]
    print(f"cdc: runs that passed: {', '.join(passed) or 'none'}; runs that failed: "
          f"{', '.join(failed) or 'none'}; runs that did not finish: "
          f"{', '.join(not_finished) or 'none'}")
    others = [name for name in passed if name != args.committed]
    if args.committed not in names or len(names) < 2:
        print(f"cdc: FAIL, the committed run {args.committed} and at least one other must be given")
        return 1
    if failed or args.committed not in passed or not others:
        print(f"cdc: FAIL, every finished run must pass, and the committed run {args.committed} "
              f"and at least one other")
        return 1
    print(f"cdc: PASS, every finished run passed, the committed run {args.committed} and "
          f"{len(others)} of the other {len(names) - 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
