source [file dirname [info script]]/setup.tcl

read_constraints

# AREA
# Utilization is standard cells after scan insertion and placement repair, plus macros, over the core. The
# netlist has plain flops, so the scan twins' extra area is added here, and repair_growth is the growth of the
# scan netlist through placement repair as measured on the placed database.
set target_utilization [layout_value utilization placed]
set repair_growth 1.057
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
set placed_area [expr {($cell_area + $scan_area) * $repair_growth}]
set core_area [expr {($placed_area + $macro_area) / $target_utilization}]

# OUTLINE
# The die is exactly twice as wide as high. Rows and sites are counted from the die's origin, so the bottom and
# top margins are whole rows (11.34 um) and the west margin whole sites (10.08 um). The east margin takes the
# remainder of a site, up to 0.48 um more.
set site_width [layout_value outline site_um]
set row_height [layout_value outline row_um]
set margin_x [expr {[layout_value outline margin_sites] * $site_width}]
set margin_y [expr {[layout_value outline margin_rows] * $row_height}]
set a [expr {2.0 * $row_height * $row_height}]
set b [expr {$row_height * (4.0 * $margin_y - 2.0 * $margin_x)}]
set derived_rows [expr {int(round((-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)))}]

# SLOT
# The row count comes from the chip's slot, not from the area rule, which the report still gives for comparison.
set rows [layout_value outline rows]
puts [format "floorplan: the area rule gives %d rows at %.2f, the slot has %d" $derived_rows $target_utilization $rows]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {2.0 * $die_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-9))}]
set core_width [expr {$sites * $site_width}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The kit's own pitches miss the cells' pin grid, so Metal1 to Metal5 get 0.48 um across and 0.42 um along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ROUTING LAYERS
# Metal1 carries only the rails and cell pins, TopMetal1 the grid, and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5

# REPORT
set report [open $::env(FLOW_REPORTS)/floorplan.txt w]
puts $report [format "netlist_cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_added_area_um2 %.1f" $scan_area]
puts $report [format "repair_growth %.3f" $repair_growth]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "target_utilization %.3f" $target_utilization]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "rows %d" $rows]
close $report
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" $die_width $die_height $core_width $core_height $rows]

write_db $::env(FLOW_OUTPUT)
