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


def run(tmp_path, pix=112.0, hold="", log=True, obj_global=True, name="seed1"):
    folder = tmp_path / name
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


CROSSING = """
Info: Critical path report for cross-domain path 'posedge $glbnet$pix_clk' -> 'posedge $glbnet$obj_clk':
Info:       type curr  total name
{clock_to_clock}Info:   clk-to-q  0.40  0.40 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.52  0.92 Net launch (5,2) -> (4,2)
Info: 0.40 ns logic, 0.52 ns routing

Info: Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$pix_clk':
Info:       type curr  total name
Info:     source  0.00  0.00 Source d$tr_io.O
Info: 0.00 ns logic, 0.83 ns routing
"""

DERIVED = "Info: clk-to-clk  1.44  1.44 Net  (5,2) -> (4,2)\n"


def test_unrelated_crossing_fails_unless_accepted(tmp_path):
    result = run(tmp_path, hold=CROSSING.format(clock_to_clock=""))
    assert result.returncode != 0 and "hold pix_clk -> obj_clk not analysed" in result.stdout
    assert "hold <async> -> pix_clk not analysed" in result.stdout


def test_accepted_crossings_and_pins_pass_as_unchecked(tmp_path):
    folder = tmp_path / "accepted"
    folder.mkdir()
    run(folder, hold=CROSSING.format(clock_to_clock=""))
    result = subprocess.run(CHECK + ["--hold-unchecked-crossings", "--hold-unchecked-pins",
                                     str(folder / "seed1")], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "| seed1 | hold pix_clk -> obj_clk | | not analysed | unchecked |" in result.stdout


def test_clock_derived_through_logic_fails_even_when_accepted(tmp_path):
    folder = tmp_path / "derived"
    folder.mkdir()
    run(folder, hold=CROSSING.format(clock_to_clock=DERIVED))
    result = subprocess.run(CHECK + ["--hold-unchecked-crossings", "--hold-unchecked-pins",
                                     str(folder / "seed1")], capture_output=True, text=True)
    assert result.returncode != 0 and "wrong sign" in result.stdout


def test_related_pair_below_target_fails(tmp_path):
    line = ("Warning: Max frequency for  posedge late_clk[8]  -> posedge $glbnet$pix_clk: "
            "-694.44 MHz (FAIL at 25.00 MHz)")
    result = run(tmp_path, hold=line)
    assert result.returncode != 0 and "late_clk[8] -> pix_clk at -694.44 MHz" in result.stdout


def test_unparsed_hold_line_fails(tmp_path):
    result = run(tmp_path, hold="Info: several Hold/min time violations")
    assert result.returncode != 0 and "unparsed line" in result.stdout


def seeds(tmp_path, pix_by_seed, committed="seed1"):
    """Four seed folders with the given pix_clk figures, judged with --committed."""
    folders = []
    for seed, pix in enumerate(pix_by_seed, start=1):
        run(tmp_path, pix=pix, name=f"seed{seed}")
        folders.append(str(tmp_path / f"seed{seed}"))
    return subprocess.run(CHECK + ["--committed", committed] + folders, capture_output=True, text=True)


def test_committed_seed_and_one_other_pass(tmp_path):
    result = seeds(tmp_path, [112.0, 93.0, 99.4, 105.0])
    assert result.returncode == 0, result.stdout
    assert "timing: seed2: $glbnet$pix_clk at 93.00 MHz, below 100.0" in result.stdout
    assert "runs that missed: seed2, seed3" in result.stdout
    assert "PASS, the committed run seed1 and 1 of the other 3" in result.stdout


def test_committed_seed_missing_a_clock_fails(tmp_path):
    result = seeds(tmp_path, [99.4, 112.0, 112.0, 112.0])
    assert result.returncode != 0
    assert "FAIL, the committed run seed1 missed and 3 of the other 3" in result.stdout


def test_committed_seed_alone_fails(tmp_path):
    result = seeds(tmp_path, [112.0, 93.0, 93.0, 93.0])
    assert result.returncode != 0
    assert "FAIL, the committed run seed1 met and 0 of the other 3" in result.stdout


def test_committed_seed_not_among_the_runs_fails(tmp_path):
    result = seeds(tmp_path, [112.0, 112.0], committed="seed5")
    assert result.returncode != 0 and "must be given" in result.stdout


def test_committed_seed_without_a_log_fails(tmp_path):
    seeds(tmp_path, [112.0, 112.0])
    (tmp_path / "seed1" / "nextpnr.log").unlink()
    result = subprocess.run(CHECK + ["--committed", "seed1", str(tmp_path / "seed1"), str(tmp_path / "seed2")],
                            capture_output=True, text=True)
    assert result.returncode != 0 and "runs that missed: seed1" in result.stdout


def stopped(folder, reason="nextpnr-ecp5 ended with status 124 (124 is the 9000 s limit)"):
    """A seed stopped at its time limit: a partial log and the reason, no report."""
    (folder / "report.json").unlink()
    (folder / "nextpnr.log").write_text("Info: Placed 65069 cells\nInfo: Routing..\n")
    (folder / "unfinished").write_text(reason + "\n")


def test_seed_that_did_not_finish_is_a_miss_and_the_set_still_passes(tmp_path):
    seeds(tmp_path, [112.0, 112.0, 112.0, 112.0])
    stopped(tmp_path / "seed3")
    folders = [str(tmp_path / f"seed{seed}") for seed in range(1, 5)]
    result = subprocess.run(CHECK + ["--committed", "seed1"] + folders, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "| seed3 | every clock | | not finished | FAIL |" in result.stdout
    assert "timing: seed3: not finished, nextpnr-ecp5 ended with status 124" in result.stdout
    assert "runs that missed: seed3; runs that did not finish: seed3" in result.stdout
    assert "PASS, the committed run seed1 and 2 of the other 3" in result.stdout


def test_committed_seed_that_did_not_finish_fails(tmp_path):
    seeds(tmp_path, [112.0, 112.0, 112.0, 112.0])
    stopped(tmp_path / "seed1")
    folders = [str(tmp_path / f"seed{seed}") for seed in range(1, 5)]
    result = subprocess.run(CHECK + ["--committed", "seed1"] + folders, capture_output=True, text=True)
    assert result.returncode != 0
    assert "runs that did not finish: seed1" in result.stdout
    assert "FAIL, the committed run seed1 missed and 3 of the other 3" in result.stdout


def test_only_the_committed_seed_finishing_fails(tmp_path):
    seeds(tmp_path, [112.0, 112.0, 112.0, 112.0])
    for seed in (2, 3, 4):
        stopped(tmp_path / f"seed{seed}")
    folders = [str(tmp_path / f"seed{seed}") for seed in range(1, 5)]
    result = subprocess.run(CHECK + ["--committed", "seed1"] + folders, capture_output=True, text=True)
    assert result.returncode != 0
    assert "runs that did not finish: seed2, seed3, seed4" in result.stdout


def test_seed_folder_never_written_is_not_finished(tmp_path):
    seeds(tmp_path, [112.0, 112.0])
    result = subprocess.run(CHECK + ["--committed", "seed1", str(tmp_path / "seed1"),
                                     str(tmp_path / "seed2"), str(tmp_path / "seed3")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "seed3: not finished, report.json or nextpnr.log missing" in result.stdout


def test_stale_report_beside_an_unfinished_marker_is_not_read(tmp_path):
    seeds(tmp_path, [112.0, 112.0])
    (tmp_path / "seed2" / "unfinished").write_text("nextpnr-ecp5 ended with status 1\n")
    result = subprocess.run(CHECK + ["--committed", "seed1", str(tmp_path / "seed1"),
                                     str(tmp_path / "seed2")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "seed2: not finished, nextpnr-ecp5 ended with status 1" in result.stdout


def test_seed_that_routed_and_stopped_on_a_timing_miss_is_reported_with_its_figures(tmp_path):
    seeds(tmp_path, [112.0, 112.0, 112.0])
    folder = tmp_path / "seed3"
    report = {"fmax": {"$glbnet$pix_clk": {"achieved": 96.6, "constraint": 100.0}}}
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "nextpnr.log").write_text(LOG.format(pix=96.6, verdict="FAIL", hold="", obj="")
                                        + "ERROR: Max frequency for clock '$glbnet$pix_clk': 96.60 MHz "
                                        "(FAIL at 100.00 MHz)\n")
    (folder / "unfinished").write_text("nextpnr-ecp5 ended with status 1\n")
    folders = [str(tmp_path / f"seed{seed}") for seed in range(1, 4)]
    result = subprocess.run(CHECK + ["--committed", "seed1"] + folders, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "| seed3 | pix_clk | 100.0 | 96.60 | FAIL |" in result.stdout
    assert "seed3: routed, nextpnr-ecp5 stopped on the timing miss" in result.stdout
    assert "runs that missed: seed3; runs that did not finish: none" in result.stdout


def test_clock_that_nextpnr_failed_at_its_rounded_target_is_a_miss(tmp_path):
    # report.json gives the achieved figure rounded to the target while the
    # log says FAIL, as for a path a few picoseconds over the period
    folder = tmp_path / "seed1"
    folder.mkdir()
    report = {"fmax": {"$glbnet$pix_clk": {"achieved": 100, "constraint": 100}}}
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "nextpnr.log").write_text(LOG.format(pix=100.0, verdict="FAIL", hold="", obj="")
                                        + "ERROR: Max frequency for clock                      "
                                        "'$glbnet$pix_clk': 100.00 MHz (FAIL at 100.00 MHz)\n")
    result = subprocess.run(CHECK + [str(folder)], capture_output=True, text=True)
    assert result.returncode != 0, result.stdout
    assert "| seed1 | pix_clk | 100.0 | 100.00 | FAIL |" in result.stdout
