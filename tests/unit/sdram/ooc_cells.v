// out-of-context stand-ins for the i/o registers, one fabric flop each, so
// that the paths into and out of them are timed inside the fabric
module ODDRX1F (input SCLK, input RST, input D0, input D1, output reg Q);
  always @(posedge SCLK) Q <= D0;
endmodule

module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output Q1);
  always @(posedge SCLK) Q0 <= D;
  assign Q1 = 1'b0;
endmodule
