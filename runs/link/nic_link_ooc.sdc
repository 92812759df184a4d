create_clock -period 5.0 -name clk_link [get_ports clk_link]
create_clock -period 9.346 -name clk_core [get_ports clk_core]
