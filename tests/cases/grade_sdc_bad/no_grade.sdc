# CLOCKS
create_clock -name clk_core -period 8.51 [get_ports clk_core]
set_clock_uncertainty -setup 0.2553 [get_clocks clk_core]
