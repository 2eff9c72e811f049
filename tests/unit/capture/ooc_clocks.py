ctx.addClock("sys_clk", 167)
ctx.addClock("pix_clk", 133)
