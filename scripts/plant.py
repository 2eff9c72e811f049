#!/usr/bin/env python3
import argparse
import csv
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "planted" / "faults.tsv"
FIELDS = ["id", "file", "anchor", "operator", "mutant", "catcher"]

# catchers by file: the check that must fail on the planted copy
CATCHERS = [
    (r"^constraints/rmc_top\.lpf$", "python3 scripts/check_pins.py"),
    (r"^Makefile$", "python3 scripts/check_flow.py"),
    (r"^rtl/(labeler|centroid_divider).*", "make -C tests/unit/labeler test"),
    (r"^rtl/matcher.*", "python3 tests/unit/matcher/run_bench.py"),
    (r"^rtl/(shading_sep|spot_classifier|segment|pixel_|encoder_trigger|async_fifo).*", "sh tests/unit/pixel/run.sh"),
    (r"^rtl/(camera_link|link_).*", "make -C tests/unit/camera_link run"),
    (r"^rtl/(eth_|regbus|reg_bridge|reg_fanout|result_stream).*", "sh tests/unit/eth/run.sh"),
    (r"^rtl/sdram_.*", "sh tests/unit/sdram/run.sh"),
]


def rel_flip(line):
    for old, new in (("==", "!="), ("!=", "=="), (">=", "<"), ("<=", ">"), (" < ", " >= "),
                     (" > ", " <= ")):
        if old == "<=" and re.match(r"^\s*[\w\[\]\.:+' ]+<=", line):
            continue
        if old in line:
            return line.replace(old, new, 1)
    return None


def const_inc(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if match:
        value = int(match.group(2)) + 1
        return line[:match.start()] + f"{match.group(1)}'d{value}" + line[match.end():]
    match = re.search(r"(?<![\w'\[:])(\d+)(?![\w'\]:])", line)
    if match and not line.lstrip().startswith(("parameter", "localparam", "module", "input",
                                               "output", "logic", "wire", "reg")):
        return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    return None


def bool_flip(line):
    if "1'b1" in line:
        return line.replace("1'b1", "1'b0", 1)
    if "1'b0" in line:
        return line.replace("1'b0", "1'b1", 1)
    return None


def arith_swap(line):
    if " + " in line:
        return line.replace(" + ", " - ", 1)
    if " - " in line:
        return line.replace(" - ", " + ", 1)
    return None


def logic_swap(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def iotype_swap(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def site_shift(line):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if match:
        return line.replace(match.group(0), f'SITE "{match.group(1)}{int(match.group(2)) + 1}"')
    return None


def device_swap(line):
    for old, new in (("--speed 8", "--speed 6"), ("--85k", "--45k"), ("CABGA756", "CABGA381")):
        if old in line:
            return line.replace(old, new, 1)
    return None


OPERATORS = {
    "rel_flip": rel_flip, "const_inc": const_inc, "bool_flip": bool_flip,
    "arith_swap": arith_swap, "logic_swap": logic_swap, "iotype_swap": iotype_swap,
    "site_shift": site_shift, "device_swap": device_swap,
}
RTL_OPERATORS = ["rel_flip", "const_inc", "bool_flip", "arith_swap", "logic_swap"]
CONSTRAINT_OPERATORS = ["iotype_swap", "site_shift"]
FLOW_OPERATORS = ["device_swap"]


def catcher_for(path):
    for pattern, command in CATCHERS:
        if re.match(pattern, path):
            return command
    return None


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path, operators):
    text = (ROOT / path).read_text().splitlines()
    seen = set()
    found = []
    for line in text:
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")) or stripped in seen:
            continue
        seen.add(stripped)
        if text.count(line) > 1:
            continue
        for name in operators:
            mutant = OPERATORS[name](line)
            if mutant is not None and mutant != line:
                found.append((stripped, name, mutant.strip()))
    return found


def draw(seed, rtl_count, files):
    rows = read_table()
    rng = random.Random(seed)
    next_id = len(rows) + 1
    plan = []
    if not rows:
        plan = [("constraints/rmc_top.lpf", CONSTRAINT_OPERATORS), ("Makefile", FLOW_OPERATORS)]
    rtl = sorted(f for f in files if f.startswith("rtl/") and catcher_for(f))
    plan += [(rng.choice(rtl), RTL_OPERATORS) for _ in range(rtl_count)]
    taken = {(r["file"], r["anchor"]) for r in rows}
    for path, operators in plan:
        options = [c for c in candidates(path, operators) if (path, c[0]) not in taken]
        if not options:
            continue
        anchor, name, mutant = rng.choice(options)
        taken.add((path, anchor))
        rows.append(dict(id=f"P{next_id}", file=path, anchor=anchor, operator=name,
                         mutant=mutant, catcher=catcher_for(path)))
        next_id += 1
    write_table(rows)
    for row in rows:
        print("\t".join(row[f] for f in FIELDS))


def tracked_files():
    out = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                         check=True).stdout
    return [f for f in out.splitlines() if (ROOT / f).is_file()]


# a fault follows the text of its line, not its number; a lost anchor fails
def apply(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = indent + row["mutant"] + "\n"
            path.write_text("".join(lines))
            return
    raise SystemExit(f"{row['id']}: anchor not found in {row['file']}: {row['anchor']}")


def run(row_id, keep):
    rows = {r["id"]: r for r in read_table()}
    if row_id not in rows:
        raise SystemExit(f"no planted fault {row_id}")
    row = rows[row_id]
    tree = pathlib.Path(tempfile.mkdtemp(prefix=f"planted-{row_id}-"))
    try:
        for name in tracked_files():
            target = tree / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)
        (tree / "build").mkdir()
        command = row["catcher"].replace("python3 ", sys.executable + " ")

        # the check must pass on the clean copy, or its failure proves nothing
        clean = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True,
                               timeout=1500)
        if clean.returncode != 0:
            print((clean.stdout + clean.stderr)[-1500:])
            print(f"{row_id}: '{row['catcher']}' fails without the fault")
            return 1

        apply(row, tree)
        result = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True,
                                timeout=1500)
        tail = (result.stdout + result.stderr)[-1500:]
        if result.returncode == 0:
            print(tail)
            print(f"{row_id}: NOT caught by '{row['catcher']}' ({row['operator']} in {row['file']})")
            return 1
        print(f"{row_id}: caught by '{row['catcher']}' ({row['operator']} in {row['file']})")
        return 0
    finally:
        if not keep:
            shutil.rmtree(tree, ignore_errors=True)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--only", default="", help="regular expression on RTL paths")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("id")
    run_parser.add_argument("--keep", action="store_true")
    sub.add_parser("list")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.seed, args.rtl, [f for f in tracked_files() if re.search(args.only, f)])
    elif args.command == "run":
        sys.exit(run(args.id, args.keep))
    else:
        for row in read_table():
            print("\t".join(row[f] for f in FIELDS))


if __name__ == "__main__":
    main()
