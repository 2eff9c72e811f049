"""flow/tie_ram_address.py: a netlist with shallow LUT RAMs, before and after
the address bits are moved, simulated against its RTL with the installed
yosys model of TRELLIS_DPR16X4."""
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "ram_address"
BUILD = ROOT / "build" / "tests" / "ram_address"

sys.path.insert(0, str(ROOT / "flow"))
import tie_ram_address  # noqa: E402


def run(command):
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, " ".join(map(str, command)) + "\n" + result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


def ram_model():
    datdir = pathlib.Path(run(["yosys-config", "--datdir"]).strip())
    text = (datdir / "ecp5" / "common_sim.vh").read_text()
    match = re.search(r"module TRELLIS_DPR16X4\b.*?endmodule", text, re.S)
    assert match, "no model of TRELLIS_DPR16X4 in the yosys library"
    path = BUILD / "dpr16x4.v"
    path.write_text(re.sub(r"specify.*?endspecify", "", match.group(0), flags=re.S) + "\n")
    return path


def netlist_verilog(netlist, name):
    path = BUILD / f"{name}.json"
    path.write_text(json.dumps(netlist))
    verilog = BUILD / f"{name}.v"
    run(["yosys", "-q", "-p", f"read_json {path}; rename shallow_rams {name}; "
                              f"write_verilog -noattr {verilog}"])
    return verilog


def simulate(tie):
    BUILD.mkdir(parents=True, exist_ok=True)
    source = BUILD / "synth.json"
    run(["yosys", "-q", "-p", f"read_verilog {CASE / 'shallow.v'}; "
                              f"synth_ecp5 -nowidelut -top shallow_rams; write_json {source}"])
    netlist = json.loads(source.read_text())
    rams = [c for c in netlist["modules"]["shallow_rams"]["cells"].values()
            if c["type"] == "TRELLIS_DPR16X4"]
    assert len(rams) == 3, f"expected 3 LUT RAM cells, got {len(rams)}"
    original = netlist_verilog(netlist, "shallow_rams_net")
    changed, moved = tie(netlist)
    tied = netlist_verilog(netlist, "shallow_rams_tie")
    image = BUILD / "tb.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "tb", str(CASE / "tb.v"), str(CASE / "shallow.v"),
         str(original), str(tied), str(ram_model())])
    output = run(["vvp", "-n", str(image)])
    found = re.search(r"errors (\d+)", output)
    assert found, "no error count in the simulation output\n" + output
    return changed, moved, int(found.group(1)), netlist


def test_tied_netlist_equals_rtl():
    changed, moved, errors, netlist = simulate(tie_ram_address.tie)
    assert (changed, moved) == (3, 5)
    assert errors == 0
    for cell in netlist["modules"]["shallow_rams"]["cells"].values():
        if cell["type"] == "TRELLIS_DPR16X4":
            for port in ("WAD", "RAD"):
                assert not any(bit in ("0", "1") for bit in cell["connections"][port])


def test_read_address_alone_fails():
    # a wrong tie that moves the read bits but leaves the write bits at 0
    def read_only(netlist):
        changed = moved = 0
        for cell in netlist["modules"]["shallow_rams"]["cells"].values():
            if cell["type"] == "TRELLIS_DPR16X4":
                read = list(cell["connections"]["RAD"])
                for bit in range(4):
                    if read[bit] in ("0", "1"):
                        read[bit] = read[bit - 2]
                        moved += 1
                cell["connections"]["RAD"] = read
                changed += 1
        return changed, moved
    _, _, errors, _ = simulate(read_only)
    assert errors > 0


def test_initial_value_moves_with_its_word():
    init = "".join(reversed("".join(format(w, "04b")[::-1] for w in range(4)) + "x" * 48))
    moved = tie_ram_address.remap_init(init, {2: 0, 3: 0}, {2: 0, 3: 1})
    words = moved[::-1]
    for word in range(4):
        target = word | ((word & 1) << 2) | (((word >> 1) & 1) << 3)
        assert int(words[4 * target:4 * target + 4][::-1], 2) == word
