// a LUT4 whose table is inverted when the run is given +plant_lut, so that one
// build serves the netlist as synthesized and the netlist with a planted fault
module PLANTED_LUT4 (input A, B, C, D, output Z);
  parameter [15:0] INIT = 16'h0000;
  reg invert = 1'b0;
  initial invert = $test$plusargs("plant_lut");
  assign Z = INIT[{D, C, B, A}] ^ invert;
endmodule
