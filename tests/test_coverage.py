import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "coverage.py"
HEADER = "# SystemC::Coverage-3\n"


def point(source, line, count, kind="line", span=None, column=3, instance="tb_top.dut"):
    fields = [("f", str(ROOT / "rtl" / source)), ("l", str(line)), ("n", str(column)),
              ("t", kind), ("page", f"v_{kind}/unit"), ("o", "block")]
    if span:
        fields.append(("S", span))
    fields.append(("h", instance))
    key = "".join(f"\x01{name}\x02{value}" for name, value in fields)
    return f"C '{key}' {count}\n"


def judge(tmp_path, *texts):
    paths = []
    for index, text in enumerate(texts):
        path = tmp_path / f"case{index}.dat"
        if text is not None:
            path.write_text(text)
        paths.append(str(path))
    done = subprocess.run([sys.executable, str(SCRIPT), "report", "--build", str(tmp_path / "out"),
                           *paths], capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout + done.stderr


def test_full_coverage_passes(tmp_path):
    text = HEADER + point("cdc_sync.sv", 10, 5, span="10-12") + point("reset_sync.sv", 8, 1)
    code, out = judge(tmp_path, text)
    assert code == 0, out
    assert "| total | 4 | 4 | 100.00% |" in out
    assert "Files below 90%: none." in out


def test_counts_add_over_files_and_instances(tmp_path):
    first = HEADER + point("cdc_sync.sv", 10, 0, instance="a") + point("cdc_sync.sv", 10, 1, instance="b")
    second = HEADER + point("reset_sync.sv", 8, 0)
    third = HEADER + point("reset_sync.sv", 8, 2)
    code, out = judge(tmp_path, first, second, third)
    assert code == 0, out


def test_line_with_one_point_missed_is_uncovered(tmp_path):
    text = (HEADER + point("cdc_sync.sv", 10, 4, span="10-19")
            + point("cdc_sync.sv", 12, 0, kind="branch", span="12", column=9))
    code, out = judge(tmp_path, text)
    assert code == 0, out
    assert "| total | 10 | 9 | 90.00% |" in out
    assert (tmp_path / "out" / "uncovered.txt").read_text().startswith("cdc_sync.sv: 12\n")


def test_coverage_below_target_fails_with_figure(tmp_path):
    text = HEADER + "".join(point("labeler.sv", line, 1 if line < 89 else 0) for line in range(1, 101))
    code, out = judge(tmp_path, text)
    assert code == 1
    assert "FAIL: line coverage 88.00% is below the target of 90%" in out
    assert "Files below 90%: `labeler.sv` (88.0%)." in out
    assert (tmp_path / "out" / "uncovered.txt").read_text().startswith("labeler.sv: 89-100\n")


def test_files_below_target_are_named_and_new_files_listed(tmp_path):
    text = HEADER + "".join(point("spot_classifier.sv", line, int(line < 9)) for line in range(1, 11))
    text += "".join(point("labeler.sv", line, 1) for line in range(1, 191))
    code, out = judge(tmp_path, text)
    assert code == 0, out
    assert "| `word_ram.sv` | 0 | 0 | no points |" in out
    assert "| `spot_classifier.sv` | 10 | 8 | 80.0% |" in out
    assert "Files below 90%: `spot_classifier.sv` (80.0%)." in out


def test_missing_file_fails(tmp_path):
    code, out = judge(tmp_path, HEADER + point("cdc_sync.sv", 10, 1), None)
    assert code == 1 and "case1.dat: missing" in out


def test_unparsable_files_fail(tmp_path):
    good = point("cdc_sync.sv", 10, 1)
    for text, message in ((good, "header"),
                          (HEADER + good + "C 'broken\n", "unparsable point"),
                          (HEADER + good.replace("\x02", "="), "unparsable key"),
                          (HEADER + good.replace("\x01l\x0210", "\x01l\x02x"), "without file"),
                          (HEADER + point("cdc_sync.sv", 10, 1, span="10-x"), "span"),
                          ("", "header")):
        code, out = judge(tmp_path, text)
        assert code == 1 and message in out, (text, out)


def test_file_without_rtl_points_fails(tmp_path):
    text = HEADER + point("cdc_sync.sv", 10, 1).replace(str(ROOT / "rtl"), str(ROOT / "tb"))
    code, out = judge(tmp_path, text)
    assert code == 1 and "no line or branch point of rtl/" in out
