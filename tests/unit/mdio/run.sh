#!/bin/sh
# Unit bench of the MDIO master and PHY reset through the block 0 registers,
# at the full pulse and wait lengths, then once with a planted PHY fault that
# must fail it.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/mdio/bench}
mkdir -p "$out"
cd "$root"

# verilator, because the full 10 ms and 5 ms take minutes under icarus
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_mdio \
  -Mdir "$out/verilator" rtl/eth_mdio.sv rtl/eth_regs.sv tests/unit/mdio/tb_mdio.sv \
  > "$out/build.log" 2>&1

"$out/verilator/Vtb_mdio" > "$out/sim.log" 2>&1 || true
grep -E "FAIL|PASS" "$out/sim.log" | tail -20
grep -qx PASS "$out/sim.log"

"$out/verilator/Vtb_mdio" +fault=phy > "$out/sim_phy.log" 2>&1 || true
if grep -q "^FAIL [1-9]" "$out/sim_phy.log"; then
  echo "planted fault phy caught"
else
  echo "planted fault phy not caught"
  exit 1
fi
