#!/usr/bin/env python3
import re
import sys

# clock periods in ns, by the name nextpnr gives the global net
PERIODS = [
    (r"cam_clk", 1000 / 140),
    (r"pix_clk", 10.0),
    (r"obj_clk", 1000 / 75),
    (r"sys_clk", 8.0),
    (r"rgmii_rxc", 8.0),
]

LINE = re.compile(r"Max delay (posedge |negedge )?(\S+)\s+-> (posedge |negedge )?(\S+)\s*: ([\d.]+) ns")


def period(clock):
    for pattern, value in PERIODS:
        if re.search(pattern, clock):
            return value
    return None


def main(paths):
    checked, errors, unbounded = 0, [], []
    for path in paths:
        lines = open(path).read().splitlines()

        # the routed figures follow the last "Routing complete"; before it are estimates
        marks = [i for i, line in enumerate(lines) if "Routing complete" in line]
        if not marks:
            errors.append(f"{path}: no routed report")
            continue
        lines = lines[marks[-1]:]
        for line in lines:
            match = LINE.search(line)
            if not match:
                continue
            source, target, delay = match.group(2), match.group(4), float(match.group(5))
            if "<async>" in (source, target):
                unbounded.append(f"{source} -> {target}: {delay:.2f} ns (reset input or pin)")
                continue
            source_period, target_period = period(source), period(target)
            if source_period is None or target_period is None:
                errors.append(f"unknown clock in: {line.strip()}")
                continue
            # a synchronizer's first flop must see the bus settle within one
            # period of either clock, so the routed delay is held to the shorter
            bound = min(source_period, target_period)
            checked += 1
            verdict = "ok" if delay <= bound else "OVER"
            print(f"cdc: {source} -> {target}: {delay:.2f} ns, bound {bound:.2f} ns, {verdict}")
            if delay > bound:
                errors.append(f"{source} -> {target}: {delay:.2f} ns over {bound:.2f} ns")
    for entry in unbounded:
        print(f"cdc: not bounded, {entry}")
    for error in errors:
        print(f"cdc: {error}")
    if not checked:
        print("cdc: no clock crossing found in the reports")
        return 1
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: check_cdc.py NEXTPNR_LOG...")
    sys.exit(main(sys.argv[1:]))
