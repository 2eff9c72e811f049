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
    rates = capture_rate.readout_rates(text)
    assert [chunks for chunks, _ in rates] == [20, 17]
    assert rates[1][1] < capture_rate.READOUT_TARGET < rates[0][1]


def test_unreadable_chunk_line_fails():
    with pytest.raises(ValueError):
        capture_rate.readout_rates("tb: chunk end_us=12.5 camera=0 number=x")
