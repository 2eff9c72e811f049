import json
import sys
from pathlib import Path

import pytest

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
    failures, rows, latencies, _, _, _ = assess({}, tmp_path, finished_run(tmp_path))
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


def result(repeat, spot_matched, spot_expected=2):
    slots = b"".join(bytes(8) + bytes([2, 2, 0, 0]) for _ in range(4))
    slots += bytes(8) + bytes([spot_matched, spot_expected, 0, 0])
    return (b"\x52\x4d\x01\x10\x00\x01" + repeat.to_bytes(2, "big") + bytes(12) + slots).hex()


def test_plane_4_must_be_matched_in_every_result(tmp_path):
    case = json.loads((ROOT / "tests" / "cases" / "rate_full_spot.json").read_text())
    del case["capture"]
    text = finished_run(tmp_path)
    for camera in range(4):
        (tmp_path / f"got_res_cam{camera}.txt").write_text(
            "".join(result(repeat, 2) + "\n" for repeat in range(3)))
    failures, _, _, _, _, spot_line = assess(case, tmp_path, text)
    assert failures == [] and spot_line == "plane 4 matched in 12 of 12 results"

    (tmp_path / "got_res_cam2.txt").write_text(result(0, 2) + "\n" + result(1, 0) + "\n")
    (tmp_path / "got_res_cam3.txt").write_text("")
    failures, _, _, _, _, spot_line = assess(case, tmp_path, text)
    assert "camera 2: slot 4 empty in the results of repeats [1]" in failures
    assert "camera 3: no result to carry plane 4" in failures
    assert spot_line == "plane 4 matched in 7 of 8 results"

    (tmp_path / "got_res_cam1.txt").write_text(result(0, 2)[:-2] + "\n")
    (tmp_path / "got_res_cam0.txt").unlink()
    failures = assess(case, tmp_path, text)[0]
    assert "camera 1: got_res_cam1.txt:1 is not a result payload" in failures
    assert "camera 0: got_res_cam0.txt missing" in failures

    # a case without spot marks is not asked for plane 4
    assert assess({}, tmp_path, text)[0] == []


@pytest.mark.parametrize("name", ["rate_full", "rate_full_spot"])
def test_capture_reads_never_meet_a_window_start_or_end(name):
    case, repeats = make_case(ROOT / "tests" / "cases" / f"{name}.json", 4)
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
