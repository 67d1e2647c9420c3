create_clock -name clk_core -period 7.30 [get_ports clk]
