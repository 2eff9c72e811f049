#!/usr/bin/env python3
import re
import sys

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


def check(path):
    """Return (found pairs, errors, printed lines) of one log."""
    pairs, errors, lines_out = set(), [], []
    lines = open(path).read().splitlines()

    # the routed figures follow the last "Routing complete"; before it are estimates
    marks = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not marks:
        return pairs, [f"{path}: no routed report"], lines_out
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


def main(paths):
    failed = False
    for path in paths:
        pairs, errors, lines_out = check(path)
        print(f"cdc: {path}")
        for line in lines_out + [f"cdc: {error}" for error in errors]:
            print(line)
        failed |= bool(errors) or not pairs
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: check_cdc.py NEXTPNR_LOG...")
    sys.exit(main(sys.argv[1:]))
