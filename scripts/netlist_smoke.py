#!/usr/bin/env python3
"""Simulate the synthesized netlist under the top-level testbench and compare it with the model,
once as synthesized and once with one LUT inverted, which must fail."""
import argparse
import json
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# the smoke case, a capture case that writes and reads the SDRAM, the field
# upgrade case, which reads the flash through the input pad of flash_io[1], and
# a spot mark tracked on plane 4 of every camera
CASES = [ROOT / "tests" / "cases" / "netlist_smoke.json",
         ROOT / "tests" / "cases" / "cap_readback.json",
         ROOT / "tests" / "cases" / "flash_upgrade.json",
         ROOT / "tests" / "cases" / "spot_tracked.json"]
PLANT_LUT = "u_eth.u_rx.crc_next_LUT4_Z"
TB_SOURCES = ["tb_pkg.sv", "link_driver.sv", "encoder_driver.sv", "rgmii_rx_driver.sv",
              "rgmii_tx_monitor.sv", "sdram_model.sv", "qspi_flash_model.sv",
              "phy_mdio_model.sv", "tb_top.sv"]
MODELS = ["ecp5_cells.v", "DP16KD.v", "MULT18X18D.v", "PLANTED_LUT4.v"]
# what a netlist run can compare: the pins, the memory, flash and PHY models and their reports
COMPARED = "tx,mdio,flash,reports"
MODEL_REPORTS = ("sdram", "flash", "mdio")
RESULT = b"\x52\x4d\x01\x10"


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
    with the named LUT4 made a PLANTED_LUT4, which inverts its table on +plant_lut."""
    netlist = json.loads(source.read_text())
    cells = {name: entry for module in netlist["modules"].values()
             for name, entry in module.get("cells", {}).items()}
    for entry in cells.values():
        directions = entry.get("port_directions", {})
        for port in [p for p, bits in entry["connections"].items()
                     if directions.get(p) == "output" and set(bits) == {"x"}]:
            del entry["connections"][port]
    if cell is not None:
        if cell not in cells or cells[cell]["type"] != "LUT4":
            raise SystemExit(f"netlist-smoke: no LUT4 named {cell}")
        cells[cell]["type"] = "PLANTED_LUT4"
    target.write_text(json.dumps(netlist))


def write_command(source, verilog):
    # flip-flops and carry cells are replaced by the bodies of the Yosys models and LUTs by
    # their table lookup, so that Verilator compiles one flat module rather than a class
    # for every cell setting
    return ["yosys", "-q", "-p", f"read_json {source}; techmap -autoproc -map "
            "+/ecp5/cells_sim.v -D NO_INCLUDES t:TRELLIS_FF t:CCU2C; techmap -map "
            f"{ROOT / 'tests' / 'netlist' / 'lut_map.v'} t:LUT4 t:LUT2; opt_clean; "
            f"write_verilog -noattr {verilog}"]


def build(args, log):
    source = args.build / "netlist.json"
    prepare(args.netlist.resolve(), source, args.plant_lut)
    verilog = args.build / "rmc_top_netlist.v"
    if run(write_command(source, verilog), log, 3600) != 0:
        return "the netlist was not written"
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                            text=True).stdout.strip()
    models = [ROOT / "tests" / "netlist" / name for name in MODELS]
    primitives = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    bench = [ROOT / "tb" / name for name in TB_SOURCES]
    simulator = args.build / "tb" / "tb_top"
    if simulator.exists():
        simulator.unlink()
    # the generated code is several hundred megabytes, which -Os takes hours to compile
    code = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-DRMC_NETLIST", f"-I{datdir}/ecp5", "-j", str(args.jobs),
                "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                "--top-module", "tb_top", "-Mdir", str(args.build / "tb"), "-o", "tb_top",
                *map(str, models), f"{datdir}/simcells.v", *map(str, primitives), str(verilog),
                *map(str, bench)], log, 6 * 3600)
    if code != 0 or not simulator.exists():
        return "the testbench did not build"
    return None


def simulate(args, simulator, case, name, plusargs):
    """Start one run of a case in its own folder; returns the folder, log and process."""
    folder = args.build / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir()
    log = folder / "run.log"
    log.write_text("")
    # the netlist carries the build identifier that synthesis gave it
    build_id = args.netlist.parent / "build_id"
    model = [sys.executable, "-m", "model.run", str(case.resolve()), str(folder)]
    if build_id.exists():
        model += ["--build-id", build_id.read_text().strip()]
    if run(model, log, 1800) != 0:
        return folder, log, None
    settings = json.loads(case.read_text())
    limit_us = 3000 + 2.0e6 * int(settings["lines"]) / float(settings["line_rate"]) + 200 * len(
        (folder / "rx_frames.hex").read_text().splitlines())
    command = [str(simulator), f"+case={folder}", f"+limit_us={limit_us:.0f}", *plusargs]
    out = open(log, "a")
    out.write("$ " + " ".join(command) + "\n")
    out.flush()
    return folder, log, subprocess.Popen(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)


def finish(folder, log, process, started, timeout):
    if process is None:
        return ["the model did not run"], 0.0
    try:
        simulated = process.wait(timeout=max(1.0, timeout - (time.monotonic() - started)))
    except subprocess.TimeoutExpired:
        process.kill()
        simulated = -1
    elapsed = time.monotonic() - started
    compared = run([sys.executable, str(ROOT / "tests" / "compare.py"), str(folder),
                    "--only", COMPARED], log, 1800)
    text = log.read_text()
    failures = []
    if simulated != 0:
        failures.append(f"the simulation ended with code {simulated}")
    if compared != 0:
        failures.append("the comparison with the model failed")
    missing = [name for name in MODEL_REPORTS if f"tb: report {name} " not in text]
    if missing:
        failures.append(f"no report of the {', '.join(missing)} models")
    return failures, elapsed


def plane4_problems(case, folder):
    """A case with spot marks must expect a matched plane 4 mark in the results of every
    camera, because the netlist run sees plane 4 only in the result frames."""
    settings = json.loads(case.read_text())
    if not any(mark.get("ink") == "spot" for mark in settings["strip"]["layout"]):
        return []
    path = folder / "expect_tx.txt"
    if not path.is_file():
        return ["no expect_tx.txt to show plane 4"]
    matched = set()
    for row in path.read_text().split():
        payload = bytes.fromhex(row)[42:]
        if payload[:4] == RESULT and len(payload) >= 80 and payload[76]:
            matched.add(payload[4])
    missing = sorted(set(range(4)) - matched)
    if missing:
        return [f"the model expects no matched plane 4 mark of cameras {missing}"]
    return []


def run_case(args, simulator, case, name, plusargs, started):
    # the time limit counts from the first run, the time reported from this run's start
    own_start = time.monotonic()
    folder, log, process = simulate(args, simulator, case, name, plusargs)
    failures, _ = finish(folder, log, process, started, args.timeout)
    if process is not None:
        failures += plane4_problems(case, folder)
    return folder, log, failures, time.monotonic() - own_start


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "synth" / "rmc_top.json")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "smoke")
    parser.add_argument("--case", type=Path, action="append",
                        help="case to run, more than once for several; the planted run takes "
                             "the first; default the smoke case, cap_readback, flash_upgrade and "
                             "spot_tracked")
    parser.add_argument("--plant-lut", default=PLANT_LUT,
                        help="LUT4 that the planted run inverts")
    parser.add_argument("--no-build", action="store_true",
                        help="run the testbench already built in the build folder")
    parser.add_argument("--no-plant", action="store_true", help="skip the planted run")
    parser.add_argument("--jobs", type=int, default=4,
                        help="compile jobs of the build, and runs at once")
    parser.add_argument("--timeout", type=float, default=6 * 3600.0)
    args = parser.parse_args(argv)
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    log = args.build / "build.log"

    simulator = args.build / "tb" / "tb_top"
    if not args.no_build:
        if not args.netlist.exists():
            print(f"netlist-smoke: FAIL, no netlist at {args.netlist}; run make synth")
            return 1
        log.write_text("")
        started = time.monotonic()
        problem = build(args, log)
        print(f"netlist-smoke: build {time.monotonic() - started:.0f} s")
        if problem:
            print(f"netlist-smoke: FAIL, {problem}, see {log}")
            return 1
    elif not simulator.exists():
        print(f"netlist-smoke: FAIL, no testbench at {simulator}")
        return 1

    started = time.monotonic()
    cases = args.case or CASES
    runs = [(case, case.stem, []) for case in cases]
    if not args.no_plant:
        runs.append((cases[0], "planted", ["+plant_lut"]))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_case, args, simulator, case,
                                     f"{case.stem}_planted" if name == "planted" else name,
                                     plusargs, started)
                   for case, name, plusargs in runs}
        outcome = {name: future.result() for name, future in futures.items()}

    for name, (_, log_path, _, elapsed) in outcome.items():
        for line in log_path.read_text().splitlines():
            if line.startswith(("tb: report", "tb: done", "tb: error", "DIFF", "- Verilator")) \
                    or line.endswith("equal") or "different or unreadable" in line:
                print(f"{name}: {line}")
        print(f"netlist-smoke: {name} run {elapsed:.0f} s, see {log_path}")

    failures = [f"{name}: {failure}" for name, result in outcome.items()
                if name != "planted" for failure in result[2]]
    if "planted" in outcome:
        planted = outcome["planted"][2]
        # the planted netlist must run to its end and then differ from the model
        if planted != ["the comparison with the model failed"]:
            failures.append(f"planted: {args.plant_lut} inverted gave {planted or 'a pass'}")
        else:
            print(f"netlist-smoke: the run with {args.plant_lut} inverted fails the "
                  "comparison, as it must")
    for failure in failures:
        print(f"netlist-smoke: FAIL, {failure}")
    if not failures:
        print("netlist-smoke: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
