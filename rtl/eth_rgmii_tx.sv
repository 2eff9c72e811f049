module eth_rgmii_tx (
  input  logic       sys_clk,
  input  logic [7:0] tx_byte,
  input  logic       tx_en,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  for (genvar i = 0; i < 4; i++) begin : gen_txd
    ODDRX1F u_txd (.SCLK(sys_clk), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i + 4]),
                   .Q(rgmii_txd[i]));
  end

  ODDRX1F u_tx_ctl (.SCLK(sys_clk), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));

  // txc is delayed by 80 taps (2.0 ns), a quarter period, so that its edges
  // fall in the middle of each nibble. A 90 degree PLL output would take a
  // fabric global from the design's own clocks.
  logic txc_early;

  ODDRX1F u_txc (.SCLK(sys_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_early));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(80)) u_txc_delay (.A(txc_early), .Z(rgmii_txc));

endmodule
