import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]

BENCHES = {
    "pixel": ["sh", "tests/unit/pixel/run.sh"],
    "labeler": ["make", "-C", "tests/unit/labeler", "test"],
    "matcher": [sys.executable, "tests/unit/matcher/run_bench.py"],
    "camera_link": ["make", "-C", "tests/unit/camera_link", "run"],
    "eth": ["sh", "tests/unit/eth/run.sh"],
    "sdram": ["sh", "tests/unit/sdram/run.sh"],
    "flash": ["sh", "tests/unit/flash/run.sh"],
    "mdio": ["sh", "tests/unit/mdio/run.sh"],
    "resets": ["sh", "tests/unit/resets/run.sh"],
    "capture": ["sh", "tests/unit/capture/run.sh"],
}


@pytest.mark.parametrize("unit", sorted(BENCHES))
def test_unit_bench(unit):
    result = subprocess.run(BENCHES[unit], cwd=ROOT, capture_output=True, text=True, timeout=1800)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
