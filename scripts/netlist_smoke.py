#!/usr/bin/env python3
"""Simulate the synthesized netlist under the top-level testbench and compare it with the model."""
import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "smoke_basic.json"
TB_SOURCES = ["tb_pkg.sv", "link_driver.sv", "encoder_driver.sv", "rgmii_rx_driver.sv",
              "rgmii_tx_monitor.sv", "sdram_model.sv", "qspi_flash_model.sv",
              "phy_mdio_model.sv", "tb_top.sv"]
# what a netlist run can compare: the pins, the memory, flash and PHY models and their reports
COMPARED = "tx,mdio,flash,reports"
MODEL_REPORTS = ("sdram", "flash", "mdio")


def run(command, log, timeout, cwd=ROOT):
    with open(log, "a") as out:
        out.write("$ " + " ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"time-out after {timeout} s\n")
            return -1


def prepare(source, target, cell=None):
    """Copy the netlist for simulation, without the outputs that trim_carry left open, and
    with every bit of one LUT's truth table inverted when a cell is named."""
    netlist = json.loads(source.read_text())
    cells = {name: entry for module in netlist["modules"].values()
             for name, entry in module.get("cells", {}).items()}
    for entry in cells.values():
        directions = entry.get("port_directions", {})
        for port in [p for p, bits in entry["connections"].items()
                     if directions.get(p) == "output" and set(bits) == {"x"}]:
            del entry["connections"][port]
    change = None
    if cell is not None:
        if cell not in cells or cells[cell]["type"] != "LUT4":
            raise SystemExit(f"netlist-smoke: no LUT4 named {cell}")
        init = cells[cell]["parameters"]["INIT"]
        cells[cell]["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in init)
        change = (init, cells[cell]["parameters"]["INIT"])
    target.write_text(json.dumps(netlist))
    return change


def write_command(source, verilog):
    # LUTs, flip-flops and carry cells are replaced by the bodies of the Yosys models, so
    # that Verilator compiles one flat module rather than a class for every cell setting
    return ["yosys", "-q", "-p", f"read_json {source}; techmap -autoproc -map "
            "+/ecp5/cells_sim.v -D NO_INCLUDES t:LUT4 t:TRELLIS_FF t:CCU2C; opt_clean; "
            f"write_verilog -noattr {verilog}"]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "synth" / "rmc_top.json")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "smoke")
    parser.add_argument("--case", type=Path, default=CASE)
    parser.add_argument("--plant-lut", help="invert the truth table of this LUT4 first")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only when the simulation runs and the comparison fails")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=4 * 3600.0)
    args = parser.parse_args(argv)

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    log = build / "run.log"
    log.write_text("")
    if not args.netlist.exists():
        print(f"netlist-smoke: FAIL, no netlist at {args.netlist}; run make synth")
        return 1
    source = build / "netlist.json"
    change = prepare(args.netlist.resolve(), source, args.plant_lut)
    if change is not None:
        print(f"netlist-smoke: {args.plant_lut} INIT {change[0]} changed to {change[1]}")

    started = time.monotonic()
    verilog = build / "rmc_top_netlist.v"
    if run(write_command(source, verilog), log, 3600) != 0:
        print(f"netlist-smoke: FAIL, the netlist was not written, see {log}")
        return 1

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                            text=True).stdout.strip()
    models = [ROOT / "tests" / "netlist" / name
              for name in ("ecp5_cells.v", "DP16KD.v", "MULT18X18D.v")]
    primitives = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    bench = [ROOT / "tb" / name for name in TB_SOURCES]
    simulator = build / "tb" / "tb_top"
    if simulator.exists():
        simulator.unlink()
    code = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-DRMC_NETLIST", f"-I{datdir}/ecp5", "-j", str(args.jobs),
                "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                "--top-module", "tb_top", "-Mdir", str(build / "tb"), "-o", "tb_top",
                *map(str, models), f"{datdir}/simcells.v", *map(str, primitives), str(verilog),
                *map(str, bench)], log, 4 * 3600)
    built = time.monotonic() - started
    if code != 0 or not simulator.exists():
        print(f"netlist-smoke: FAIL, the testbench did not build, see {log}")
        return 1

    folder = build / "case"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir()
    if run([sys.executable, "-m", "model.run", str(args.case.resolve()), str(folder)],
           log, 1800) != 0:
        print(f"netlist-smoke: FAIL, the model did not run, see {log}")
        return 1
    settings = json.loads(args.case.read_text())
    limit_us = 3000 + 2.0e6 * int(settings["lines"]) / float(settings["line_rate"]) + 200 * len(
        (folder / "rx_frames.hex").read_text().splitlines())
    started = time.monotonic()
    simulated = run([str(simulator), f"+case={folder}", f"+limit_us={limit_us:.0f}"], log,
                    args.timeout)
    elapsed = time.monotonic() - started
    compared = run([sys.executable, str(ROOT / "tests" / "compare.py"), str(folder),
                    "--only", COMPARED], log, 1800)
    text = log.read_text()
    missing = [name for name in MODEL_REPORTS if f"tb: report {name} " not in text]

    for line in text.splitlines():
        if line.startswith(("tb: report", "tb: done", "tb: error", "DIFF", "- Verilator")) \
                or line.endswith("equal") or "different or unreadable" in line:
            print(line)
    print(f"netlist-smoke: build {built:.0f} s, simulation {elapsed:.0f} s")
    failures = []
    if simulated != 0:
        failures.append(f"the simulation ended with code {simulated}")
    if compared != 0:
        failures.append("the comparison with the model failed")
    if missing:
        failures.append(f"no report of the {', '.join(missing)} models")
    if args.expect_failure:
        # a planted netlist must run to its end and then differ from the model
        if simulated == 0 and compared == 1 and not missing:
            print("netlist-smoke: the planted netlist fails the comparison, as it must")
            return 0
        print("netlist-smoke: FAIL, the planted netlist "
              + ("passed the comparison" if not failures else "did not run to its comparison"))
        return 1
    for failure in failures:
        print(f"netlist-smoke: FAIL, {failure}")
    if not failures:
        print("netlist-smoke: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
