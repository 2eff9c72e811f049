#!/bin/sh
# Unit bench of sdram_ctrl under Icarus, with the part model of this folder.
# Usage: tests/unit/sdram/run.sh [build dir]
# The bench must pass at the chosen sdram clock phase with the shortest and
# the longest assumed return delay (clock to pad and board, 2.2 and 4.2 ns),
# and must fail with the clock 2.0 ns earlier, where the read capture falls
# outside the data, with the read return a cycle late, and without a reset,
# where the outputs are unknown.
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
vvp -n "$out/tb_sdram.vvp" +return_ps=2200 > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -qE "^[0-9]+ passed, 0 failed$" "$out/run.log" && ! grep -q "^ERROR" "$out/run.log" || status=1

vvp -n "$out/tb_sdram.vvp" +return_ps=4200 +random_bursts=100 +capture_us=200 > "$out/late_return.log" 2>&1 || true
grep -E "^(PASS|FAIL) (random|256|part)" "$out/late_return.log" | sed 's/^/return 4.2 ns: /'
grep -qE "^[0-9]+ passed, 0 failed$" "$out/late_return.log" && ! grep -q "^ERROR" "$out/late_return.log" || status=1

vvp -n "$out/tb_sdram.vvp" +phase_ps=2000 +return_ps=2200 +random_bursts=60 +capture_us=50 > "$out/early_clock.log" 2>&1 || true
if grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$" "$out/early_clock.log"; then
  echo "early sdram clock: bench fails as it must"
else
  echo "FAIL early sdram clock was not caught"
  status=1
fi
iverilog -g2012 -Ptb_sdram.READ_DELAY=8 -o "$out/tb_sdram_late.vvp" -s tb_sdram sim/ecp5/ODDRX1F.v \
  sim/ecp5/IDDRX1F.v rtl/sdram_io.sv rtl/sdram_ctrl.sv tests/unit/sdram/sdram_model.sv \
  tests/unit/sdram/tb_sdram.sv
vvp -n "$out/tb_sdram_late.vvp" +random_bursts=30 +capture_us=20 > "$out/late_read.log" 2>&1 || true
if grep -q "^FAIL first word" "$out/late_read.log" && grep -q "^FAIL random bursts" "$out/late_read.log"; then
  echo "read return one cycle late: first word and data checks fail as they must"
else
  echo "FAIL a read return one cycle late was not caught"
  status=1
fi

vvp -n "$out/tb_sdram.vvp" +skip_reset > "$out/no_reset.log" 2>&1 || true
if grep -q "^FAIL no unknown output after reset" "$out/no_reset.log"; then
  echo "no reset: unknown outputs are caught"
else
  echo "FAIL unknown outputs without a reset were not caught"
  status=1
fi
exit $status
