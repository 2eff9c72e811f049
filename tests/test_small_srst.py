import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "small_srst" / "groups.v"
BUILD = ROOT / "build" / "tests" / "small_srst"


def flip_flops(top, script):
    # flip-flop types by the net on their R input, after flow/small_srst.tcl
    BUILD.mkdir(parents=True, exist_ok=True)
    dump = BUILD / f"{top}.txt"
    commands = (
        f"read_verilog {CASE}; synth_ecp5 -nowidelut -top {top} -run begin:map_ffs; "
        f"tcl {script}; tee -q -o {dump} dump t:$_*DFF*"
    )
    result = subprocess.run(["yosys", "-q", "-p", commands], cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    log = subprocess.run(["yosys", "-p", commands], cwd=ROOT, capture_output=True, text=True, timeout=600).stdout
    assert re.search(r"small_srst: \d+ flip-flops on \d+ set/reset nets", log), "no small_srst line in the log"
    kinds = {}
    cell_type = None
    for line in dump.read_text().splitlines():
        match = re.match(r"\s*cell (\S+) ", line)
        if match:
            cell_type = match.group(1)
            kinds.setdefault(cell_type, 0)
            kinds[cell_type] += 1
        elif re.match(r"\s*connect \\Q ", line) and cell_type is None:
            pytest.fail("unparsed dump line: " + line)
    return kinds


def sync_reset_count(kinds):
    return sum(count for kind, count in kinds.items() if kind.startswith("$_SDFF"))


@pytest.mark.parametrize("script", ["flow/small_srst.tcl"])
def test_groups_of_a_tile_keep_lsr(script):
    kinds = flip_flops("groups", script)
    # held, few and many keep their sync resets, the reset flip-flop has none
    assert sync_reset_count(kinds) == 24, kinds


@pytest.mark.parametrize("script", ["flow/small_srst.tcl"])
def test_small_group_moves_to_data(script):
    kinds = flip_flops("groups_small", script)
    assert sync_reset_count(kinds) == 0, kinds
    assert kinds.get("$_DFF_P_", 0) == 4, kinds


def test_names_left_private():
    BUILD.mkdir(parents=True, exist_ok=True)
    listing = BUILD / "names.txt"
    commands = (
        f"read_verilog {CASE}; synth_ecp5 -nowidelut -top groups_small -run begin:map_ffs; "
        f"tcl flow/small_srst.tcl; tee -q -o {listing} select -count */srst_ff*"
    )
    result = subprocess.run(["yosys", "-q", "-p", commands], cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr[-2000:]
    assert re.search(r"^0 objects", listing.read_text(), re.M), listing.read_text()
