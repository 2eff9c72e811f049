module groups (
  input             clk,
  input             rst_in,
  input             a,
  input             b,
  input             c,
  input      [3:0]  d,
  input      [15:0] w,
  output reg [3:0]  held,
  output reg [3:0]  few,
  output reg [15:0] many
);

  reg rst;

  always @(posedge clk)
    rst <= rst_in;

  // eight on rst, kept on LSR
  always @(posedge clk)
    if (rst)
      held <= 4'd0;
    else
      held <= d;

  always @(posedge clk)
    if (rst)
      few <= 4'd0;
    else
      few <= few + 4'd1;

  // sixteen on a logic reset, kept on LSR
  always @(posedge clk)
    if (a ^ c)
      many <= 16'd0;
    else
      many <= w;

endmodule

module groups_small (
  input            clk,
  input            a,
  input            b,
  input      [3:0] d,
  output reg [3:0] q
);

  // four on a logic reset, moved to data inputs
  always @(posedge clk)
    if (a & b)
      q <= 4'd0;
    else
      q <= d;

endmodule
