module arith_set_gold (
  input  [15:0]  a,
  input  [15:0]  b,
  input          subtract,
  input          chain_in,
  output [563:0] result
);

  arith_set u_set (.a(a), .b(b), .subtract(subtract), .result(result));

endmodule
