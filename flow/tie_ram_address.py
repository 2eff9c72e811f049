#!/usr/bin/env python3
"""Move the constant address bits of shallow LUT RAMs off the constant net.

Yosys maps a LUT RAM of 4 or 8 words to TRELLIS_DPR16X4 cells whose upper
write and read address bits are tied to 0. nextpnr-ecp5 routes every such pin
from the one constant driver of the device: 816 address bits in all, 3,264
LUT inputs, a net that crosses the whole device and was among the most
congested of the router2 map.

A bit that is the same constant on both the write and the read address is
given a copy of a live address bit instead, the same one on both ports. The
cell then stores logical word a at the word whose constant bit is replaced by
the copied bit; the map is one-to-one on the words that the constant allows,
and write and read use the same map, so every read returns what was written.
A defined initial value is moved to the new words; the words that no
logical word reaches are left undefined. A cell whose write and read
constants differ, or whose address bits are all constant, is left as it is.
"""
import json
import sys


def is_constant(bit):
    return bit in ("0", "1")


def remap_init(init, constant, copies):
    # INITVAL is 64 characters, most significant first; word w is bits 4w..4w+3
    if set(init) <= {"x"}:
        return init
    old = init[::-1]
    new = ["x"] * 64
    for word in range(16):
        if any(((word >> bit) & 1) != value for bit, value in constant.items()):
            continue
        target = word
        for bit, source in copies.items():
            target = (target & ~(1 << bit)) | (((word >> source) & 1) << bit)
        for k in range(4):
            new[4 * target + k] = old[4 * word + k]
    return "".join(reversed(new))


def tie(netlist):
    moved = cells_changed = 0
    for module in netlist["modules"].values():
        for cell in module.get("cells", {}).values():
            if cell["type"] != "TRELLIS_DPR16X4":
                continue
            connections = cell["connections"]
            write, read = connections["WAD"], connections["RAD"]
            live = [i for i in range(4) if not is_constant(write[i]) and not is_constant(read[i])]
            constant = {i: int(write[i]) for i in range(4)
                        if is_constant(write[i]) and write[i] == read[i]}
            if not live or not constant:
                continue
            copies = {bit: live[k % len(live)] for k, bit in enumerate(sorted(constant))}
            init = cell["parameters"].get("INITVAL", "x" * 64)
            if len(init) != 64:
                raise ValueError(f"INITVAL of {len(init)} characters")
            cell["parameters"]["INITVAL"] = remap_init(init, constant, copies)
            write, read = list(write), list(read)
            for bit, source in copies.items():
                write[bit] = write[source]
                read[bit] = read[source]
                moved += 1
            connections["WAD"], connections["RAD"] = write, read
            cells_changed += 1
    return cells_changed, moved


def main(source, target):
    with open(source) as handle:
        netlist = json.load(handle)
    cells_changed, moved = tie(netlist)
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print(f"tie_ram_address: {moved} constant address bits of {cells_changed} LUT RAMs "
          f"moved to live bits")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: tie_ram_address.py NETLIST_IN NETLIST_OUT")
    sys.exit(main(sys.argv[1], sys.argv[2]))
