# Failing endpoints of a saved layout stage by class, for the grade records.
#   FLOW_INPUT   the stage's database; FLOW_TABLE the table to write (TSV)
#   FLOW_WIRES   placement (estimate from placement) or extracted (the routed layout, nominal rules scaled as
#                sign-off scales them)
#   FLOW_SLACK_MAX  optional: rows up to this slack in ns (default 0), so that classes that pass show their worst
# Every endpoint with setup, recovery, hold or removal slack below the bound in either mode at either corner is one row:
# scene, check, class, slack, start, end. Classes: sram_read (launched at an SRAM output), sram_write (captured at
# an SRAM input), reset (a register's asynchronous pin), port_in, port_out, and logic:UNIT by the capturing unit.
source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_modes
if {$::env(FLOW_WIRES) eq "extracted"} {
    source flow/extracted.tcl
    read_extracted [file rootname $::env(FLOW_TABLE)]
} elseif {$::env(FLOW_WIRES) eq "placement"} {
    estimate_parasitics -placement
} else {
    error "failing_classes: FLOW_WIRES must be placement or extracted"
}

proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} { return 0 }
    set master [get_property [get_property $pin instance] ref_name]
    return [string match RM_IHPSG13_* $master]
}

proc unit_of {name} {
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return (top)
}

proc classify {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {[get_property $end is_port]} { return port_out }
    if {[regexp {/(RESET_B|SET_B)$} $end_name]} { return reset }
    if {[is_macro_pin $end]} { return sram_write }
    if {[get_property $start is_port]} { return port_in }
    if {[is_macro_pin $start]} { return sram_read }
    return logic:[unit_of $end_name]
}

set slack_max [expr {[info exists ::env(FLOW_SLACK_MAX)] ? $::env(FLOW_SLACK_MAX) : 0.0}]
set table [open $::env(FLOW_TABLE) w]
puts $table "scene\tcheck\tclass\tslack_ns\tstart\tend"
set rows 0
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
        foreach path $paths {
            set end [get_property $path endpoint]
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            if {[regexp {/(RESET_B|SET_B)$} [get_full_name $end]]} {
                set check [expr {$delay eq "max" ? "recovery" : "removal"}]
            }
            puts $table [join [list $scene $check [classify $path] [format %.4f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name $end]] \t]
            incr rows
        }
    }
}
close $table
puts "failing_classes: $rows endpoints at most $slack_max ns written to $::env(FLOW_TABLE)"
