import json
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "carry_map"
BUILD = ROOT / "build" / "tests" / "carry_map"

sys.path.insert(0, str(ROOT / "flow"))
import trim_carry  # noqa: E402


def run(command, cwd=BUILD):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, " ".join(map(str, command)) + "\n" + result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


def datdir():
    return pathlib.Path(run(["yosys-config", "--datdir"], cwd=ROOT).strip())


def cell_library():
    # LUT4, LUT2 and CCU2C as the installed yosys models them
    lattice = datdir() / "ecp5"
    text = (lattice / "common_sim.vh").read_text() + (lattice / "ccu2c_sim.vh").read_text()
    wanted = []
    for name in ("LUT4", "LUT2", "CCU2C"):
        match = re.search(rf"module {name}\b.*?endmodule", text, re.S)
        assert match, f"no model of {name} in the yosys library"
        wanted.append(re.sub(r"specify.*?endspecify", "", match.group(0), flags=re.S))
    path = BUILD / "cells.v"
    path.write_text("\n".join(wanted) + "\n")
    return path


def synthesize(carry_map, name):
    json_path = BUILD / f"{name}.json"
    steps = [f"read_verilog {CASE / 'arith.v'}", "hierarchy -top arith_set"]
    if carry_map:
        steps += ["synth_ecp5 -nowidelut -top arith_set -run begin:map_gates",
                  f"techmap -map {carry_map}",
                  "synth_ecp5 -nowidelut -top arith_set -run map_gates:"]
    else:
        steps += ["synth_ecp5 -nowidelut -top arith_set"]
    steps += [f"write_json {json_path}"]
    run(["yosys", "-q", "-p", "; ".join(steps)])
    return json_path


def trimmed_netlist(json_path, name):
    netlist = json.loads(json_path.read_text())
    removed, opened = trim_carry.trim(netlist)
    trimmed = BUILD / f"{name}_trimmed.json"
    trimmed.write_text(json.dumps(netlist))
    verilog = BUILD / f"{name}_net.v"
    run(["yosys", "-q", "-p",
         f"read_json {trimmed}; rename arith_set arith_set_net; write_verilog -noattr {verilog}"])

    # an open chain input becomes a free input of the proof, as the slice
    # placed before the chain may drive it either way
    text = verilog.read_text()
    header = "module arith_set_net(a, b, subtract, result);"
    assert header in text, "unexpected netlist header"
    text = text.replace(header, "module arith_set_net(a, b, subtract, chain_in, result);\n  input chain_in;")
    text = re.sub(r"\.CIN\(1'hx\)", ".CIN(chain_in)", text)
    text = re.sub(r"\.COUT\(1'hx\)", ".COUT()", text)
    verilog.write_text(text)
    return netlist, removed, opened, verilog


def prove(verilog, name):
    script = "; ".join([
        f"read_verilog {CASE / 'arith.v'} {CASE / 'gold.v'}",
        f"read_verilog {verilog} {cell_library()}",
        "hierarchy -check",
        "flatten",
        "miter -equiv -flatten -make_outputs arith_set_gold arith_set_net miter",
        "hierarchy -top miter",
        "opt -fast",
        "sat -verify -prove trigger 0 -show-inputs miter",
    ])
    result = subprocess.run(["yosys", "-p", script], cwd=BUILD, capture_output=True, text=True,
                            timeout=900)
    text = result.stdout + result.stderr
    if "SAT proof finished - no model found: SUCCESS!" in text and result.returncode == 0:
        return True
    assert "SAT proof finished - model found: FAIL!" in text, \
        f"the proof of {name} neither held nor failed:\n{text[-3000:]}"
    return False


@pytest.fixture(scope="module")
def workdir():
    for tool in ("yosys",):
        assert shutil.which(tool), f"{tool} is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    return BUILD


def test_carry_map_matches_the_rtl_with_any_carry_into_the_chain(workdir):
    netlist, removed, opened, verilog = trimmed_netlist(
        synthesize(ROOT / "flow" / "carry_map.v", "mapped"), "mapped")
    assert opened > 0, "no chain was mapped by flow/carry_map.v"
    constant_inputs = [name for module in netlist["modules"].values()
                       for name, cell in module.get("cells", {}).items()
                       if cell["type"] == "CCU2C" and cell["connections"]["CIN"] in (["0"], ["1"])]
    assert not constant_inputs, f"chains still start from a constant: {constant_inputs[:4]}"
    assert prove(verilog, "mapped"), "flow/carry_map.v differs from the RTL"


def test_stock_map_with_trimmed_carry_outputs_matches_the_rtl(workdir):
    netlist, removed, opened, verilog = trimmed_netlist(synthesize(None, "stock"), "stock")
    assert removed > 0 and opened == 0
    assert prove(verilog, "stock"), "the stock map with trimmed carry outputs differs from the RTL"


def test_a_wrong_carry_constant_is_seen(workdir):
    text = (ROOT / "flow" / "carry_map.v").read_text()
    assert "16'h000f : 16'h0000" in text
    bad = BUILD / "carry_map_bad.v"
    bad.write_text(text.replace("16'h000f : 16'h0000", "16'h0000 : 16'h0000"))
    _, _, _, verilog = trimmed_netlist(synthesize(bad, "bad"), "bad")
    assert not prove(verilog, "bad")


def test_a_carry_maker_that_passes_the_chain_input_is_seen(workdir):
    # propagate 1 in the first half would let the slice before decide the carry
    text = (ROOT / "flow" / "carry_map.v").read_text()
    bad = BUILD / "carry_map_leaky.v"
    bad.write_text(text.replace("16'h000f : 16'h0000", "16'hf00f : 16'hf000"))
    _, _, opened, verilog = trimmed_netlist(synthesize(bad, "leaky"), "leaky")
    assert not prove(verilog, "leaky")


def test_trim_keeps_read_carry_outputs():
    netlist = {"modules": {"top": {
        "ports": {"y": {"direction": "output", "bits": [7]}},
        "cells": {
            "read": {"type": "CCU2C", "parameters": {"INIT0": "1001011010101010"},
                     "port_directions": {"COUT": "output", "CIN": "input"},
                     "connections": {"CIN": [3], "COUT": [7]}},
            "unread": {"type": "CCU2C", "parameters": {"INIT0": "1001011010101010"},
                       "port_directions": {"COUT": "output", "CIN": "input"},
                       "connections": {"CIN": [4], "COUT": [8]}},
            "maker": {"type": "CCU2C", "parameters": {"INIT0": "0000000000001111"},
                      "port_directions": {"COUT": "output", "CIN": "input"},
                      "connections": {"CIN": ["0"], "COUT": [3], "A0": ["0"], "B0": ["0"],
                                      "C0": ["1"], "D0": ["1"]}},
            "stock": {"type": "CCU2C", "parameters": {"INIT0": "1001011010101010"},
                      "port_directions": {"COUT": "output", "CIN": "input"},
                      "connections": {"CIN": ["1"], "COUT": [4], "A0": [9], "B0": [10],
                                      "C0": ["1"], "D0": ["1"]}},
        }}}}
    removed, opened = trim_carry.trim(netlist)
    cells = netlist["modules"]["top"]["cells"]
    assert (removed, opened) == (1, 1)
    assert cells["read"]["connections"]["COUT"] == [7]
    assert cells["unread"]["connections"]["COUT"] == ["x"]
    assert cells["maker"]["connections"]["CIN"] == ["x"]
    assert cells["stock"]["connections"]["CIN"] == ["1"]
