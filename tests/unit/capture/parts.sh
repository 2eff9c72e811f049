#!/bin/sh
# Cells of capture_top by part, from synth_ecp5 -nowidelut of the unit alone.
# LUT-equivalent is LUT4 plus two per CCU2C plus four per TRELLIS_DPR16X4, as
# in scripts/unit_table.py. Usage: tests/unit/capture/parts.sh [build dir]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/capture/parts}
mkdir -p "$out"
cd "$root"

rtl="rtl/cdc_sync.sv rtl/capture_fifo.sv rtl/capture_pixel.sv rtl/capture_channel.sv rtl/capture_writer.sv
  rtl/capture_slots.sv rtl/capture_reader.sv rtl/capture_regs.sv rtl/sdram_io.sv rtl/sdram_ctrl.sv
  rtl/capture_top.sv"
yosys -q -l "$out/synth.log" -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $rtl) \
  --top capture_top; synth_ecp5 -nowidelut -top capture_top -json $out/capture_top.json; \
  tee -q -o $out/stat.txt stat"

python3 - "$out/capture_top.json" <<'PY'
import collections
import json
import sys

kinds = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
parts = [("u_writer", "writer"), ("u_pixel", "pixel sides (4)"), ("u_fifo", "write fifos (4)"),
         ("u_channel", "fifo read sides (4)"), ("u_slots", "slot manager"), ("u_regs", "block 6"),
         ("u_reader", "chunk reader"), ("u_sdram", "sdram_ctrl")]
netlist = json.load(open(sys.argv[1]))
top = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
if len(top) != 1:
    sys.exit("parts: no single top module in the netlist")
counts = collections.defaultdict(collections.Counter)
for name, cell in top[0]["cells"].items():
    if cell["type"] in kinds:
        part = next((label for key, label in parts if key in name), "arbiter and other")
        counts[part][cell["type"]] += 1
if not counts:
    sys.exit("parts: no cells counted")
print("| Part | LUT4 | CCU2C | LUT RAM | FF | EBR | MULT | LUT-equivalent |")
print("|---|---|---|---|---|---|---|---|")
total = collections.Counter()
for part in [label for _, label in parts] + ["arbiter and other"]:
    c = counts[part]
    total.update(c)
    equivalent = c["LUT4"] + 2 * c["CCU2C"] + 4 * c["TRELLIS_DPR16X4"]
    print(f"| {part} | " + " | ".join(str(c[k]) for k in kinds) + f" | {equivalent} |")
equivalent = total["LUT4"] + 2 * total["CCU2C"] + 4 * total["TRELLIS_DPR16X4"]
print("| total | " + " | ".join(str(total[k]) for k in kinds) + f" | {equivalent} |")
PY
