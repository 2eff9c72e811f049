#!/bin/sh
# out-of-context synthesis and timing of the matcher at obj_clk plus a third.
# Usage: tests/unit/matcher/ooc.sh [seed]
set -e
cd "$(dirname "$0")/../../.."
seed=${1:-1}
out=build/matcher/ooc
mkdir -p $out

yosys -l $out/yosys.log -p "read_slang rtl/rmc_pkg.sv rtl/matcher.sv --top matcher; synth_ecp5 -nowidelut -top matcher -json $out/matcher.json; stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json $out/matcher.json --freq 100 --seed $seed --report $out/matcher_report$seed.json \
  -l $out/nextpnr$seed.log
