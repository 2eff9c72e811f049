module arith #(
  parameter WIDTH = 8
) (
  input  [WIDTH-1:0]        a,
  input  [WIDTH-1:0]        b,
  input                     subtract,
  output [WIDTH:0]          sum,
  output [WIDTH-1:0]        difference,
  output [WIDTH-1:0]        step,
  output [WIDTH-1:0]        either,
  output                    below,
  output                    not_below,
  output                    signed_below,
  output                    above_constant
);

  assign sum            = a + b;
  assign difference     = a - b;
  assign step           = a + 1'b1;
  assign either         = subtract ? a - b : a + b;
  assign below          = a < b;
  assign not_below      = a >= b;
  assign signed_below   = $signed(a) < $signed(b);
  assign above_constant = a > WIDTH * 3;

endmodule

module arith_set (
  input  [15:0] a,
  input  [15:0] b,
  input         subtract,
  output [563:0] result
);

  // widths 5 to 16 side by side, 4 w + 5 result bits each
  genvar w;
  for (w = 5; w <= 16; w = w + 1) begin : width
    localparam BASE = 2 * w * w + 3 * w - 65;
    wire [4*w+4:0] out;

    assign result[BASE +: 4*w+5] = out;

    arith #(.WIDTH(w)) u_arith (
      .a(a[w-1:0]), .b(b[w-1:0]), .subtract(subtract),
      .sum(out[w:0]), .difference(out[2*w:w+1]), .step(out[3*w:2*w+1]),
      .either(out[4*w:3*w+1]), .below(out[4*w+1]), .not_below(out[4*w+2]),
      .signed_below(out[4*w+3]), .above_constant(out[4*w+4])
    );
  end

endmodule
