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
if {[string trim $::env(ECO_TIMING_CELLS)] ne ""} {
    set focus [get_cells -quiet $::env(ECO_TIMING_CELLS)]
    if {[llength $focus] == 0} { error "timing: no cell matches $::env(ECO_TIMING_CELLS)" }
    foreach scene {func_slow func_fast} {
        report_checks -scenes $scene -path_delay max -through $focus -group_path_count 6 -digits 3 >> $::env(ECO_TIMING)
        report_checks -scenes $scene -path_delay min -through $focus -group_path_count 6 -digits 3 >> $::env(ECO_TIMING)
    }
}
