import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "tests" / "netlist"
sys.path.insert(0, str(ROOT / "scripts"))
from netlist_smoke import prepare, write_command  # noqa: E402

RESULT = re.compile(r"^(\d+) checked, (\d+) wrong$", re.M)


def datdir():
    return subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                          check=True).stdout.strip()


def simulate(folder, sources, address_bits, include=None):
    image = folder / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "tb_word_ram",
               f"-Ptb_word_ram.ADDRESS_BITS={address_bits}"]
    if include:
        command += [f"-I{include}", "-DNETLIST"]
    built = subprocess.run(command + [str(s) for s in sources], capture_output=True, text=True)
    assert built.returncode == 0, built.stdout + built.stderr
    done = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    assert done.returncode == 0, done.stdout + done.stderr
    found = RESULT.search(done.stdout)
    assert found, done.stdout[-2000:]
    return int(found.group(1)), int(found.group(2)), done.stdout


def synthesize(folder, address_bits):
    netlist = folder / "netlist.json"
    synth = subprocess.run(
        ["yosys", "-q", "-p",
         f"read_slang {ROOT / 'rtl' / 'word_ram.sv'} --top word_ram -G ADDRESS_BITS={address_bits}; "
         f"synth_ecp5 -nowidelut -top word_ram; rename -top word_ram; write_json {netlist}"],
        capture_output=True, text=True)
    assert synth.returncode == 0, synth.stdout + synth.stderr
    return netlist


def netlist_run(folder, address_bits, block_ram_model):
    netlist = synthesize(folder, address_bits)
    prepare(netlist, folder / "sim.json")
    written = subprocess.run(write_command(folder / "sim.json", folder / "netlist.v"),
                             capture_output=True, text=True)
    assert written.returncode == 0, written.stderr
    return simulate(folder, [MODELS / "ecp5_cells.v", block_ram_model, folder / "netlist.v",
                             MODELS / "tb_word_ram.sv"], address_bits, include=f"{datdir()}/ecp5")


@pytest.mark.parametrize("address_bits", [6, 8])
def test_second_read_register_is_the_ebr_output_register(tmp_path, address_bits):
    netlist = json.loads(synthesize(tmp_path, address_bits).read_text())
    cells = netlist["modules"]["word_ram"]["cells"].values()
    rams = [cell for cell in cells if cell["type"] == "DP16KD"]
    assert len(rams) == 1, [cell["type"] for cell in cells]
    parameters = rams[0]["parameters"]
    assert parameters["REGMODE_A"] == parameters["REGMODE_B"] == "OUTREG", parameters
    assert int(parameters["DATA_WIDTH_A"], 2) == int(parameters["DATA_WIDTH_B"], 2) == 36

    # the read data reaches the output through the bypass multiplexer only
    outputs = {bit for port, bits in rams[0]["connections"].items()
               if port.startswith("DO") for bit in bits}
    flops = [cell for cell in cells if cell["type"] == "TRELLIS_FF"
             and set(cell["connections"]["DI"]) & outputs]
    assert not flops, flops


@pytest.mark.parametrize("address_bits", [6, 8])
def test_netlist_reads_as_rtl(tmp_path, address_bits):
    checked, wrong, text = simulate(tmp_path, [ROOT / "rtl" / "word_ram.sv",
                                               MODELS / "tb_word_ram.sv"], address_bits)
    assert checked > 5000 and wrong == 0, text[-2000:]
    checked, wrong, text = netlist_run(tmp_path, address_bits, MODELS / "DP16KD.v")
    assert checked > 5000 and wrong == 0, text[-2000:]


def test_collision_on_the_ebr_never_reaches_the_output(tmp_path):
    """the model returns the old word inverted when a read meets a write of its address"""
    text = (MODELS / "DP16KD.v").read_text()
    old = "          else if (CEB) {dob, doa} <= memory[address_b];\n"
    assert text.count(old) == 2
    planted = tmp_path / "DP16KD.v"
    planted.write_text(text.replace(old, "          else if (CEB) {dob, doa} <= CEA && WEA && ada[3:0] != 0 "
                                         "&& address_a == address_b ? ~memory[address_b] "
                                         ": memory[address_b];\n"))
    checked, wrong, text = netlist_run(tmp_path, 8, planted)
    assert checked > 5000 and wrong == 0, text[-2000:]


def test_block_ram_model_without_output_register_fails(tmp_path):
    text = (MODELS / "DP16KD.v").read_text()
    old = '  localparam integer HELD = REGMODE_B == "OUTREG";\n'
    assert text.count(old) == 1
    planted = tmp_path / "DP16KD.v"
    planted.write_text(text.replace(old, "  localparam integer HELD = 0;\n"))
    checked, wrong, _ = netlist_run(tmp_path, 8, planted)
    assert checked > 5000 and wrong > 1000, (checked, wrong)
