create_clock -name clk -period 7.5 [get_ports clk]
set_propagated_clock [all_clocks]
