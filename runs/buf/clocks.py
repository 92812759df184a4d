ctx.addClock("clk_core", 107)
ctx.addClock("clk_sram", 160)
