source [file dirname [info script]]/setup.tcl

read_constraints

# MACRO EDGES
# The pin windows follow the macros as placed, found by their instance paths.
proc macro_box {path} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^[join $path {[./]}]\$" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
                         [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
        }
    }
    error "pins: no macro [join $path /]"
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set aln0 [macro_box {u_delay0 u_ram u_macro}]
set blob0 [macro_box {u_labeler u_blob0 u_macro}]
set blob1 [macro_box {u_labeler u_blob1 u_macro}]
set aln1 [macro_box {u_delay1 u_ram u_macro}]
set aln2 [macro_box {u_delay2 u_ram u_macro}]
set lbl [macro_box {u_labeler u_lbl u_macro}]
set blob2 [macro_box {u_labeler u_blob2 u_macro}]
set clearance [layout_value pins clearance_um]

proc span {from to} {
    return [format "%.2f-%.2f" $from $to]
}

# NORTH
# clk_core takes the east end of the window between ALN0 and BLOB0, nearest the middle of the edge, because the
# core tree's insertion delay grows with its distance from the die centre. rst_n stands beside it and the APB
# port to the west.
set window_left [expr {[lindex $aln0 2] + $clearance}]
set window_right [expr {[lindex $blob0 0] - $clearance}]
place_pin -pin_name clk_core -layer Metal2 -location [list $window_right $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$window_right - 4.0}] $die_height] -force_to_die_boundary
set apb_ports [get_ports {clk_apb presetn apb_*}]
set_io_pin_constraint -pin_names $apb_ports -region top:[span $window_left [expr {$window_right - 15.0}]]

# WEST
# Each lane keeps its clock, data and sync together in the middle third of the edge, lane 0 northmost. The groups
# are centred on the description's lane_centre_um: in the compact part they face the open channel between COEF2
# and COEF1, because at the edge's middle they faced the COEF0 and COEF1 pair and their routes east overflowed the
# lane column beside it.
set lane_pitch [layout_value pins lane_pitch_um]
set lane_centre [layout_value pins lane_centre_um]
foreach lane {0 1 2} {
    set top [expr {$lane_centre + 1.5 * $lane_pitch - $lane * $lane_pitch}]
    set_io_pin_constraint -group -pin_names [get_ports [list clk_lane$lane lane${lane}_*]] \
        -region left:[span [expr {$top - $lane_pitch + 5.0}] [expr {$top - 5.0}]]
}

# EAST
# Both streams leave between BLOB2 and BLOB1, pixels above the records.
set east_bottom [expr {[lindex $blob2 3] + $clearance}]
set east_top [expr {[lindex $blob1 1] - $clearance}]
set east_split [expr {$east_bottom + [layout_value pins east_split] * ($east_top - $east_bottom)}]
set_io_pin_constraint -pin_names [get_ports pix_*] -region right:[span [expr {$east_split + 10.0}] $east_top]
set_io_pin_constraint -pin_names [get_ports rec_*] -region right:[span $east_bottom [expr {$east_split - 10.0}]]

# SOUTH
# Scan pins share the three gaps of the south row. The lane chains and two core chains use the western gap, the
# enables and the APB chain the middle one.
set gaps [list [list [lindex $aln1 2] [lindex $aln2 0]] [list [lindex $aln2 2] [lindex $lbl 0]] \
               [list [lindex $lbl 2] [lindex $blob2 0]]]
set gap_chains {{8 9 10 0 1} {2 3 4 11} {5 6 7}}
foreach gap $gaps chains $gap_chains index {0 1 2} {
    set ports {}
    foreach chain $chains {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    if {$index == 1} { lappend ports scan_en scan_mode }
    set_io_pin_constraint -pin_names [get_ports $ports] \
        -region bottom:[span [expr {[lindex $gap 0] + $clearance}] [expr {[lindex $gap 1] - $clearance}]]
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
    error "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
}

write_db $::env(FLOW_OUTPUT)
