#!/usr/bin/env python3
"""Cell counts of the plane-cost syntheses and the cost of one plane, from the yosys stat reports."""
import re
import sys
from pathlib import Path

KINDS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"]
BUILDS = [("segment", "p4", "p3"), ("labeler", "p4", "p3"), ("matcher", "s5", "s4")]


def read_stat(path):
    if not path.is_file():
        sys.exit(f"plane_cost: no report {path}")
    text = path.read_text()
    if "=== " not in text or " cells" not in text:
        sys.exit(f"plane_cost: {path} has no cell count")
    counts = {kind: 0 for kind in KINDS}
    for line in text.splitlines():
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)", line)
        if match and match.group(2) in counts:
            counts[match.group(2)] = int(match.group(1))
    return counts


def equivalent(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: plane_cost.py OUTPUT_FOLDER")
    out = Path(sys.argv[1])
    print("| Unit | Build | LUT4 | CCU2C | FF | LUT RAM | EBR | MULT | LUT-equivalent |")
    print("|---|---|---|---|---|---|---|---|---|")
    for unit, full, fewer in BUILDS:
        rows = {}
        for build in (full, fewer):
            rows[build] = read_stat(out / build / f"{unit}.stat.txt")
        delta = {kind: rows[full][kind] - rows[fewer][kind] for kind in KINDS}
        for name, counts in ((full, rows[full]), (fewer, rows[fewer]), ("difference", delta)):
            cells = " | ".join(str(counts[kind]) for kind in KINDS)
            print(f"| {unit} | {name} | {cells} | {equivalent(counts)} |")
    print()
    print("| Line store words | EBR |")
    print("|---|---|")
    for depth in (2048, 2560, 4096):
        counts = read_stat(out / f"line_store_{depth}.stat.txt")
        print(f"| {depth} | {counts['DP16KD']} |")


if __name__ == "__main__":
    main()
