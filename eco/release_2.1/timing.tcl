source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_modes

# SIGN-OFF PARASITICS
# Each scene reads the SPEF that sign-off extracted for its corner from the same database.
foreach corner {slow fast} {
    set files [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $files] != 1} { error "timing: no single $corner SPEF in $::env(ECO_SPEF_DIR)" }
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner [lindex $files 0]
    }
}

# REPORT
set report [open $::env(ECO_TIMING) w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $report [format "%s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report

# PATHS THROUGH THE CHANGE
# One line per cell with its worst setup slack at the slow corner and hold slack at the fast one, then the paths.
set names [string trim $::env(ECO_TIMING_CELLS)]
if {$names eq ""} { error "timing: no cell named in ECO_TIMING_CELLS" }
set report [open $::env(ECO_TIMING) a]
foreach name $names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 0} { error "timing: no cell $name" }
    set setup [get_property [lindex [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay max -scenes func_slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay min -scenes func_fast] 0] slack]
    puts $report [format "eco: %s setup %.3f ns (func slow) hold %.3f ns (func fast)" $name $setup $hold]
}
close $report
set focus [get_cells $names]
foreach scene {func_slow func_fast} {
    report_checks -scenes $scene -path_delay max -through $focus -group_path_count 3 -digits 3 >> $::env(ECO_TIMING)
    report_checks -scenes $scene -path_delay min -through $focus -group_path_count 3 -digits 3 >> $::env(ECO_TIMING)
}
