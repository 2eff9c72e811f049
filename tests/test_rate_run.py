import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from rate_run import assess, make_case  # noqa: E402

LOG = """tb: camera {camera} sent 12 lines, 0 skip, 0 lost while unplugged, at 100.000 us
tb: report pixel camera={camera} lines=10 valid_cycles=5120 cycles=6667 busy=0.7680 longest_line_cycles=512
"""


def finished_run(tmp_path, latency_us=12.5, passed=10, equal="28 equal, 0 different or unreadable"):
    """a folder and log as a run of four cameras with one result each leaves them"""
    for camera in range(4):
        (tmp_path / f"expect_pix_cam{camera}.txt").write_text("line\n" * 10)
        (tmp_path / f"expect_res_cam{camera}.txt").write_text("00\n")
    text = "".join(LOG.format(camera=camera).replace("lines=10", f"lines={passed}")
                   for camera in range(4))
    text += "".join(f"tb: latency camera {camera} line 0025 to result frame end "
                    f"{latency_us:.3f} us\n" for camera in range(4))
    return text + equal + "\n"


def test_a_clean_run_passes(tmp_path):
    failures, rows, latencies, _, _ = assess({}, tmp_path, finished_run(tmp_path))
    assert failures == []
    assert rows[0] == (0, 12, 10, 10, 0, 0.768, 512) and len(latencies) == 4


def test_a_lost_line_a_late_result_and_a_difference_fail(tmp_path):
    failures = assess({}, tmp_path, finished_run(tmp_path, passed=9))[0]
    assert "camera 0: 1 lines lost" in failures
    failures = assess({}, tmp_path, finished_run(tmp_path, latency_us=1000.5))[0]
    assert any(f.startswith("results later than 1000.0 us") for f in failures)
    failures = assess({}, tmp_path, finished_run(tmp_path, equal="27 equal, 1 different or "
                                                                  "unreadable"))[0]
    assert "the comparison with the model failed or did not run" in failures


def test_a_log_without_its_reports_fails(tmp_path):
    text = finished_run(tmp_path)
    failures = assess({}, tmp_path, "\n".join(line for line in text.splitlines()
                                              if "report pixel camera=2" not in line
                                              and "latency camera 3" not in line))[0]
    assert "camera 2: no pixel or line report in the log" in failures
    assert "3 latencies for 4 results" in failures
    assert assess({}, tmp_path, "")[0]


def test_capture_reads_never_meet_a_window_start_or_end():
    case, repeats = make_case(ROOT / "tests" / "cases" / "rate_full.json", 4)
    length = case["strip"]["repeat_length"]
    assert repeats == 4 and case["lines"] == 4 * length
    reads = [entry for entry in case["bus_during"] if entry["check"] == "chunk_request"]
    assert len(reads) == 12
    # a window is written from the first lines of its repeat for 2,048 lines
    events = (4, 4 + 2048)
    for entry in reads:
        start = entry["trigger"] % length
        assert not any(start - 10 <= event <= start + 1170 + 10 for event in events), entry
    assert sum(1 for entry in reads if entry["trigger"] % length < 2048) == 3
    json.dumps(case)
