source flow/handoff_views.tcl

# REFERENCES
# The constraints source sign-off's helper, whose at_mean_arrival names, for each clock, the register clock pin
# nearest the mean arrival at every corner of the session. With both corners loaded that is one pin per clock,
# which the hand-off SDC then names itself. The constraints are those of the routed block, so clocks are propagated.
set ::clock_tree_built 1
read_sdc -mode $handoff_mode $::env(HANDOFF_SDC)
if {[info commands at_mean_arrival] eq ""} {
    error "hand-off references: $::env(HANDOFF_SDC) defines no at_mean_arrival"
}

set table [open $::env(HANDOFF_REFERENCES) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        close $table
        file delete $::env(HANDOFF_REFERENCES)
        error "hand-off references: $clock has no reference pin ($words); is the clock tree in the netlist?"
    }
    set pin [get_full_name [lindex $words $at+1]]
    puts $table "$clock\t$pin"
    puts "hand-off references: $handoff_mode $clock $pin"
}
close $table
