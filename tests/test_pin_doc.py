import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
DOC = ROOT / "doc" / "pins.rst"
GENERATOR = [sys.executable, str(ROOT / "constraints" / "pindoc.py")]

sys.path.insert(0, str(ROOT / "constraints"))
import pindoc  # noqa: E402
import pinplan  # noqa: E402


def test_committed_doc_is_what_the_generator_writes():
    result = subprocess.run(GENERATOR + ["--check", str(DOC)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_edited_doc_fails(tmp_path):
    text = DOC.read_text()
    assert "``cam_data_p[0]``  K6 " in text
    edited = tmp_path / "pins.rst"
    edited.write_text(text.replace("``cam_data_p[0]``  K6 ", "``cam_data_p[0]``  K5 ", 1))
    result = subprocess.run(GENERATOR + ["--check", str(edited)], capture_output=True, text=True)
    assert result.returncode != 0 and "not what constraints/pindoc.py writes" in result.stderr


def test_every_port_of_the_lpf_is_in_the_doc():
    text = DOC.read_text()
    lpf = (ROOT / "constraints" / "rmc_top.lpf").read_text()
    ports = [line.split('"')[1] for line in lpf.splitlines() if line.startswith("LOCATE COMP")]
    assert len(ports) == 130
    missing = [port for port in ports if f"``{port}``" not in text]
    assert not missing


def test_bank_with_two_voltages_fails():
    pins = pinplan.load_pins()
    groups = pinplan.build(pins)
    title, entries = groups[0]
    port, pin, iotype, extra = entries[1]
    groups[0] = (title, [entries[0], (port, pin, "LVCMOS33", ""), *entries[2:]])
    with pytest.raises(SystemExit, match="bank 7 mixes"):
        pindoc.render(pins, groups)
