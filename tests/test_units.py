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
    "capture_slots": ["sh", "tests/unit/capture/slots.sh"],
}

# benches that fail on the RTL as it stands, each with its reason
EXPECTED_FAIL = {}


@pytest.mark.parametrize("unit", [
    pytest.param(unit, marks=pytest.mark.xfail(strict=True, reason=EXPECTED_FAIL[unit]))
    if unit in EXPECTED_FAIL else unit for unit in sorted(BENCHES)])
def test_unit_bench(unit):
    result = subprocess.run(BENCHES[unit], cwd=ROOT, capture_output=True, text=True, timeout=1800)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
