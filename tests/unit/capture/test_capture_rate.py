import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import capture_rate  # noqa: E402


def chunk_lines(start_us, count, period_us, data=1024):
    return [f"tb: chunk end_us={start_us + k * period_us:.3f} camera=0 number={k} status=0 "
            f"data_bytes={data}" for k in range(count)]


def test_readout_of_back_to_back_chunks():
    text = "\n".join(["tb: report sdram cycles=1"] + chunk_lines(100.0, 32, 8.816))
    [(chunks, rate)] = capture_rate.readout_rates(text)
    assert chunks == 32
    assert rate == pytest.approx(1024 / 8.816e-6, rel=1e-3)


def test_reads_split_at_a_pause_and_short_reads_left_out():
    text = "\n".join(chunk_lines(100.0, 20, 9.3) + chunk_lines(2000.0, 4, 9.0)
                     + chunk_lines(5000.0, 17, 10.0))
    assert 10.0 < capture_rate.READ_BREAK_US < 5000.0 - 2000.0 - 4 * 9.0
    rates = capture_rate.readout_rates(text)
    assert [chunks for chunks, _ in rates] == [20, 17]
    assert rates[1][1] < capture_rate.READOUT_TARGET < rates[0][1]


def test_unreadable_chunk_line_fails():
    with pytest.raises(ValueError):
        capture_rate.readout_rates("tb: chunk end_us=12.5 camera=0 number=x")


def fifo_line(camera, steady=368, steady_us=231.05, draining=1552):
    return (f"tb: report fifo camera={camera} init_done_us=203.116 first_window_us=177.050 "
            f"lines_before_init=4 before_init=1544 before_init_us=198.990 draining={draining} "
            f"draining_us=203.740 steady={steady} steady_us={steady_us} steady_y=11")


def test_fifo_reports_within_the_budget():
    reports = capture_rate.fifo_reports("\n".join(fifo_line(camera) for camera in range(4)))
    assert [report["draining"] for report in reports] == [1552] * 4
    assert capture_rate.fifo_failures(reports, [1552] * 4) == []


def test_fifo_level_above_the_budget_fails():
    lines = [fifo_line(camera) for camera in range(3)] + [fifo_line(3, steady=768)]
    reports = capture_rate.fifo_reports("\n".join(lines))
    [failure] = capture_rate.fifo_failures(reports, [1552] * 4)
    assert failure.startswith("camera 3") and "768" in failure


def test_fifo_never_empty_again_fails():
    lines = [fifo_line(0, steady=0, steady_us=0.0)] + [fifo_line(camera) for camera in (1, 2, 3)]
    [failure] = capture_rate.fifo_failures(capture_rate.fifo_reports("\n".join(lines)),
                                           [1552] * 4)
    assert "never empty" in failure


def test_fifo_probe_that_disagrees_with_the_register_fails():
    reports = capture_rate.fifo_reports("\n".join(fifo_line(camera) for camera in range(4)))
    [failure] = capture_rate.fifo_failures(reports, [1552, 1552, 1544, 1552])
    assert failure.startswith("camera 2")


@pytest.mark.parametrize("text", [
    "\n".join(fifo_line(camera) for camera in range(3)),
    "\n".join(fifo_line(camera) for camera in range(4)).replace("steady=368", "steady=x"),
    "\n".join(fifo_line(camera) for camera in range(4)).replace("draining_us=", "drain_us="),
])
def test_missing_or_unreadable_fifo_report_fails(text):
    with pytest.raises(ValueError):
        capture_rate.fifo_reports(text)


def test_host_model_of_the_reads():
    read = {"trigger": 1, "check": "chunk_request", "count": 16, "outstanding": 2,
            "turnaround_us": 50}
    assert capture_rate.host_model({"bus_during": [read, dict(read, trigger=2)]}) == (2, 16, 50.0)


@pytest.mark.parametrize("reads", [
    [],
    [{"trigger": 1, "check": "chunk_request", "count": 16}],
    [{"trigger": 1, "check": "chunk_request", "count": 16, "outstanding": 2, "turnaround_us": 50},
     {"trigger": 2, "check": "chunk_request", "count": 16, "outstanding": 1, "turnaround_us": 50}],
])
def test_read_without_one_host_model_fails(reads):
    with pytest.raises(ValueError):
        capture_rate.host_model({"bus_during": reads})
