#!/bin/sh
# Out-of-context timing of flash_ctrl and eth_mdio at 167 MHz.
# Usage: tests/unit/flash/ooc.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=$root/build/flash/ooc
mkdir -p "$out"
cd "$root"

yosys -l "$out/flash_ctrl_synth.log" -q -p "read_slang rtl/eth_crc.sv rtl/word_ram.sv \
  rtl/flash_ctrl.sv --top flash_ctrl; hierarchy -top flash_ctrl; synth_ecp5 -top flash_ctrl \
  -json $out/flash_ctrl.json; tee -o $out/flash_ctrl_stat.txt stat"
yosys -l "$out/eth_mdio_synth.log" -q -p "read_slang rtl/eth_mdio.sv --top eth_mdio; \
  hierarchy -top eth_mdio; synth_ecp5 -top eth_mdio -json $out/eth_mdio.json; \
  tee -o $out/eth_mdio_stat.txt stat"

for unit in flash_ctrl eth_mdio; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/$unit.json" --pre-pack tests/unit/flash/ooc_clocks.py --seed "$seed" \
    --report "$out/${unit}_report.json" -l "$out/${unit}_pnr.log" -q || true
  grep -E "Max frequency for clock" "$out/${unit}_pnr.log" | tail -1
done
