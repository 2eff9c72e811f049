#!/bin/sh
# Timing of sdram_ctrl alone at 167 MHz. Usage: tests/unit/sdram/ooc.sh [seed]
# nextpnr packs IDDRX1F and ODDRX1F only next to a pin, so the out-of-context
# run takes the one-flop stand-ins of ooc_cells.v for them and turns the dq
# tristates into logic. A second run keeps the I/O cells on the sdram pins of
# the pin plan and places the user-side ports on free pins.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=$root/build/sdram/ooc
mkdir -p "$out"
cd "$root"

rtl="rtl/sdram_io.sv rtl/sdram_ctrl.sv"

# fabric alone
yosys -q -l "$out/synth_fabric.log" -p "read_verilog tests/unit/sdram/ooc_cells.v; \
  read_slang $rtl --top sdram_ctrl; hierarchy -top sdram_ctrl; proc; flatten; tribuf -formal; \
  synth_ecp5 -top sdram_ctrl -json $out/fabric.json; tee -q -o $out/stat_fabric.txt stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json "$out/fabric.json" --freq 167 --seed "$seed" \
  --report "$out/fabric_seed$seed.json" -l "$out/fabric_seed$seed.log" -q

# with the i/o cells on their pins
grep -A1 'COMP "sdram_' constraints/rmc_top.lpf | grep -v -e '^--$' -e sdram_clk > "$out/pins.lpf"
yosys -q -l "$out/synth_pins.log" -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v $rtl \
  --top sdram_ctrl; synth_ecp5 -top sdram_ctrl -json $out/pins.json; tee -q -o $out/stat_pins.txt stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static \
  --json "$out/pins.json" --lpf "$out/pins.lpf" --lpf-allow-unconstrained --freq 167 --seed "$seed" \
  --report "$out/pins_seed$seed.json" -l "$out/pins_seed$seed.log" -q 2> "$out/pins_seed$seed.err"

grep -H "Max frequency" "$out/fabric_seed$seed.log" "$out/pins_seed$seed.log" | tail -4
