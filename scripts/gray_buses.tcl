source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_modes
source flow/extracted.tcl
read_extracted [file rootname $::env(FLOW_TABLE)]

# The latest arrival of a clock's edges at a pin, and the earliest.
proc arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    set early {}
    set late {}
    foreach {-> edge rise_early rise_late fall_early fall_late} \
        [regexp -all -inline "\\($clock (\[\\^v\])\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text] {
        if {$edge ne "^"} continue
        foreach value [list $rise_early $fall_early] { if {$value ne "---"} { lappend early $value } }
        foreach value [list $rise_late $fall_late] { if {$value ne "---"} { lappend late $value } }
    }
    if {[llength $late] == 0} { return {} }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# BUSES
# Each first synchronizer stage is paired with the pointer register that drives its D input. Delays are late
# arrivals at the slow and fast corners: the launch clock at the pointer register, the data at the first
# stage's D, and the capture clock at the first stage.
set table [open $::env(FLOW_TABLE) w]
puts $table "bus\tlaunch\tcapture\tscene\tlaunch_clock_ns\tdata_arrival_ns\tcapture_clock_ns"
foreach lane {0 1 2} {
    set buses [list wr_gray clk_lane$lane u_wr_sync clk_core rd_gray clk_core u_rd_sync clk_lane$lane]
    foreach {pointer launch_clock sync capture_clock} $buses {
        set bus u_lane$lane.$pointer
        set captures [get_cells u_lane$lane.$sync.stage1*]
        if {[llength $captures] == 0} { error "gray: no first stages u_lane$lane.$sync.stage1*" }
        foreach capture [lsort [lmap cell $captures { get_full_name $cell }]] {
            set data [get_pins $capture/D]
            set launches {}
            foreach start [get_fanin -to $data -startpoints_only] {
                if {[string match u_lane$lane.$pointer* [get_full_name [$start instance]]]} {
                    lappend launches $start
                }
            }
            if {[llength $launches] != 1} { error "gray: $capture is driven by [llength $launches] registers of $bus" }
            set launch_pin [lindex $launches 0]
            set launch [get_full_name [$launch_pin instance]]
            foreach scene {func_slow func_fast} {
                set launch_clock_time [lindex [arrival $launch_pin $launch_clock $scene] 1]
                set data_time [lindex [arrival $data $launch_clock $scene] 1]
                set capture_time [lindex [arrival [get_pins $capture/CLK] $capture_clock $scene] 1]
                foreach value {launch_clock_time data_time capture_time} {
                    if {[set $value] eq ""} { set $value none }
                }
                puts $table [join [list $bus $launch $capture $scene $launch_clock_time $data_time $capture_time] \t]
            }
        }
    }
}
close $table
