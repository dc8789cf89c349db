source flow/setup.tcl
source $::env(ECO_PATCH)
set reports $::env(FLOW_REPORTS)

# LEGALIZATION OF THE NEW CELLS
# Every cell of release 1.1 is locked, so the detailed placer moves only the new cells, each from its anchor to
# the nearest free sites. The fillers give way and are placed again afterwards.
set new_names [lmap item $eco_new_cells {lindex $item 0}]
set anchors [dict create]
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the database" }
    dict set anchors $name [$inst getLocation]
}
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[$inst getName] in $new_names} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement

# Plain fillers, as in the layout's route stage.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies $block

# REPORT
set file [open $reports/eco_place.txt w]
puts $file "# cell master x_um y_um moved_from_anchor_um"
set farthest 0.0
foreach name $new_names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign [dict get $anchors $name] anchor_x anchor_y
    set moved [expr {double(abs($x - $anchor_x) + abs($y - $anchor_y)) / $dbu}]
    set farthest [expr {max($farthest, $moved)}]
    puts $file [format "%s %s %.2f %.2f %.2f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $moved]
}
close $file
puts [format "eco: %d new cells legalized, at most %.1f um from their anchors" [llength $new_names] $farthest]

write_db $::env(FLOW_OUTPUT)
