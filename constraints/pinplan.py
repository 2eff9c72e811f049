#!/usr/bin/env python3
"""Writes constraints/rmc_top.lpf from the bank plan and the Trellis iodb.

The LPF is a generated file: edit this script and run `make pins`, never the
LPF itself.
"""
import argparse
import json
import os
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"


def trellis_iodb():
    roots = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
             "/usr/share/trellis/database"]
    for root in roots:
        path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
        if root and os.path.exists(path):
            return path
    sys.exit("pinplan: Trellis iodb.json not found (set TRELLIS_DB)")


def load_pins():
    with open(trellis_iodb()) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, loc in iodb["packages"][PACKAGE].items():
        info = meta.get((loc["row"], loc["col"], loc["pio"]))
        if info is None:
            continue
        pins[name] = dict(bank=info["bank"], row=loc["row"], col=loc["col"], pio=loc["pio"],
                          function=info.get("function", ""))
    return pins


COMPLEMENT = {"A": "B", "C": "D"}


def pair_partner(pins, name):
    pin = pins[name]
    want = COMPLEMENT[pin["pio"]]
    for other, info in pins.items():
        if (info["row"], info["col"], info["pio"]) == (pin["row"], pin["col"], want):
            return other
    return None


def free_true_pins(pins, bank, used, near_row):
    # true legs of plain pairs, nearest to the clock first
    found = []
    for name, info in pins.items():
        if info["bank"] != bank or info["pio"] not in COMPLEMENT or name in used:
            continue
        partner = pair_partner(pins, name)
        if partner is None or partner in used:
            continue
        if info["function"] or pins[partner]["function"]:
            continue
        found.append((abs(info["row"] - near_row), info["row"], info["pio"], name))
    return [f[3] for f in sorted(found)]


def free_single_pins(pins, bank, used, start_row=None):
    found = []
    for name, info in pins.items():
        if info["bank"] != bank or name in used or info["function"]:
            continue
        key = info["col"] if bank in (0, 1, 4) else info["row"]
        if start_row is not None:
            key = (abs(key - start_row))
        found.append((key, info["pio"], name))
    return [f[2] for f in sorted(found)]


def pin_by_function(pins, function):
    for name, info in pins.items():
        if info["function"] == function:
            return name
    sys.exit(f"pinplan: no pin with function {function}")


def build(pins):
    used = set()
    groups = []

    def take(port, pin, iotype, extra=""):
        if pin in used:
            sys.exit(f"pinplan: pin {pin} used twice")
        used.add(pin)
        if pins[pin]["pio"] in COMPLEMENT and iotype == "LVDS":
            used.add(pair_partner(pins, pin))
        groups[-1][1].append((port, pin, iotype, extra))

    cameras = [(7, "PCLKT7_1"), (7, "PCLKT7_0"), (2, "PCLKT2_1"), (2, "PCLKT2_0")]
    for index, (bank, clock_function) in enumerate(cameras):
        groups.append((f"camera {index}, bank {bank}, LVDS25 with 100 ohm termination", []))
        clock_pin = pin_by_function(pins, clock_function)
        take(f"cam_clk_p[{index}]", clock_pin, "LVDS", "DIFFRESISTOR=100")
        lanes = free_true_pins(pins, bank, used, pins[clock_pin]["row"])[:8]
        for lane, pin in enumerate(lanes):
            take(f"cam_data_p[{8 * index + lane}]", pin, "LVDS", "DIFFRESISTOR=100")

    groups.append(("RGMII and MDIO, bank 6, 2.5 V", []))
    take("rgmii_rxc", pin_by_function(pins, "PCLKT6_1"), "LVCMOS25")
    used.add(pin_by_function(pins, "PCLKC6_1"))
    rgmii = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{i}]" for i in range(4)] + \
        ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{i}]" for i in range(4)] + \
        ["mdc", "mdio", "phy_reset_n"]
    spare = free_single_pins(pins, 6, used, start_row=80)
    for port, pin in zip(rgmii, spare):
        drive = "" if port.startswith("rgmii_rx") else "SLEWRATE=FAST"
        take(port, pin, "LVCMOS25", drive)

    groups.append(("SDRAM data, bank 0, 3.3 V", []))
    spare = free_single_pins(pins, 0, used)
    data = [f"sdram_dq[{i}]" for i in range(32)] + [f"sdram_dqm[{i}]" for i in range(4)]
    for port, pin in zip(data, spare):
        take(port, pin, "LVCMOS33", "SLEWRATE=FAST")

    groups.append(("reference clock, bank 1", []))
    take("ref_clk", pin_by_function(pins, "PCLKT1_0"), "LVCMOS33")

    groups.append(("SDRAM command and address, bank 1, 3.3 V", []))
    spare = free_single_pins(pins, 1, used)
    command = ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
               "sdram_we_n", "sdram_ba[0]", "sdram_ba[1]"] + [f"sdram_a[{i}]" for i in range(13)]
    for port, pin in zip(command, spare):
        take(port, pin, "LVCMOS33", "SLEWRATE=FAST")

    groups.append(("encoders, triggers, reset, PROGRAMN and LEDs, bank 1, 3.3 V", []))
    spare = free_single_pins(pins, 1, used)
    misc = [f"enc_a[{i}]" for i in range(2)] + [f"enc_b[{i}]" for i in range(2)] + \
        [f"enc_z[{i}]" for i in range(2)] + [f"trigger[{i}]" for i in range(4)] + \
        ["reset_n", "programn"] + [f"led[{i}]" for i in range(4)]
    for port, pin in zip(misc, spare):
        extra = "PULLMODE=UP" if port in ("reset_n", "programn") else ""
        take(port, pin, "LVCMOS33", extra)

    groups.append(("configuration flash, bank 8, 3.3 V, clock through USRMCLK", []))
    flash = [("flash_cs_n", "HOLDN/DI/BUSY/CSSPIN/CEN"), ("flash_io[0]", "D0/MOSI/IO0"),
             ("flash_io[1]", "D1/MISO/IO1"), ("flash_io[2]", "D2/IO2"), ("flash_io[3]", "D3/IO3")]
    for port, function in flash:
        take(port, pin_by_function(pins, function), "LVCMOS33")
    return groups


CLOCKS = [
    ("ref_clk", 25.0),
    ("cam_clk_p[0]", 280.0), ("cam_clk_p[1]", 280.0),
    ("cam_clk_p[2]", 280.0), ("cam_clk_p[3]", 280.0),
    ("rgmii_rxc", 125.0),
]


def write_lpf(groups, path):
    lines = ["# generated by constraints/pinplan.py from the Trellis iodb, do not edit",
             "",
             "SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=OFF MASTER_SPI_PORT=DISABLE "
             "SLAVE_SPI_PORT=DISABLE;",
             "",
             "# clocks"]
    for port, mhz in CLOCKS:
        lines.append(f'FREQUENCY PORT "{port}" {mhz} MHz;')
    for title, entries in groups:
        lines += ["", f"# {title}"]
        for port, pin, iotype, extra in entries:
            lines.append(f'LOCATE COMP "{port}" SITE "{pin}";')
            attrs = f"IO_TYPE={iotype}" + (f" {extra}" if extra else "")
            lines.append(f'IOBUF PORT "{port}" {attrs};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "rmc_top.lpf"))
    args = parser.parse_args()
    write_lpf(build(load_pins()), args.out)


if __name__ == "__main__":
    main()
