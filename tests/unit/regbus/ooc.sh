#!/bin/sh
# Out-of-context timing of the register path: the pix_clk read-back (fanout,
# slices and thirteen stand-in units) at 133 MHz and the register engine with
# registered inputs at 167 MHz. Usage: tests/unit/regbus/ooc.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=$root/build/regbus/ooc
here=tests/unit/regbus
mkdir -p "$out"
cd "$root"

yosys -l "$out/readback_synth.log" -q -p "read_slang rtl/reg_fanout.sv rtl/reg_slice.sv \
  $here/readback_island.sv --top readback_island; \
  synth_ecp5 -nowidelut -top readback_island -json $out/readback.json; \
  tee -q -o $out/readback_stat.txt stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json "$out/readback.json" --freq 133 --seed "$seed" -l "$out/readback_pnr$seed.log" -q

yosys -l "$out/engine_synth.log" -q -p "read_slang rtl/word_ram.sv rtl/regbus_engine.sv \
  $here/engine_island.sv --top engine_island; synth_ecp5 -nowidelut -top engine_island -json $out/engine.json; \
  tee -q -o $out/engine_stat.txt stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json "$out/engine.json" --freq 167 --seed "$seed" -l "$out/engine_pnr$seed.log" -q

for log in "$out/readback_pnr$seed.log" "$out/engine_pnr$seed.log"; do
  echo "$(basename "$log"): $(grep "Max frequency for clock" "$log" | tail -1)"
done
