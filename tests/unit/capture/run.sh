#!/bin/sh
# Bench of capture_top, first under Verilator with the behavioural SDRAM
# stand-in, then under Icarus with sdram_ctrl and the part model of the SDRAM
# bench. Usage: tests/unit/capture/run.sh [build dir]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/capture/bench}
mkdir -p "$out"
cd "$root"

rtl="rtl/cdc_sync.sv rtl/capture_fifo.sv rtl/capture_pixel.sv rtl/capture_channel.sv rtl/capture_writer.sv
  rtl/capture_slots.sv rtl/capture_reader.sv rtl/capture_regs.sv rtl/capture_top.sv"
status=0

# stand-in
verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-UNUSEDSIGNAL \
  -Wno-UNUSEDPARAM --top-module tb_capture -Mdir "$out/verilator" -j 3 \
  $rtl tests/unit/capture/sdram_standin.sv tests/unit/capture/tb_capture.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
if grep -E "^%Warning" "$out/build.log" | grep -v "tests/unit"; then
  echo "warnings in the capture RTL"
  status=1
fi
"$out/verilator/Vtb_capture" > "$out/standin.log" 2>&1 || true
grep -E "capture bench" "$out/standin.log" | sed 's/^/stand-in: /'
grep -q "capture bench passed" "$out/standin.log" || status=1
if grep -q "%Error" "$out/standin.log"; then
  echo "stand-in: an assertion of the RTL failed"
  status=1
fi

# the bench must notice one flipped bit in every 500 words written
"$out/verilator/Vtb_capture" +sdram_corrupt=500 > "$out/corrupt.log" 2>&1 || true
if grep -q "capture bench passed" "$out/corrupt.log"; then
  echo "stand-in: bench passed with corrupted SDRAM words"
  status=1
else
  echo "stand-in: corrupted SDRAM words caught"
fi

# controller and part model
iverilog -g2012 -DSDRAM_PART -o "$out/tb_capture.vvp" -s tb_capture $rtl sim/ecp5/ODDRX1F.v \
  sim/ecp5/IDDRX1F.v rtl/sdram_io.sv rtl/sdram_ctrl.sv tests/unit/sdram/sdram_model.sv \
  tests/unit/capture/tb_capture.sv > "$out/icarus_build.log" 2>&1 \
  || { cat "$out/icarus_build.log"; exit 1; }
vvp -n "$out/tb_capture.vvp" > "$out/controller.log" 2>&1 || true
grep -E "capture bench|^ERROR" "$out/controller.log" | head -20 | sed 's/^/controller: /'
grep -q "capture bench passed" "$out/controller.log" || status=1
# an assertion of the RTL prints ERROR under Icarus and lets the run go on
if grep -q "^ERROR" "$out/controller.log"; then
  echo "controller: an assertion of the RTL failed"
  status=1
fi

exit $status
