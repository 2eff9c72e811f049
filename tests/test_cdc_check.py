import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = [sys.executable, str(ROOT / "scripts" / "check_cdc.py")]

ROUTED = """Info: Max delay posedge $glbnet$pix_clk -> posedge $glbnet$obj_clk : 9.50 ns
Info: Routing complete.
Info: Max delay posedge $glbnet$gen_camera[0].u_link.cam_clk -> posedge $glbnet$pix_clk : {cam} ns
Info: Max delay posedge $glbnet$sys_clk -> posedge $glbnet$obj_clk : 6.68 ns
Info: Max delay <async> -> posedge $glbnet$pix_clk : 7.90 ns
"""


def run(tmp_path, text):
    log = tmp_path / "nextpnr.log"
    log.write_text(text)
    return subprocess.run(CHECK + [str(log)], capture_output=True, text=True)


def test_crossings_within_bounds_pass(tmp_path):
    result = run(tmp_path, ROUTED.format(cam="2.66"))
    assert result.returncode == 0, result.stdout


def test_crossing_over_the_shorter_period_fails(tmp_path):
    result = run(tmp_path, ROUTED.format(cam="7.50"))
    assert result.returncode != 0 and "OVER" in result.stdout


def test_unknown_clock_fails(tmp_path):
    result = run(tmp_path, ROUTED.format(cam="2.66").replace("sys_clk", "mystery_clk"))
    assert result.returncode != 0


def test_log_without_crossings_fails(tmp_path):
    assert run(tmp_path, "Info: Routing complete.\n").returncode != 0


def test_log_of_an_unrouted_run_fails(tmp_path):
    text = ROUTED.format(cam="2.66").replace("Info: Routing complete.\n", "")
    assert run(tmp_path, text).returncode != 0
