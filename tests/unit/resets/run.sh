#!/bin/sh
# Bench of the sys_clk reset alone in the reset supervisor, then once with
# the stretch held off, which must fail it.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/resets/bench}
mkdir -p "$out"
cd "$root"

iverilog -g2012 -o "$out/tb_supervisor.vvp" -s tb_supervisor rtl/cdc_sync.sv \
  rtl/reset_sync.sv rtl/reset_supervisor.sv tests/unit/resets/tb_supervisor.sv

vvp -n "$out/tb_supervisor.vvp" > "$out/sim.log" 2>&1 || true
grep -E "FAIL|PASS" "$out/sim.log" | tail -20
grep -qx PASS "$out/sim.log"

vvp -n "$out/tb_supervisor.vvp" +fault=stuck > "$out/sim_stuck.log" 2>&1 || true
if grep -q "^FAIL [1-9]" "$out/sim_stuck.log"; then
  echo "planted fault stuck caught"
else
  echo "planted fault stuck not caught"
  exit 1
fi
