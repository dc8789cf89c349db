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

# SRAM CLOCKS AGAINST THEIR CAPTURE REGISTERS
# For each SRAM clock pin: its late arrival at the slow corner, the registers that capture the outputs of its
# port (A_DOUT behind A_CLK, B_DOUT behind B_CLK) with their earliest and mean late arrival, the lead (earliest
# capture register less the macro; below 0 the macro is clocked after them), and the worst slack of the port's
# reads at the slow corner, of its writes (address, data and enables into the macro) at the slow corner and of
# hold at its inputs at the fast corner.
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        error "clock table: [get_full_name $pin] has no clk_core arrival"
    }
    return $late
}
proc worst_path_slack {delay scene args} {
    set paths [find_timing_paths -path_delay $delay -scene $scene {*}$args]
    if {[llength $paths] == 0} { return none }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}
set table [open $::env(FLOW_MACRO_TABLE) w]
puts $table "pin\tclock_ns\tcaptures\tcapture_min_ns\tcapture_mean_ns\tlead_ns\tread_slack_ns\twrite_slack_ns\tinput_hold_ns"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach port {A B} {
        if {[$inst findITerm ${port}_CLK] eq "NULL"} continue
        set clock_pin [get_pins $name/${port}_CLK]
        set outputs [get_pins $name/${port}_DOUT*]
        set inputs {}
        foreach pin [get_pins $name/${port}_*] {
            if {[get_property $pin direction] eq "input" && [get_name $pin] ne "${port}_CLK"} { lappend inputs $pin }
        }
        set arrivals {}
        foreach register [get_fanout -from $outputs -endpoints_only -only_cells] {
            set pin [get_pins -quiet [get_full_name $register]/CLK]
            if {$pin ne ""} { lappend arrivals [late_arrival $pin] }
        }
        # A port that only writes (the delay lines' A ports) has no capture registers and no reads.
        set macro_late [late_arrival $clock_pin]
        if {[llength $arrivals] == 0} {
            set figures {none none none none}
        } else {
            set earliest [tcl::mathfunc::min {*}$arrivals]
            set figures [list $earliest [format %.4f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] \
                [format %.4f [expr {$earliest - $macro_late}]] [worst_path_slack max func_slow -from $clock_pin]]
        }
        puts $table [join [list [get_full_name $clock_pin] $macro_late [llength $arrivals] {*}$figures \
            [worst_path_slack max func_slow -to $inputs] \
            [worst_path_slack min func_fast -to $inputs]] \t]
    }
}
close $table
