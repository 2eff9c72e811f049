#!/bin/sh
# Bench of capture_top with the SDRAM stand-in. Usage: tests/unit/capture/run.sh [build dir]
# SDRAM=controller takes rtl/sdram_ctrl.sv and its pin model instead.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/capture/bench}
mkdir -p "$out"
cd "$root"

rtl="rtl/cdc_sync.sv rtl/async_fifo.sv rtl/capture_pixel.sv rtl/capture_channel.sv
  rtl/capture_slots.sv rtl/capture_reader.sv rtl/capture_regs.sv rtl/capture_top.sv"
memory=tests/unit/capture/sdram_standin.sv

verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module tb_capture -Mdir "$out/verilator" -j 3 \
  $rtl $memory tests/unit/capture/tb_capture.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
grep -E "^%Warning" "$out/build.log" | grep -v "tests/unit" && { echo "warnings in the capture RTL"; exit 1; }

"$out/verilator/Vtb_capture" > "$out/sim.log" 2>&1 || true
grep -E "capture bench" "$out/sim.log" || true
grep -q "capture bench passed" "$out/sim.log" || { echo "capture bench failed"; exit 1; }

# the bench must notice one flipped bit in every 500 words written
"$out/verilator/Vtb_capture" +sdram_corrupt=500 > "$out/sim_corrupt.log" 2>&1 || true
if grep -q "capture bench passed" "$out/sim_corrupt.log"; then
  echo "bench passed with corrupted SDRAM words"
  exit 1
fi
echo "corrupted SDRAM words caught"
