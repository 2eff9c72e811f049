#!/bin/sh
# Out-of-context timing of eth_subsystem. Usage: tests/unit/eth/ooc.sh [seed]
# The I/O cells are replaced by their behavioural models from sim/ecp5,
# because nextpnr places IDDRX1F and ODDRX1F only next to a top-level pin.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=${OOC_OUT:-$root/build/eth/ooc/seed$seed}
mkdir -p "$out"
cd "$root"

# the transmit clock delay is a pad cell, passed through here
echo 'module DELAYG #(parameter DEL_MODE = "", parameter DEL_VALUE = 0) (input A, output Z); assign Z = A; endmodule' \
  > "$out/DELAYG.sv"

rtl="rtl/rmc_pkg.sv rtl/cdc_sync.sv rtl/async_fifo.sv rtl/eth_crc.sv rtl/eth_rgmii_rx.sv
  rtl/eth_rgmii_tx.sv rtl/eth_rx_parse.sv rtl/eth_tx.sv rtl/eth_mdio.sv rtl/eth_regs.sv
  rtl/word_ram.sv rtl/regbus_engine.sv rtl/reg_bridge.sv rtl/reg_fanout.sv rtl/result_stream.sv
  rtl/eth_subsystem.sv"
yosys -l "$out/synth.log" -q -p "read_verilog sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v; \
  read_slang $(echo $rtl) $out/DELAYG.sv --top eth_subsystem; hierarchy -top eth_subsystem; flatten; \
  delete IDDRX1F ODDRX1F; synth_ecp5 -nowidelut -top eth_subsystem -json $out/eth_subsystem.json; \
  tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json "$out/eth_subsystem.json" --pre-pack tests/unit/eth/ooc_clocks.py --seed "$seed" \
  --report "$out/eth_subsystem_report.json" -l "$out/pnr.log" -q || true

grep -E "Max frequency for clock" "$out/pnr.log" | tail -5
