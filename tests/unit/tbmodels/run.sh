#!/bin/sh
# usage: tests/unit/tbmodels/run.sh BUILD_DIR SCENARIO
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
scenario=$2
mkdir -p "$out/$scenario"
if [ ! -x "$out/verilator/tb_models" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_models \
    -Mdir "$out/verilator" -o tb_models \
    "$root/tb/sdram_model.sv" "$root/tb/qspi_flash_model.sv" "$root/tb/phy_mdio_model.sv" \
    "$root/tests/unit/tbmodels/tb_models.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
fi
exec "$out/verilator/tb_models" +scenario="$scenario" +dir="$out/$scenario"
