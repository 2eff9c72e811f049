import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "hold"
SUMMARY = [sys.executable, str(ROOT / "scripts" / "timing_summary.py")]
TOPS = ["single_clock", "late_capture", "late_launch", "pll_phase"]

pytestmark = pytest.mark.xdist_group("hold")


def place_and_route(top, folder):
    folder.mkdir()
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    cells = cells.stdout.strip() + "/ecp5/cells_bb.v"
    netlist = folder / f"{top}.json"
    subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p",
                    f"read_slang -v {cells} {CASES / 'lut4.sv'} {CASES / 'hold_cases.sv'} --top {top}; "
                    f"synth_ecp5 -nowidelut -top {top} -json {netlist}"],
                   check=True, capture_output=True)

    # allow-fail as in CI, so that the routed report is written whatever it finds
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--seed", "1",
                    "--json", str(netlist), "--lpf", str(CASES / "hold.lpf"), "--timing-allow-fail",
                    "--report", str(folder / "report.json"), "-l", str(folder / "nextpnr.log")],
                   check=True, capture_output=True, timeout=300)
    return folder


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    base = tmp_path_factory.mktemp("hold")
    return {top: place_and_route(top, base / top) for top in TOPS}


def summary(folder, *flags):
    return subprocess.run(SUMMARY + list(flags) + [str(folder)], capture_output=True, text=True)


def log(folder):
    return (folder / "nextpnr.log").read_text()


def test_single_clock_passes_with_pins_accepted(runs):
    result = summary(runs["single_clock"], "--hold-unchecked-pins")
    assert result.returncode == 0, result.stdout
    assert "| single_clock | hold | | 0 violations | pass |" in result.stdout


def test_pin_paths_fail_unless_accepted(runs):
    result = summary(runs["single_clock"])
    assert result.returncode != 0
    assert "hold clk$TRELLIS_IO_IN -> <async> not analysed" in result.stdout


def test_reported_hold_violation_fails(runs):
    # nextpnr reports this one, although the launch clock is the late one
    assert "1 Hold/min time violations" in log(runs["late_launch"])
    result = summary(runs["late_launch"], "--hold-unchecked-pins", "--hold-unchecked-crossings")
    assert result.returncode != 0
    assert "late_launch: 1 hold violations" in result.stdout


def test_late_capture_clock_fails_although_not_reported(runs):
    # the violation that silicon would have is missing from the log
    assert "Hold/min" not in log(runs["late_capture"])
    result = summary(runs["late_capture"], "--hold-unchecked-pins", "--hold-unchecked-crossings")
    assert result.returncode != 0
    assert "hold clk$TRELLIS_IO_IN -> late_clk[8] is analysed with the delay" in result.stdout


def test_pll_phase_fails_unless_crossings_accepted(runs):
    assert "Hold/min" not in log(runs["pll_phase"])
    result = summary(runs["pll_phase"], "--hold-unchecked-pins")
    assert result.returncode != 0
    assert "hold early_clk -> late_clk not analysed" in result.stdout

    result = summary(runs["pll_phase"], "--hold-unchecked-pins", "--hold-unchecked-crossings")
    assert result.returncode == 0, result.stdout
    assert "| pll_phase | hold early_clk -> late_clk | | not analysed | unchecked |" in result.stdout
