#!/bin/sh
# Unit bench of flash_ctrl against its own SPI flash model, then the same
# bench with two planted faults, each of which must fail it.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/flash/bench}
mkdir -p "$out"
cd "$root"

iverilog -g2012 -o "$out/tb_flash.vvp" -s tb_flash rtl/eth_crc.sv rtl/word_ram.sv rtl/flash_ctrl.sv \
  tests/unit/flash/flash_model.sv tests/unit/flash/tb_flash.sv

vvp -n "$out/tb_flash.vvp" > "$out/sim.log" 2>&1 || true
grep -E "FAIL|PASS" "$out/sim.log" | tail -20
grep -qx PASS "$out/sim.log"

for fault in id crc; do
  vvp -n "$out/tb_flash.vvp" +fault=$fault > "$out/sim_$fault.log" 2>&1 || true
  if grep -q "^FAIL [1-9]" "$out/sim_$fault.log"; then
    echo "planted fault $fault caught"
  else
    echo "planted fault $fault not caught"
    exit 1
  fi
done
