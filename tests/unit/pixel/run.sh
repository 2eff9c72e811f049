#!/bin/sh
# lint and bring-up testbenches of the pixel path units
# every step must pass, and every planted fault must be caught
cd "$(dirname "$0")/../../.."
out=build/pixel/unit
mkdir -p $out
status=0

fail() {
  echo "FAIL $1"
  status=1
}

# a testbench passes only with a closing line of zero failures and no assertion message
passed() {
  ! grep -qE "^ERROR|%Error|FAIL" $1 && grep -qE "^[0-9]+ passed, 0 failed$" $1
}

# lint with all three tools
for unit in async_fifo:rtl/cdc_sync.sv:rtl/async_fifo.sv \
            cdc_sync:rtl/cdc_sync.sv \
            cdc_pulse:rtl/cdc_sync.sv \
            cdc_gray_count:rtl/cdc_sync.sv \
            pixel_table_ram:rtl/pixel_table_ram.sv \
            spot_fill:rtl/spot_fill.sv \
            spot_classifier:rtl/pixel_table_ram.sv:rtl/spot_classifier.sv \
            shading_sep:rtl/pixel_table_ram.sv:rtl/spot_classifier.sv:rtl/shading_sep.sv \
            segment:rtl/segment.sv \
            encoder_trigger:rtl/cdc_sync.sv:rtl/encoder_trigger.sv; do
  top=${unit%%:*}
  files=$(echo ${unit#*:} | tr : ' ')
  verilator --lint-only -Wall tests/unit/pixel/lint.vlt rtl/rmc_pkg.sv $files --top-module $top \
    > $out/lint_$top.log 2>&1 || fail "verilator lint $top"
  iverilog -g2012 -o $out/lint_$top.vvp -s $top rtl/rmc_pkg.sv $files \
    > $out/iverilog_$top.log 2>&1 || fail "iverilog $top"
  grep -q "warning" $out/iverilog_$top.log && fail "iverilog warnings $top"
  yosys -q -p "read_slang rtl/rmc_pkg.sv $files --top $top; hierarchy -check" \
    > $out/slang_$top.log 2>&1 || fail "read_slang $top"
done

# asynchronous fifo
iverilog -g2012 -o $out/tb_async_fifo rtl/cdc_sync.sv rtl/async_fifo.sv tests/unit/pixel/tb_async_fifo.sv
timeout 600 vvp -n $out/tb_async_fifo > $out/async_fifo.log 2>&1
passed $out/async_fifo.log || fail "async_fifo testbench"
grep -H "passed," $out/async_fifo.log

iverilog -g2012 -DPLANT_GRAY_JUMP -o $out/tb_async_fifo_plant rtl/cdc_sync.sv rtl/async_fifo.sv tests/unit/pixel/tb_async_fifo.sv \
  > $out/tb_async_fifo_plant.build.log 2>&1
timeout 600 vvp -n $out/tb_async_fifo_plant > $out/async_fifo_plant.log 2>&1
passed $out/async_fifo_plant.log && fail "planted Gray jump not caught"

iverilog -g2012 -P tb_async_fifo.WIDTH=8 -P tb_async_fifo.DEPTH_LOG2=4 -o $out/tb_async_fifo_16 \
  rtl/cdc_sync.sv rtl/async_fifo.sv tests/unit/pixel/tb_async_fifo.sv
timeout 600 vvp -n $out/tb_async_fifo_16 > $out/async_fifo_16.log 2>&1
passed $out/async_fifo_16.log || fail "async_fifo testbench, 16 places"
grep -H "passed," $out/async_fifo_16.log

# pulse and Gray count synchronizers
iverilog -g2012 -o $out/tb_cdc rtl/cdc_sync.sv tests/unit/pixel/tb_cdc.sv
timeout 600 vvp -n $out/tb_cdc > $out/cdc.log 2>&1
passed $out/cdc.log || fail "cdc testbench"
grep -H "passed," $out/cdc.log

iverilog -g2012 -DPLANT_GRAY_JUMP -o $out/tb_cdc_plant rtl/cdc_sync.sv tests/unit/pixel/tb_cdc.sv \
  > $out/tb_cdc_plant.build.log 2>&1
timeout 600 vvp -n $out/tb_cdc_plant > $out/cdc_plant.log 2>&1
passed $out/cdc_plant.log && fail "planted Gray count jump not caught"

# shading and separation
python3 tests/unit/pixel/gen_shading.py $out/shading > $out/gen_shading.log 2>&1 || fail "gen_shading"
cat $out/gen_shading.log
iverilog -g2012 -o $out/tb_shading rtl/pixel_table_ram.sv rtl/spot_fill.sv rtl/spot_classifier.sv \
  rtl/shading_sep.sv tests/unit/pixel/tb_shading_sep.sv
timeout 900 vvp -n $out/tb_shading +dir=$out/shading > $out/shading.log 2>&1
passed $out/shading.log || fail "shading_sep testbench"
grep "hue fills" $out/shading.log
grep "first stream index" $out/shading.log
grep -H "passed," $out/shading.log

mkdir -p $out/shading_plant
cp $out/shading/shading_pix.txt $out/shading/shading_reg.txt $out/shading/shading_hue*.txt $out/shading_plant/
awk 'NR == 2000 { $6 = substr($6, 1, 15) (substr($6, 16, 1) == "0" ? "1" : "0") } { print }' \
  $out/shading/shading_exp.txt > $out/shading_plant/shading_exp.txt
timeout 900 vvp -n $out/tb_shading +dir=$out/shading_plant > $out/shading_plant.log 2>&1
passed $out/shading_plant.log && fail "planted shading output not caught"

# one hue table entry of the expected fill flipped
mkdir -p $out/hue_plant
cp $out/shading/shading_pix.txt $out/shading/shading_reg.txt $out/shading/shading_exp.txt \
  $out/shading/shading_hue*.txt $out/hue_plant/
awk 'NR == 9000 { $1 = 1 - $1 } { print }' $out/shading/shading_hue4.txt > $out/hue_plant/shading_hue4.txt
timeout 900 vvp -n $out/tb_shading +dir=$out/hue_plant > $out/hue_plant.log 2>&1
grep -q "hue table 4: 1 entries differ" $out/hue_plant.log || fail "planted hue table entry not caught"

# segmentation through the run fifo
python3 tests/unit/pixel/gen_segment.py $out/segment > $out/gen_segment.log 2>&1 || fail "gen_segment"
cat $out/gen_segment.log
iverilog -g2012 -o $out/tb_segment rtl/rmc_pkg.sv rtl/cdc_sync.sv rtl/async_fifo.sv rtl/segment.sv tests/unit/pixel/tb_segment.sv
timeout 600 vvp -n $out/tb_segment +dir=$out/segment > $out/segment.log 2>&1
passed $out/segment.log || fail "segment testbench"
python3 tests/unit/pixel/check_segment.py $out/segment/segment_exp.txt $out/segment/segment_got.txt \
  > $out/segment_check.log 2>&1
passed $out/segment_check.log || fail "segment records"
grep -H "passed," $out/segment.log
grep -H "passed," $out/segment_check.log

iverilog -g2012 -DPLANT_FREE_FALL -o $out/tb_segment_plant rtl/rmc_pkg.sv rtl/cdc_sync.sv rtl/async_fifo.sv \
  rtl/segment.sv tests/unit/pixel/tb_segment.sv > $out/tb_segment_plant.build.log 2>&1
mkdir -p $out/segment_plant
cp $out/segment/segment_pix.txt $out/segment/segment_reg.txt $out/segment_plant/
timeout 600 vvp -n $out/tb_segment_plant +dir=$out/segment_plant > $out/segment_plant.log 2>&1
grep -q "fifo_free fell" $out/segment_plant.log || fail "planted free count fall not caught"

awk 'NR == 4 { $5 = $5 + 1 } { print }' $out/segment/segment_exp.txt > $out/segment_exp_plant.txt
python3 tests/unit/pixel/check_segment.py $out/segment_exp_plant.txt $out/segment/segment_got.txt \
  > $out/segment_check_plant.log 2>&1
passed $out/segment_check_plant.log && fail "planted run moment not caught"

awk '$1 == "L" && $2 == "000b" { $5 = 1 - $5 } { print }' $out/segment/segment_exp.txt > $out/segment_exp_change.txt
cmp -s $out/segment/segment_exp.txt $out/segment_exp_change.txt && fail "plane change plant did not take"
python3 tests/unit/pixel/check_segment.py $out/segment_exp_change.txt $out/segment/segment_got.txt \
  > $out/segment_check_change.log 2>&1
passed $out/segment_check_change.log && fail "planted plane change flag not caught"

# encoder and line triggers
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style tests/unit/pixel/lint.vlt \
  rtl/rmc_pkg.sv rtl/cdc_sync.sv rtl/encoder_trigger.sv tests/unit/pixel/tb_encoder_trigger.sv \
  --top-module tb_encoder_trigger -Mdir $out/vl_encoder -o tb > $out/vl_encoder.log 2>&1 || fail "verilator encoder build"
timeout 600 $out/vl_encoder/tb > $out/encoder.log 2>&1
passed $out/encoder.log || fail "encoder_trigger testbench"
grep "m/s" $out/encoder.log
grep -H "passed," $out/encoder.log

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DPLANT_SPACING tests/unit/pixel/lint.vlt \
  rtl/rmc_pkg.sv rtl/cdc_sync.sv rtl/encoder_trigger.sv tests/unit/pixel/tb_encoder_trigger.sv \
  --top-module tb_encoder_trigger -Mdir $out/vl_encoder_plant -o tb > $out/vl_encoder_plant.log 2>&1 || fail "verilator encoder plant build"
timeout 600 $out/vl_encoder_plant/tb > $out/encoder_plant.log 2>&1
passed $out/encoder_plant.log && fail "planted trigger spacing not caught"

if [ $status -eq 0 ]; then echo "pixel unit tests: all passed"; else echo "pixel unit tests: FAILED"; fi
exit $status
