create_clock -period 9.346 -name clk_core [get_ports clk_core]
