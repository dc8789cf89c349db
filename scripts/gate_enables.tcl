source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_modes
source flow/extracted.tcl
read_extracted [file rootname $::env(FLOW_TABLE)]

# GATE ENABLES
# Setup of each clock gate's enable at the slow corner and hold at the fast corner, in the functional mode, with
# the clock arrival at the gate and the mean arrival at the flops it drives. A pin without a timed path is
# listed with no slack.
proc slack {pin scene delay} {
    with_output_to_variable text { report_checks -to $pin -scene $scene -path_delay $delay -digits 4 -format end }
    if {[regexp -line {GATE \([^)]*\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text -> value]} { return $value }
    return none
}

# The flops behind a gate, through the buffers of its branch.
proc branch_sinks {inst} {
    set sinks {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp {\(clk_core \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} { return [list $early $late] }
    return {none none}
}

set table [open $::env(FLOW_TABLE) w]
puts $table "gate\tsinks\tsetup_slow_ns\thold_fast_ns\tgate_clock_slow_ns\tsink_clock_slow_ns"
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set name [get_full_name $cell]
    set gate_pin [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set total 0.0
    set count 0
    foreach sink [branch_sinks [$block findInst $name]] {
        set late [lindex [arrival [get_pins $sink] func_slow] 1]
        if {$late eq "none"} continue
        set total [expr {$total + $late}]
        incr count
    }
    set mean [expr {$count ? [format %.4f [expr {$total / $count}]] : "none"}]
    puts $table [join [list $name $count [slack $gate_pin func_slow max] [slack $gate_pin func_fast min] \
        [lindex [arrival $clock_pin func_slow] 1] $mean] \t]
}
close $table
