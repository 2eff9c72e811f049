#!/bin/sh
# Out-of-context timing of the three sys_clk units with a block RAM read by
# the Ethernet transmitter or the register bus: the register engine (inputs
# registered), the result streamer and the flash engine, each placed alone.
# Usage: tests/unit/eth/ooc_rams.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=${OOC_OUT:-$root/build/ooc-rams/seed$seed}
mkdir -p "$out"
cd "$root"

yosys -l "$out/engine_synth.log" -q -p "read_slang rtl/word_ram.sv rtl/regbus_engine.sv \
  tests/unit/regbus/engine_island.sv --top engine_island; \
  synth_ecp5 -nowidelut -top engine_island -json $out/engine.json; \
  tee -q -o $out/engine_stat.txt stat"
yosys -l "$out/results_synth.log" -q -p "read_slang rtl/word_ram.sv rtl/cdc_sync.sv rtl/async_fifo.sv \
  rtl/result_stream.sv --top result_stream; \
  synth_ecp5 -nowidelut -top result_stream -json $out/results.json; \
  tee -q -o $out/results_stat.txt stat"
yosys -l "$out/flash_synth.log" -q -p "read_slang rtl/word_ram.sv rtl/eth_crc.sv rtl/flash_ctrl.sv \
  --top flash_ctrl; synth_ecp5 -nowidelut -top flash_ctrl -json $out/flash.json; \
  tee -q -o $out/flash_stat.txt stat"

# sys_clk (clk) a third above 125 MHz; the streamer's other clocks likewise
for unit in engine results flash; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/$unit.json" --pre-pack tests/unit/eth/ooc_clocks.py --seed "$seed" \
    --report "$out/${unit}_report.json" -l "$out/${unit}_pnr.log" -q || true
  echo "$unit:"
  sed -n '/Routing complete/,$p' "$out/${unit}_pnr.log" | grep "Max frequency for clock"
done
