#!/bin/sh
# out-of-context synthesis and timing of one labeler at obj_clk plus a third
set -e
cd "$(dirname "$0")/../../.."
out=${OOC_OUT:-build/labeler/ooc}
src=${OOC_RTL:-rtl}
rtl="$src/rmc_pkg.sv $src/centroid_divider.sv $src/labeler_join.sv $src/labeler.sv"
synth="synth_ecp5 -nowidelut -cmp2softlogic"
mkdir -p $out

# per part, hierarchy kept
yosys -q -l $out/parts.log -p "read_slang --keep-hierarchy $rtl --top labeler; \
  $synth -noflatten -top labeler; tee -o $out/parts.txt stat"

# whole unit, as the top-level flow builds it
yosys -q -l $out/yosys.log -p "read_slang $rtl --top labeler; \
  $synth -top labeler -json $out/labeler.json; tee -o $out/stat.txt stat"

# largest fanouts after packing
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $out/labeler.json \
  --pack-only --write $out/packed.json -l $out/pack.log > /dev/null 2>&1
python3 tests/unit/labeler/fanout.py $out/packed.json --min 50 > $out/fanout.txt

for seed in 1 2 3; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json $out/labeler.json --freq 100 --seed $seed \
    --report $out/report_seed$seed.json -l $out/nextpnr_seed$seed.log > /dev/null 2>&1 &
done
wait

for seed in 1 2 3; do
  grep "Max frequency for clock" $out/nextpnr_seed$seed.log | tail -n 1 | grep .
done
grep -E "(CCU2C|LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$" $out/stat.txt
head -n 12 $out/fanout.txt
