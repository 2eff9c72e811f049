#!/usr/bin/env python3
import json
import sys
from collections import Counter


def is_carry_maker(cell):
    # first CCU2C of a chain from flow/carry_map.v: its lower half has
    # propagate 0 and makes the carry-in itself
    connections = cell["connections"]
    init = cell["parameters"].get("INIT0", "")
    return (connections.get("CIN") in (["0"], ["1"])
            and set(init) <= {"0", "1"} and int(init, 2) in (0x0000, 0x000F)
            and connections.get("A0") == ["0"] and connections.get("B0") == ["0"]
            and connections.get("C0") == ["1"] and connections.get("D0") == ["1"])


def trim(netlist):
    removed = opened = 0
    for module in netlist["modules"].values():
        cells = module.get("cells", {})
        readers = Counter()
        for cell in cells.values():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    readers.update(bit for bit in bits if isinstance(bit, int))
        for port in module.get("ports", {}).values():
            if port["direction"] != "input":
                readers.update(bit for bit in port["bits"] if isinstance(bit, int))

        # nextpnr-ecp5 gives every carry chain whose last COUT is connected a
        # feed-out cell, even when nothing reads that net
        for cell in cells.values():
            if cell["type"] != "CCU2C":
                continue
            bits = cell["connections"].get("COUT", [])
            if len(bits) == 1 and isinstance(bits[0], int) and readers[bits[0]] == 0:
                cell["connections"]["COUT"] = ["x"]
                removed += 1

            # and a feed-in cell to every chain whose CIN is a net, even a
            # constant one, so the carry maker's CIN is left open
            if is_carry_maker(cell):
                cell["connections"]["CIN"] = ["x"]
                opened += 1
    return removed, opened


def main(source, target):
    with open(source) as handle:
        netlist = json.load(handle)
    removed, opened = trim(netlist)
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print(f"trim_carry: {removed} unread carry outputs cut, {opened} chain inputs opened")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: trim_carry.py NETLIST_IN NETLIST_OUT")
    sys.exit(main(sys.argv[1], sys.argv[2]))
