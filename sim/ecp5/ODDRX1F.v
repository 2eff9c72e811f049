// D0 and D1 are taken at a rising edge of SCLK. D0 drives Q while SCLK is
// high in the following cycle and D1 while it is low. D1 is held from the
// rising edge, so that equal D0 and D1 give no zero-width pulse at the
// falling edge.
module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  reg first;
  reg second;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;

endmodule
