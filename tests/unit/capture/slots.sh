#!/bin/sh
# Bench of capture_slots alone under Icarus.
# Usage: tests/unit/capture/slots.sh [build dir]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/capture/slots}
mkdir -p "$out"
cd "$root"

iverilog -g2012 -o "$out/tb_slots.vvp" -s tb_slots rtl/capture_slots.sv \
  tests/unit/capture/tb_slots.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
vvp -n "$out/tb_slots.vvp" > "$out/sim.log" 2>&1 || true
grep -E "FAIL|PASS|ERROR" "$out/sim.log"
grep -qx PASS "$out/sim.log"
! grep -q "^ERROR" "$out/sim.log"
