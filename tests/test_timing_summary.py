import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = [sys.executable, str(ROOT / "scripts" / "timing_summary.py")]

LOG = """Info:     promoting clock net pix_clk to global network
Info:     promoting clock net obj_clk to global network
Info:     routing clock net $glbnet$pix_clk using global 6
{obj}Info: Max frequency for clock '$glbnet$pix_clk': 140.00 MHz (PASS at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$pix_clk': {pix:.2f} MHz ({verdict} at 100.00 MHz)
{hold}
"""

HOLD = "Info: 3 Hold/min time violations (showing 10 worst paths):"


def run(tmp_path, pix=112.0, hold="", log=True, obj_global=True):
    folder = tmp_path / "seed1"
    folder.mkdir()
    report = {"fmax": {"$glbnet$pix_clk": {"achieved": pix, "constraint": 100.0}}}
    (folder / "report.json").write_text(json.dumps(report))
    if log:
        verdict = "PASS" if pix >= 100 else "FAIL"
        (folder / "nextpnr.log").write_text(LOG.format(
            pix=pix, verdict=verdict, hold=hold,
            obj="Info:     routing clock net $glbnet$obj_clk using global 7\n" if obj_global else ""))
    return subprocess.run(CHECK + [str(folder)], capture_output=True, text=True)


def test_clocks_met_without_hold_violations_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "| seed1 | hold | | 0 violations | pass |" in result.stdout


def test_missed_clock_fails(tmp_path):
    assert run(tmp_path, pix=93.0).returncode != 0


def test_hold_violation_fails(tmp_path):
    result = run(tmp_path, hold=HOLD)
    assert result.returncode != 0 and "3 hold violations" in result.stdout


def test_run_without_routed_report_fails(tmp_path):
    result = run(tmp_path, log=False)
    assert result.returncode != 0


def test_clock_left_off_the_globals_fails(tmp_path):
    result = run(tmp_path, obj_global=False)
    assert result.returncode != 0 and "obj_clk was promoted but not routed" in result.stdout
