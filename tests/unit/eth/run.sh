#!/bin/sh
# Bring-up bench of eth_subsystem. Usage: tests/unit/eth/run.sh [build dir]
# SIM=verilator runs it under Verilator instead of Icarus.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/eth/bench}
sim=${SIM:-icarus}
mkdir -p "$out"
cd "$root"

sources="rtl/cdc_sync.sv rtl/async_fifo.sv rtl/eth_crc.sv rtl/eth_rgmii_rx.sv
  rtl/eth_rgmii_tx.sv rtl/eth_rx_parse.sv rtl/eth_tx.sv rtl/eth_mdio.sv rtl/eth_regs.sv
  rtl/word_ram.sv rtl/regbus_engine.sv rtl/reg_bridge.sv rtl/reg_fanout.sv rtl/result_stream.sv
  rtl/eth_subsystem.sv
  sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/DELAYG.v tests/unit/eth/tb_eth.sv"

# receive fifo flags against the plain fifo, and two planted flag faults
fifo="rtl/cdc_sync.sv rtl/async_fifo.sv tests/unit/eth/tb_rx_fifo.sv"
for variant in 4: 11: 4:PLANT_ROOM 4:PLANT_READY; do
  depth=${variant%%:*}
  plant=${variant#*:}
  log="$out/rx_fifo_$depth$plant.log"
  iverilog -g2012 -P tb_rx_fifo.DEPTH_LOG2=$depth ${plant:+-D$plant} -o "$out/tb_rx_fifo.vvp" -s tb_rx_fifo $fifo
  vvp -n "$out/tb_rx_fifo.vvp" > "$log" 2>&1 || true
  if grep -qE "^[0-9]+ passed, 0 failed$" "$log" && ! grep -q FAIL "$log"; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = pass ] && [ -n "$plant" ] || [ "$result" = fail ] && [ -z "$plant" ]; then
    echo "FAIL receive fifo bench, depth $depth ${plant:-no plant}: $(tail -2 "$log" | head -1)"
    exit 1
  fi
done

python3 tests/unit/eth/gen.py "$out"
rm -f "$out/got.txt"

if [ "$sim" = verilator ]; then
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_eth \
    -Mdir "$out/verilator" $sources > "$out/build.log" 2>&1
  "$out/verilator/Vtb_eth" +dir="$out" > "$out/sim.log" 2>&1 || true
else
  iverilog -g2012 -o "$out/tb_eth.vvp" -s tb_eth $sources
  vvp -n "$out/tb_eth.vvp" +dir="$out" > "$out/sim.log" 2>&1 || true
fi

# an assertion of the RTL that fails ends the bench
if grep -qE "^ERROR|%Error" "$out/sim.log"; then
  echo "FAIL assertion: $(grep -m1 -E "^ERROR|%Error" "$out/sim.log")"
  exit 1
fi

python3 tests/unit/eth/check.py "$out"
