#!/bin/sh
# Out-of-context timing of capture_top with sdram_ctrl inside. Usage:
# tests/unit/capture/ooc.sh [seed ...]
# One synthesis, then one nextpnr run per seed, side by side. The SDRAM I/O
# registers are the one-flop stand-ins of the SDRAM bench, for the reason
# given there, and the dq tristates become logic.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
seeds=${*:-1}
out=$root/build/capture/ooc
mkdir -p "$out"
cd "$root"

rtl="rtl/cdc_sync.sv rtl/capture_fifo.sv rtl/capture_pixel.sv rtl/capture_channel.sv rtl/capture_writer.sv
  rtl/capture_slots.sv rtl/capture_reader.sv rtl/capture_regs.sv rtl/sdram_io.sv rtl/sdram_ctrl.sv
  rtl/capture_top.sv"
yosys -q -l "$out/synth.log" -p "read_verilog tests/unit/sdram/ooc_cells.v; \
  read_slang $(echo $rtl) --top capture_top; hierarchy -top capture_top; proc; flatten; \
  tribuf -formal; synth_ecp5 -top capture_top -json $out/capture_top.json; \
  tee -q -o $out/stat.txt stat"

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/capture_top.json" --pre-pack tests/unit/capture/ooc_clocks.py --seed "$seed" \
    --report "$out/report_seed$seed.json" -l "$out/pnr_seed$seed.log" -q &
done
wait

# a seed without its frequency lines fails
status=0
for seed in $seeds; do
  grep -H "Max frequency for clock" "$out/pnr_seed$seed.log" | tail -2 | grep . || status=1
done
exit $status
