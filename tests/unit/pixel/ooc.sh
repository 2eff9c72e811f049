#!/bin/sh
# out-of-context synthesis and place and route of one pixel-path unit at 133 MHz
# usage: ooc.sh UNIT FILES..., with SEED (default 1) for nextpnr
set -e
unit=$1
shift
seed=${SEED:-1}
out=build/pixel
mkdir -p $out/seed$seed

yosys -l $out/$unit.synth.log -p "read_slang rtl/rmc_pkg.sv $* --top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -o $out/$unit.stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $seed \
  --json $out/$unit.json --freq 133 --report $out/seed$seed/${unit}_report.json \
  --log $out/seed$seed/$unit.pnr.log
