import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from netlist_smoke import CASES, plane4_problems  # noqa: E402


def model(case, folder):
    done = subprocess.run([sys.executable, "-m", "model.run", str(case), str(folder)], cwd=ROOT,
                          capture_output=True, text=True, timeout=600)
    assert done.returncode == 0, done.stdout[-2000:] + done.stderr[-2000:]


def test_the_spot_case_shows_plane_4_in_the_result_frames(tmp_path):
    case = ROOT / "tests" / "cases" / "spot_tracked.json"
    assert case in CASES
    model(case, tmp_path)
    assert plane4_problems(case, tmp_path) == []

    # slot 4 of camera 2 emptied in every result frame
    rows = (tmp_path / "expect_tx.txt").read_text().split()
    doctored = []
    for row in rows:
        payload = bytes.fromhex(row)[42:]
        if payload[:4] == b"\x52\x4d\x01\x10" and payload[4] == 2:
            row = row[:2 * (42 + 76)] + "00" + row[2 * (42 + 77):]
        doctored.append(row)
    assert doctored != rows
    (tmp_path / "expect_tx.txt").write_text("".join(row + "\n" for row in doctored))
    assert plane4_problems(case, tmp_path) == [
        "the model expects no matched plane 4 mark of cameras [2]"]

    (tmp_path / "expect_tx.txt").unlink()
    assert plane4_problems(case, tmp_path) == ["no expect_tx.txt to show plane 4"]


def test_a_case_without_spot_marks_is_not_asked_for_plane_4(tmp_path):
    assert plane4_problems(ROOT / "tests" / "cases" / "netlist_smoke.json", tmp_path) == []
