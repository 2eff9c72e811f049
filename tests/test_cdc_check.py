import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = [sys.executable, str(ROOT / "scripts" / "check_cdc.py")]

NET = {"pix_clk": "posedge $glbnet$pix_clk", "obj_clk": "posedge $glbnet$obj_clk",
       "sys_clk": "posedge $glbnet$sys_clk", "eth_rx_clk": "posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN",
       "pins": "<async>"}
NET |= {f"cam_clk[{i}]": f"posedge $glbnet$gen_camera[{i}].u_link.cam_clk" for i in range(4)}

# the crossings of the routed seed 1 run of 5f0118e
ROUTED = [("pins", "obj_clk", 7.26), ("pins", "pix_clk", 8.58), ("pins", "eth_rx_clk", 7.14),
          ("pins", "sys_clk", 6.84), ("cam_clk[0]", "pix_clk", 2.07), ("cam_clk[1]", "pix_clk", 1.73),
          ("cam_clk[2]", "pix_clk", 2.66), ("cam_clk[3]", "pix_clk", 1.62), ("obj_clk", "pix_clk", 1.63),
          ("obj_clk", "sys_clk", 1.98), ("pix_clk", "pins", 9.90), ("pix_clk", "cam_clk[0]", 1.81),
          ("pix_clk", "cam_clk[1]", 2.07), ("pix_clk", "cam_clk[2]", 1.77), ("pix_clk", "cam_clk[3]", 2.02),
          ("pix_clk", "obj_clk", 1.87), ("pix_clk", "sys_clk", 1.91), ("eth_rx_clk", "sys_clk", 1.15),
          ("sys_clk", "pins", 6.03), ("sys_clk", "obj_clk", 5.50), ("sys_clk", "pix_clk", 5.76),
          ("sys_clk", "eth_rx_clk", 1.47)]


def log(crossings=ROUTED, routed=True):
    lines = ["Info: Max delay posedge $glbnet$pix_clk -> posedge $glbnet$obj_clk : 19.50 ns"]
    if routed:
        lines.append("Info: Routing complete.")
    lines += [f"Info: Max delay {NET[a]:<45} -> {NET[b]:<45}: {delay:.2f} ns" for a, b, delay in crossings]
    return "\n".join(lines) + "\n"


def replace(crossings, source, target, delay):
    return [(a, b, delay if (a, b) == (source, target) else d) for a, b, d in crossings]


def run(tmp_path, text):
    path = tmp_path / "nextpnr.log"
    path.write_text(text)
    return subprocess.run(CHECK + [str(path)], capture_output=True, text=True)


def test_crossings_within_bounds_pass(tmp_path):
    result = run(tmp_path, log())
    assert result.returncode == 0, result.stdout
    assert "cdc: cam_clk[2] -> pix_clk: 2.66 ns, bound 7.14 ns, ok" in result.stdout
    assert "cdc: pins -> pix_clk: 8.58 ns, not bounded (pin or reset)" in result.stdout


def test_crossing_over_the_shorter_period_fails(tmp_path):
    result = run(tmp_path, log(replace(ROUTED, "cam_clk[2]", "pix_clk", 7.50)))
    assert result.returncode != 0 and "OVER" in result.stdout


def test_unknown_clock_fails(tmp_path):
    result = run(tmp_path, log().replace("$glbnet$sys_clk", "$glbnet$mystery_clk"))
    assert result.returncode != 0 and "unknown clock" in result.stdout


def test_crossing_outside_the_plan_fails(tmp_path):
    result = run(tmp_path, log(ROUTED + [("obj_clk", "cam_clk[1]", 1.20)]))
    assert result.returncode != 0
    assert "obj_clk -> cam_clk[1] is not a crossing of the clock plan" in result.stdout


def test_planned_crossing_missing_from_the_report_fails(tmp_path):
    crossings = [c for c in ROUTED if c[:2] != ("eth_rx_clk", "sys_clk")]
    result = run(tmp_path, log(crossings))
    assert result.returncode != 0 and "eth_rx_clk -> sys_clk of the clock plan is missing" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, log() + "Info: Max delay posedge $glbnet$pix_clk -> somewhere\n")
    assert result.returncode != 0 and "unparsed line" in result.stdout


def test_log_without_crossings_fails(tmp_path):
    assert run(tmp_path, "Info: Routing complete.\n").returncode != 0


def test_log_of_an_unrouted_run_fails(tmp_path):
    assert run(tmp_path, log(routed=False)).returncode != 0


def seeds(tmp_path, logs):
    """One folder per seed with the given log text, None for a seed stopped at its limit."""
    paths = []
    for seed, text in enumerate(logs, start=1):
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        if text is None:
            (folder / "nextpnr.log").write_text("Info: Placed 65069 cells\nInfo: Routing..\n")
            (folder / "unfinished").write_text("nextpnr-ecp5 ended with status 124\n")
        else:
            (folder / "nextpnr.log").write_text(text)
        paths.append(str(folder / "nextpnr.log"))
    return paths


def judge(paths, committed="seed1"):
    return subprocess.run(CHECK + ["--committed", committed] + paths, capture_output=True, text=True)


def test_seed_that_did_not_finish_is_reported_and_the_set_passes(tmp_path):
    result = judge(seeds(tmp_path, [log(), log(), None, log()]))
    assert result.returncode == 0, result.stdout
    assert "seed3/nextpnr.log: not finished, nextpnr-ecp5 ended with status 124" in result.stdout
    assert "runs that did not finish: seed3" in result.stdout
    assert "cdc: PASS" in result.stdout


def test_committed_seed_that_did_not_finish_fails(tmp_path):
    result = judge(seeds(tmp_path, [None, log(), log(), log()]))
    assert result.returncode != 0 and "runs that did not finish: seed1" in result.stdout


def test_no_other_seed_finished_fails(tmp_path):
    result = judge(seeds(tmp_path, [log(), None, None, None]))
    assert result.returncode != 0 and "cdc: FAIL" in result.stdout


def test_finished_seed_over_its_bound_fails_the_set(tmp_path):
    over = log(replace(ROUTED, "cam_clk[2]", "pix_clk", 7.50))
    result = judge(seeds(tmp_path, [log(), log(), over, None]))
    assert result.returncode != 0 and "runs that failed: seed3" in result.stdout


def test_missing_log_is_not_finished(tmp_path):
    paths = seeds(tmp_path, [log(), log()])
    paths.append(str(tmp_path / "seed3" / "nextpnr.log"))
    result = judge(paths)
    assert result.returncode == 0, result.stdout
    assert "seed3/nextpnr.log: not finished, no log" in result.stdout
    plain = subprocess.run(CHECK + paths, capture_output=True, text=True)
    assert plain.returncode != 0 and "Traceback" not in plain.stderr


def test_seed_that_routed_and_stopped_on_a_timing_miss_is_checked(tmp_path):
    missed = log() + "ERROR: Max frequency for clock '$glbnet$sys_clk': 112.38 MHz (FAIL at 125.00 MHz)\n"
    paths = seeds(tmp_path, [missed, log()])
    (tmp_path / "seed1" / "unfinished").write_text("nextpnr-ecp5 ended with status 1\n")
    result = judge(paths)
    assert result.returncode == 0, result.stdout
    assert "runs that passed: seed1, seed2" in result.stdout
    # the same stop before routing ended is still not finished
    (tmp_path / "seed1" / "nextpnr.log").write_text(log(routed=False) + missed.splitlines()[-1] + "\n")
    result = judge(paths)
    assert "runs that did not finish: seed1" in result.stdout
