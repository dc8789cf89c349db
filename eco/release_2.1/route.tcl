source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_modes
check_macros $block
set reports $::env(FLOW_REPORTS)

# NETS TO ROUTE
# Every net whose pins changed in the spare step. Each loses its wires, and its pins are taken off and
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

# METAL FILL
# Fill is taken out only around the nets that are routed again, over the box of each net's pins widened by 5 um,
# on the signal layers Metal1 to Metal5. The final stage fills the cleared boxes again and keeps the rest of the
# fill as it is, and TopMetal1 keeps its fill.
set fill_margin [expr {5 * $dbu}]
set boxes {}
foreach net $nets {
    set box ""
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        if {$box eq ""} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
        }
    }
    if {$box eq ""} continue
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $fill_margin}] [expr {$y0 - $fill_margin}] [expr {$x1 + $fill_margin}] \
        [expr {$y1 + $fill_margin}]]
}
set fills 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
    set rect [$fill getRect]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            odb::dbFill_destroy $fill
            incr fills
            break
        }
    }
}
puts "eco: $fills fill shapes removed in [llength $boxes] boxes"

# Same layers and capacities as the layout's routing stage. Held to Metal2 to Metal4, the router cured antennas
# on 88 nets that the change does not touch, with jumpers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
# Ties and unused spares are dont_touch, so each is opened for the reconnection and closed again.
foreach net $nets {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $inst_held
    }
    $net setDoNotTouch $net_held
}
global_route -end_incremental -verbose
puts "eco: [llength $nets] nets routed again"

# DETAILED ROUTE
# Nets that keep their wires are left as they are, and the router completes the others.
# Antennas are cured by bridges to an upper layer, since a diode or a repeater would add a cell.
detailed_route -output_drc $reports/eco_route_drc.rpt -bridge_antennas -verbose 1
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
puts "eco: $antennas antenna violations"

set file [open $reports/eco_routed_nets.txt w]
puts $file [join [lsort [lmap net $nets {$net getName}]] \n]
close $file

write_db $::env(FLOW_OUTPUT)
