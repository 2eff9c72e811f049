ctx.addClock("clk", 167)
