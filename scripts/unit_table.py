#!/usr/bin/env python3
"""Per-unit cell counts of a flattened synth_ecp5 netlist, beside the requirement's estimates."""
import collections
import json
import sys

KINDS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"]

# unit, per-camera count, LUTs, RAMs, multipliers of the requirement's table
ESTIMATES = {
    "camera link": (4, 3600, 8, 0),
    "shading and separation": (4, 8000, 24, 96),
    "segmentation and run FIFO": (4, 4800, 8, 0),
    "labeler and divider": (4, 20800, 44, 8),
    "matcher": (4, 7200, 12, 4),
    "SDRAM and capture": (1, 3900, 8, 0),
    "Ethernet, register bus, results": (1, 2600, 6, 0),
    "encoder, triggers, supervision": (1, 900, 0, 0),
}

UNITS = [
    (".u_link.", "camera link"),
    (".u_shading.", "shading and separation"),
    ("u_spot_fill.", "shading and separation"),
    (".u_segment.", "segmentation and run FIFO"),
    (".u_run_fifo.", "segmentation and run FIFO"),
    (".u_labeler.", "labeler and divider"),
    (".u_matcher.", "matcher"),
    ("u_capture.", "SDRAM and capture"),
    ("u_eth.", "Ethernet, register bus, results"),
    ("u_flash.", "configuration flash access"),
    ("u_encoder.", "encoder, triggers, supervision"),
    ("u_supervisor.", "encoder, triggers, supervision"),
]


def unit_of(name):
    for key, unit in UNITS:
        if key in name or name.startswith(key):
            return unit
    return "register fanout and other"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_table.py NETLIST.json")
    netlist = json.load(open(sys.argv[1]))
    top = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("unit_table: no single top module in the netlist")
    counts = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    for name, cell in top[0]["cells"].items():
        if cell["type"] in KINDS:
            counts[unit_of(name)][cell["type"]] += 1
        else:
            unknown[cell["type"]] += 1
    print("| Unit | LUT4 | CCU2C | FF | LUT RAM | EBR | MULT | LUT-equivalent | Estimate LUTs | Estimate EBR | Estimate MULT |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for unit in list(ESTIMATES) + ["configuration flash access", "register fanout and other"]:
        c = counts.get(unit, collections.Counter())
        total.update(c)
        lut_equivalent = c["LUT4"] + 2 * c["CCU2C"] + 4 * c["TRELLIS_DPR16X4"]
        estimate = ESTIMATES.get(unit, ("", "", "", ""))
        print(f"| {unit} | {c['LUT4']} | {c['CCU2C']} | {c['TRELLIS_FF']} | {c['TRELLIS_DPR16X4']} | "
              f"{c['DP16KD']} | {c['MULT18X18D']} | {lut_equivalent} | {estimate[1]} | {estimate[2]} | {estimate[3]} |")
    lut_equivalent = total["LUT4"] + 2 * total["CCU2C"] + 4 * total["TRELLIS_DPR16X4"]
    print(f"| total | {total['LUT4']} | {total['CCU2C']} | {total['TRELLIS_FF']} | {total['TRELLIS_DPR16X4']} | "
          f"{total['DP16KD']} | {total['MULT18X18D']} | {lut_equivalent} | 51800 | 110 | 108 |")
    print()
    print("Other cells: " + ", ".join(f"{k} {v}" for k, v in sorted(unknown.items())))


if __name__ == "__main__":
    main()
