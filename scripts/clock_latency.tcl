source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_modes
source flow/extracted.tcl
read_extracted [file rootname $::env(FLOW_TABLE)]

# PORT REGISTERS
# Registers that take data from a data input or drive an output, found through the logic between.
set inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_|scan_|rst_n$|presetn$)} [get_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend outputs $port }
}
set port_registers {}
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $inst] 1
}

# ARRIVALS
# The early and late arrival of the rising edge at every register and SRAM clock pin, in the functional mode
# at both corners. A pin that the clock does not reach is listed with no figures.
set table [open $::env(FLOW_TABLE) w]
puts $table "clock\tpin\tkind\trole\tscene\tearly_ns\tlate_ns"
foreach clock {clk_core clk_lane0 clk_lane1 clk_lane2 clk_apb} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [$pin instance]
        set master [[$block findInst [get_full_name $inst]] getMaster]
        set kind [expr {[$master isBlock] ? "sram" : "flop"}]
        set role [expr {[dict exists $port_registers [get_full_name $inst]] ? "port" : "internal"}]
        foreach scene {func_slow func_fast} {
            with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
            if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
                puts $table [join [list $clock [get_full_name $pin] $kind $role $scene $early $late] \t]
            } else {
                puts $table [join [list $clock [get_full_name $pin] $kind $role $scene none none] \t]
            }
        }
    }
}
close $table
