# SPEED GRADE
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 8.51
}

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]

# DRIVERS AND LOADS
set_load $::env(PORT_LOAD) [all_outputs]
