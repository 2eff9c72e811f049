#!/bin/sh
# Bench of the sys_clk reset alone in the reset supervisor, then once with
# the stretch held off and once with a copy of pix_rst held low, each of
# which must fail it.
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

vvp -n "$out/tb_supervisor.vvp" +fault=copy > "$out/sim_copy.log" 2>&1 || true
if grep -q "FAIL pix_rst copies" "$out/sim_copy.log"; then
  echo "planted fault copy caught"
else
  echo "planted fault copy not caught"
  exit 1
fi

# PHY reset pulse from wake-up and after a sys_clk reset, through the unit's
# reset copy; verilator for the two 10 ms pulses, and flops without an initial
# value start at zero as they do at wake-up
rtl="rtl/cdc_sync.sv rtl/reset_sync.sv rtl/reset_supervisor.sv rtl/eth_mdio.sv rtl/eth_regs.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_phy_reset \
  -Mdir "$out/phy_reset" $rtl rtl/reset_copy.sv tests/unit/resets/tb_phy_reset.sv \
  > "$out/phy_reset_build.log" 2>&1
"$out/phy_reset/Vtb_phy_reset" > "$out/phy_reset.log" 2>&1 || true
grep -E "FAIL|PASS" "$out/phy_reset.log" | tail -20
grep -qx PASS "$out/phy_reset.log"

# copies that start low, as before they had an initial value, must fail it
sed '/initial rst_out\[k\] = 1.b1;/d' rtl/reset_copy.sv > "$out/reset_copy_low.sv"
if cmp -s rtl/reset_copy.sv "$out/reset_copy_low.sv"; then
  echo "planted fault copy_low could not be made"
  exit 1
fi
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_phy_reset \
  -Mdir "$out/phy_reset_low" $rtl "$out/reset_copy_low.sv" tests/unit/resets/tb_phy_reset.sv \
  > "$out/phy_reset_low_build.log" 2>&1
"$out/phy_reset_low/Vtb_phy_reset" > "$out/phy_reset_low.log" 2>&1 || true
if grep -q "^FAIL [1-9]" "$out/phy_reset_low.log"; then
  echo "planted fault copy_low caught"
else
  echo "planted fault copy_low not caught"
  exit 1
fi
