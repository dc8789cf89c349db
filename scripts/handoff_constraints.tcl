source flow/handoff_views.tcl
set side $::env(HANDOFF_SIDE)
if {$side ni {handoff helper}} {
    error "hand-off constraints: unknown side $side"
}

set table [open $::env(HANDOFF_TABLE) w]
set rows 0
proc row {args} {
    puts $::table [join $args \t]
    incr ::rows
}
row session $side $handoff_mode

# GUARDS
# handoff: the hand-off SDC must read with nothing but the views above. A file that it sources is recorded and not
# read, and every object query that finds nothing and every warning of the timer's Tcl layer is recorded. helper:
# the original SDC, which sources sign-off's helper, under the same queries.
set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells get_lib_pins get_libs}
foreach query $queries {
    rename ::$query ::guarded_$query
    proc ::$query {args} [string map [list @QUERY@ $query] {
        set found [::guarded_@QUERY@ {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            row unmatched @QUERY@ [string map {\t { } \n { }} $args]
        }
        return $found
    }]
}
rename ::sta::sta_warn ::sta::guarded_sta_warn
proc ::sta::sta_warn {id message} {
    row warning $id [string map {\t { } \n { }} $message]
    ::sta::guarded_sta_warn $id $message
}
if {$side eq "handoff"} {
    rename ::source ::guarded_source
    proc ::source {args} {
        row source [string map {\t { } \n { }} $args]
    }
}

# The original constraints propagate clocks only where the flow sets clock_tree_built. The hand-off SDC is read
# without it, as the chip's tool reads it, and must propagate them itself.
if {$side eq "helper"} {
    set ::clock_tree_built 1
} else {
    unset -nocomplain ::clock_tree_built
}

if {[catch {read_sdc -mode $handoff_mode $::env(HANDOFF_SDC)} message]} {
    row error [string map {\t { } \n { }} $message]
}

if {$side eq "handoff"} {
    rename ::source {}
    rename ::guarded_source ::source
}
rename ::sta::sta_warn {}
rename ::sta::guarded_sta_warn ::sta::sta_warn
foreach query $queries {
    rename ::$query {}
    rename ::guarded_$query ::$query
}

# CLOCKS
foreach clock [all_clocks] {
    row clock [get_name $clock] [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
}

# PORT TIMING
# The worst setup and hold slack of each port's paths in each scene, or none where the port has none. Each figure
# holds the port's budget and the clock's arrival at its reference pin.
proc worst_slack_of {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return none }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]]
foreach port $ports {
    if {$port in $clocks} continue
    set where [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    foreach scene [list ${handoff_mode}_slow ${handoff_mode}_fast] {
        row port $port $scene \
            [worst_slack_of $where [get_ports $port] -path_delay max -scenes $scene] \
            [worst_slack_of $where [get_ports $port] -path_delay min -scenes $scene]
    }
}

puts $table "end\t$rows"
close $table
