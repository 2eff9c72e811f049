#!/bin/sh
# usage: tests/unit/tbmodels/run.sh BUILD_DIR BENCH PLUSARGS...
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
bench=$2
shift 2
case $bench in
  tb_models) sources="tb/tb_pkg.sv tb/sdram_model.sv tb/qspi_flash_model.sv tb/phy_mdio_model.sv" ;;
  tb_rx_directives) sources="tb/tb_pkg.sv tb/rgmii_rx_driver.sv" ;;
  *) echo "unknown bench $bench"; exit 1 ;;
esac
if [ ! -x "$out/$bench/$bench" ]; then
  mkdir -p "$out/$bench"
  cd "$root"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    -Mdir "$out/$bench" -o "$bench" $sources "tests/unit/tbmodels/$bench.sv" \
    > "$out/$bench/build.log" 2>&1 || { tail -30 "$out/$bench/build.log"; exit 1; }
fi
exec "$out/$bench/$bench" "$@"
