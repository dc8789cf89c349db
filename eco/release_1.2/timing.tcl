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
# The worst slack of each scene, and the worst paths into and out of each lane's slip crossing.
set report [open $::env(ECO_TIMING) w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $report [format "%s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report
set crossing [get_cells -quiet {u_lane*.slip* u_lane*.u_slip_sync.* u_lane*.u_slip_ack_sync.*}]
if {[llength $crossing] == 0} { error "timing: no slip crossing cells" }
foreach scene {func_slow func_fast} {
    report_checks -scenes $scene -path_delay max -through $crossing -group_path_count 6 -digits 3 >> $::env(ECO_TIMING)
    report_checks -scenes $scene -path_delay min -through $crossing -group_path_count 6 -digits 3 >> $::env(ECO_TIMING)
}
