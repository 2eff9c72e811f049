#!/bin/sh
# Unit bench of sdram_ctrl under Icarus, with the part model of this folder.
# Usage: tests/unit/sdram/run.sh [build dir]
# The bench must pass at the chosen sdram clock phase and must fail with the
# clock moved 3.2 ns earlier, where the read capture falls outside the data.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/sdram/bench}
mkdir -p "$out"
cd "$root"

# lint of the unit alone, which rmc_top does not yet instantiate
verilator --lint-only -Wall lint/waivers.vlt sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v \
  rtl/sdram_io.sv rtl/sdram_ctrl.sv --top-module sdram_ctrl
yosys -q -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/sdram_io.sv rtl/sdram_ctrl.sv \
  --top sdram_ctrl; hierarchy -check -top sdram_ctrl"

iverilog -g2012 -o "$out/tb_sdram.vvp" -s tb_sdram sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v \
  rtl/sdram_io.sv rtl/sdram_ctrl.sv tests/unit/sdram/sdram_model.sv tests/unit/sdram/tb_sdram.sv

status=0
vvp -n "$out/tb_sdram.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -qE "^[0-9]+ passed, 0 failed$" "$out/run.log" && ! grep -q "^ERROR" "$out/run.log" || status=1

vvp -n "$out/tb_sdram.vvp" +phase_ps=2000 +random_bursts=60 +capture_us=50 > "$out/early_clock.log" 2>&1 || true
if grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$" "$out/early_clock.log"; then
  echo "early sdram clock: bench fails as it must"
else
  echo "FAIL early sdram clock was not caught"
  status=1
fi
exit $status
