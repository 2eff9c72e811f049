#!/bin/sh
# Synthesis of the units that carry the ink planes, built for four planes and
# for three, so that the difference is the cost of one plane as built.
set -e
cd "$(dirname "$0")/../../.."
out=build/plane_cost

build_planes() {
  dir=$out/p$1
  mkdir -p $dir
  sed "s/localparam int PLANES      = 4;/localparam int PLANES      = $1;/" rtl/rmc_pkg.sv > $dir/rmc_pkg.sv
  grep -q "localparam int PLANES      = $1;" $dir/rmc_pkg.sv

  # segment merges its skid outputs with a four-term OR, which loses a term
  # with three planes
  cp rtl/segment.sv $dir/segment.sv
  if [ $1 -eq 3 ]; then
    sed -i "s/ | skid_held\[3\];/;/" $dir/segment.sv
    grep -q "skid_held\[0\] | skid_held\[1\] | skid_held\[2\];" $dir/segment.sv
  fi

  yosys -q -l $dir/segment.log -p "read_slang $dir/rmc_pkg.sv $dir/segment.sv --top segment; \
    synth_ecp5 -nowidelut -top segment; tee -q -o $dir/segment.stat.txt stat"

  yosys -q -l $dir/labeler.log -p "read_slang $dir/rmc_pkg.sv \
    rtl/centroid_divider.sv rtl/labeler_join.sv rtl/labeler.sv --top labeler; \
    synth_ecp5 -nowidelut -top labeler; tee -q -o $dir/labeler.stat.txt stat"
}

# the matcher does not use PLANES, it closes SLOTS result slots, five as built
build_slots() {
  dir=$out/s$1
  mkdir -p $dir
  sed "s/localparam int          SLOTS         = 5;/localparam int          SLOTS         = $1;/" \
    rtl/matcher.sv > $dir/matcher.sv
  grep -q "SLOTS         = $1;" $dir/matcher.sv

  yosys -q -l $dir/matcher.log -p "read_slang rtl/rmc_pkg.sv $dir/matcher.sv --top matcher; \
    synth_ecp5 -nowidelut -top matcher; tee -q -o $dir/matcher.stat.txt stat"
}

# a failed background build must stop the script, so every job is waited on by its id
build_planes 4 & four=$!
build_planes 3 & three=$!
wait $four
wait $three

# The labeler's line store is 2 x PLANES x 256 words of 30 bits. Five planes
# take 2,560 words when the plane is the top address field, and a space of
# 4,096 when it is not.
cat > $out/line_store.sv <<'END'
module line_store #(parameter int DEPTH = 2048) (
  input  logic        clk,
  input  logic        write,
  input  logic [11:0] write_address,
  input  logic [29:0] write_data,
  input  logic [11:0] read_address,
  output logic [29:0] read_data
);
  (* no_rw_check *) logic [29:0] store [DEPTH];
  always_ff @(posedge clk) begin
    if (write) store[write_address] <= write_data;
    read_data <= store[read_address];
  end
endmodule
END
for depth in 2048 2560 4096; do
  yosys -q -l $out/line_store_$depth.log -p "read_slang $out/line_store.sv --top line_store \
    -G DEPTH=$depth; synth_ecp5 -nowidelut -top line_store; tee -q -o $out/line_store_$depth.stat.txt stat"
done

build_slots 5 & five=$!
build_slots 4 & fewer=$!
wait $five
wait $fewer

python3 tests/unit/pixel/plane_cost.py $out
