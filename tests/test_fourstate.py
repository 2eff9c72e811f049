import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "fourstate.py"


def run_fourstate(files, out):
    done = subprocess.run([sys.executable, str(SCRIPT), "--files", str(files), "--out", str(out)],
                          cwd=ROOT, capture_output=True, text=True, timeout=1200)
    return done.returncode, done.stdout + done.stderr


def planted_copy(tmp_path, name, old, new):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / name
    text = path.read_text()
    assert text.count(old) == 1, f"{name} no longer holds the planted line {old!r}"
    path.write_text(text.replace(old, new))
    return rtl / "files.f"


def test_no_unknown_pin_after_reset(tmp_path):
    code, text = run_fourstate(ROOT / "rtl" / "files.f", tmp_path)
    print(text)
    assert code == 0, text
    for domain in ("sys_clk", "pix_clk", "obj_clk", "eth_rx_clk",
                   "cam_clk[0]", "cam_clk[1]", "cam_clk[2]", "cam_clk[3]"):
        assert f"fourstate: {domain} reset ends at" in text, text


# registers left without their reset, each of which must fail the run
PLANTS = {
    "mdio_station": ("eth_mdio.sv",
                     "      busy    <= 1'b0;\n      mdc     <= 1'b0;\n      mdio_o  <= 1'b1;\n"
                     "      mdio_oe <= 1'b0;\n",
                     "      busy    <= 1'b0;\n      mdio_o  <= 1'b1;\n",
                     ("mdc is x", "mdio_oe is x")),
    "heartbeat": ("rmc_top.sv",
                  "if (sys_rst_unit[3]) heartbeat <= '0;",
                  "if (1'b0) heartbeat <= '0;",
                  ("led[3] is x",)),
}


@pytest.mark.parametrize("plant", sorted(PLANTS))
def test_register_without_reset_fails(tmp_path, plant):
    name, old, new, expected = PLANTS[plant]
    files = planted_copy(tmp_path, name, old, new)
    code, text = run_fourstate(files, tmp_path / "run")
    print(text)
    assert code == 1, text
    assert "fourstate: FAIL" in text
    for error in expected:
        assert f"fourstate: error: {error}" in text, text
