#!/usr/bin/env python3
"""Largest fanouts of a netlist packed by nextpnr-ecp5 (--pack-only --write)."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("packed", help="JSON written by nextpnr --write")
    parser.add_argument("--top", type=int, default=20, help="nets to list")
    parser.add_argument("--min", type=int, help="list every net with at least this many sinks instead")
    parser.add_argument("--within", help="only nets whose driver cell or name starts with this")
    args = parser.parse_args()

    with open(args.packed) as handle:
        design = json.load(handle)
    modules = design.get("modules")
    if not modules or len(modules) != 1:
        sys.exit(f"{args.packed}: expected exactly one module")
    module = next(iter(modules.values()))
    cells = module.get("cells")
    netnames = module.get("netnames")
    if not cells or not netnames:
        sys.exit(f"{args.packed}: no cells or no nets")

    # sinks and driver per net bit
    sinks = {}
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"{args.packed}: cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] == "output":
                    driver[bit] = (name, f"{cell['type']}.{port}")
                else:
                    sinks[bit] = sinks.get(bit, 0) + 1

    # shortest visible name of each bit
    names = {}
    for name, net in netnames.items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            hidden = net.get("hide_name", 0)
            best = names.get(bit)
            if best is None or (best[0], len(best[1])) > (hidden, len(label)):
                names[bit] = (hidden, label)

    ranked = sorted(sinks.items(), key=lambda item: -item[1])
    if args.within:
        ranked = [(bit, number) for bit, number in ranked
                  if driver.get(bit, ("",))[0].startswith(args.within)
                  or names.get(bit, (0, ""))[1].startswith(args.within)]
    if not ranked:
        sys.exit(f"{args.packed}: no connections")
    for count, (bit, number) in enumerate(ranked):
        if (number < args.min) if args.min is not None else (count >= args.top):
            break
        name = names.get(bit, (0, f"bit {bit}"))[1]
        print(f"{number:6d}  {driver.get(bit, ('', 'port'))[1]:24s}  {name}")


if __name__ == "__main__":
    main()
