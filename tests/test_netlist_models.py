import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "tests" / "netlist"
sys.path.insert(0, str(ROOT / "scripts"))
from netlist_smoke import prepare, write_command  # noqa: E402

FIELDS = ("narrow", "pair", "half_word", "word", "signed_product", "unsigned_product")


def datdir():
    return subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                          check=True).stdout.strip()


def simulate(folder, sources, include=None):
    image = folder / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "tb_model_check"]
    if include:
        command.append(f"-I{include}")
    built = subprocess.run(command + [str(s) for s in sources], capture_output=True, text=True)
    assert built.returncode == 0, built.stdout + built.stderr
    done = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    assert done.returncode == 0, done.stdout + done.stderr
    rows = [line.split() for line in done.stdout.splitlines() if line[:1].isdigit()]
    assert len(rows) == 4000, done.stdout[-2000:]
    return rows


def compare(rtl, netlist):
    """values compared and values different per output, where the RTL value is known"""
    compared = dict.fromkeys(FIELDS, 0)
    different = dict.fromkeys(FIELDS, 0)
    for want, got in zip(rtl, netlist):
        for index, name in enumerate(FIELDS, 1):
            if "x" in want[index]:
                continue
            compared[name] += 1
            different[name] += want[index] != got[index]
    return compared, different


def netlist_run(tmp_path, block_ram_model):
    synth = subprocess.run(
        ["yosys", "-q", "-p",
         f"read_slang {MODELS / 'model_check.sv'} --top model_check; "
         f"synth_ecp5 -nowidelut -top model_check; write_json {tmp_path / 'netlist.json'}"],
        capture_output=True, text=True)
    assert synth.returncode == 0, synth.stdout + synth.stderr
    netlist = json.loads((tmp_path / "netlist.json").read_text())
    cells = netlist["modules"]["model_check"]["cells"].values()
    widths = sorted(int(c["parameters"]["DATA_WIDTH_A"], 2) for c in cells if c["type"] == "DP16KD")
    multipliers = sum(1 for c in cells if c["type"] == "MULT18X18D")
    # the block RAM kinds of the whole design
    assert widths == [2, 9, 18, 36] and multipliers == 2, (widths, multipliers)

    prepare(tmp_path / "netlist.json", tmp_path / "sim.json")
    written = subprocess.run(write_command(tmp_path / "sim.json", tmp_path / "netlist.v"),
                             capture_output=True, text=True)
    assert written.returncode == 0, written.stderr
    netlist_rows = simulate(tmp_path, [MODELS / "ecp5_cells.v", block_ram_model,
                                       MODELS / "MULT18X18D.v", tmp_path / "netlist.v",
                                       MODELS / "tb_model_check.sv"], include=f"{datdir()}/ecp5")
    rtl_rows = simulate(tmp_path, [MODELS / "model_check.sv", MODELS / "tb_model_check.sv"])
    return compare(rtl_rows, netlist_rows)


def test_block_ram_and_multiplier_models_match_rtl(tmp_path):
    compared, different = netlist_run(tmp_path, MODELS / "DP16KD.v")
    print(compared)
    assert all(count >= 3000 for count in compared.values()), compared
    assert not any(different.values()), different


def test_block_ram_model_without_byte_enables_fails(tmp_path):
    text = (MODELS / "DP16KD.v").read_text()
    old = "          if (enables[b])\n"
    assert text.count(old) == 1
    planted = tmp_path / "DP16KD.v"
    planted.write_text(text.replace(old, "          if (1'b1)\n"))
    compared, different = netlist_run(tmp_path, planted)
    assert different["half_word"] > 0 and different["word"] > 0, (compared, different)


def test_prepare_drops_open_outputs_and_marks_the_planted_lut(tmp_path):
    netlist = {"modules": {"rmc_top": {"cells": {
        "carry": {"type": "CCU2C", "port_directions": {"COUT": "output", "CIN": "input"},
                  "connections": {"COUT": ["x"], "CIN": ["x"]}, "parameters": {}},
        "lut": {"type": "LUT4", "port_directions": {"Z": "output"},
                "connections": {"Z": [5]}, "parameters": {"INIT": "0000000011110000"}}}}}}
    source = tmp_path / "in.json"
    source.write_text(json.dumps(netlist))
    prepare(source, tmp_path / "out.json", "lut")
    cells = json.loads((tmp_path / "out.json").read_text())["modules"]["rmc_top"]["cells"]
    assert "COUT" not in cells["carry"]["connections"]
    assert cells["carry"]["connections"]["CIN"] == ["x"]
    assert cells["lut"]["type"] == "PLANTED_LUT4"
    assert cells["lut"]["parameters"]["INIT"] == "0000000011110000"
    try:
        prepare(source, tmp_path / "out.json", "carry")
    except SystemExit as error:
        assert "no LUT4 named carry" in str(error)
    else:
        raise AssertionError("a cell that is not a LUT4 was accepted")
