// one table lookup per LUT, the function of the Yosys LUT4 and LUT2 models in
// a form that Verilator compiles as a single expression
module LUT4 (input A, B, C, D, output Z);
  parameter [15:0] INIT = 16'h0000;
  assign Z = INIT[{D, C, B, A}];
endmodule

module LUT2 (input A, B, output Z);
  parameter [3:0] INIT = 4'h0;
  assign Z = INIT[{B, A}];
endmodule
