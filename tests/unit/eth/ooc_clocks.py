ctx.addClock("sys_clk", 167)
ctx.addClock("rgmii_rxc", 167)
ctx.addClock("pix_clk", 133)
ctx.addClock("obj_clk", 100)
