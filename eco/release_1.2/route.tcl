source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_modes
check_macros $block
set reports $::env(FLOW_REPORTS)

# Metal fill lies where the new wires go. The final stage draws it again.
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "eco: $fills fill shapes removed"

# NETS TO ROUTE
# Every net whose pins changed in the patch or scan step. Each loses its wires, and its pins are taken off and
# put back inside the incremental global route, so that the router routes it again.
set names {}
foreach file [split $::env(ECO_TOUCHED) " "] {
    set input [open $file]
    foreach name [split [string trim [read $input]] \n] {
        if {$name ne "" && $name ni $names} { lappend names $name }
    }
    close $input
}
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
}

# Same capacities as the layout's routing stage.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -verbose
puts "eco: [llength $nets] nets routed again"

# DETAILED ROUTE
# Nets that keep their wires are left as they are, and the router completes the others.
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
puts "eco: $antennas antenna violations"

set file [open $reports/eco_routed_nets.txt w]
puts $file [join [lsort [lmap net $nets {$net getName}]] \n]
close $file

write_db $::env(FLOW_OUTPUT)
