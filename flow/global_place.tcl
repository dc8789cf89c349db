source [file dirname [info script]]/setup.tcl
read_constraints

# GLOBAL PLACEMENT
# The target density comes with the outline. The placer's congestion estimate sees the same reduced capacities
# as the global route of the placed design. The compact part keeps back a third of Metal3 (0.35) where the
# standard part kept half for the router's run time: its detailed route took 9 s, and at 57% cell density the
# band's corners overflowed by single tracks on Metal3 that the router reported free.
set_global_routing_layer_adjustment Metal2 [layout_value routing metal2_adjustment]
set_global_routing_layer_adjustment Metal3 [layout_value routing metal3_adjustment]
set_global_routing_layer_adjustment Metal4-Metal5 [layout_value routing upper_adjustment]

# EAST ROOM
# The labeler fills the room between BLOB1 and BLOB2, from their west edges to the core's east edge, where the east
# ports' buffers join it. Left alone, the placer packed the floorplan check's east column to 77.7% of its room
# outside the halos, above the target density, and the clock tree, hold repair and port buffers added three points
# more (L26m). A partial blockage over the room at 95% lowers the placer's share of it to that much of the target:
# the column then placed at 75.1% and routed at 77.8% (L27f). The legalizer treats a partial blockage as a full one
# and would move every cell out, so the blockage holds for global placement alone.
set north [[$block findInst u_labeler.u_blob1.u_macro] getBBox]
set south [[$block findInst u_labeler.u_blob2.u_macro] getBBox]
set core [$block getCoreArea]
set halo [layout_value macros halo_um]
set dbu [$block getDbUnitsPerMicron]
set east_room [create_blockage -max_density [layout_value blockages east_room density] -region [list \
    [expr {double([$north xMin]) / $dbu - $halo}] [expr {double([$south yMax]) / $dbu + $halo}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$north yMin]) / $dbu - $halo}]]]

# The cells fill 68.9% of the room outside the macros, so the target density is 0.72. Cells swell for routes up to
# 0.73 of the reduced capacity (route_aim): swollen up to the full capacity, they leave Metal2 tracks over it beside
# the union table and below COEF1's west end.
global_placement -timing_driven -routability_driven -density [layout_value utilization place_density] \
    -routability_target_rc_metric [layout_value utilization route_aim]
odb::dbBlockage_destroy $east_room

# SYNCHRONIZERS
# The placer treats a synchronizer like any two flops and can pull its stages far apart, which loads the first stage
# beyond the 50 fF at which the MTBF check characterizes it. Each first stage is put beside its second stage before
# the chains are stitched by location. The second stage keeps its place, since its output is the timed path, and the
# first stage's input is the crossing, whose wire the constraints' max delay bounds.
set moved 0
set farthest 0.0
foreach first [$block getInsts] {
    if {![string match *stage1* [$first getName]] || [[$first getMaster] isBlock]} continue
    set second [$block findInst [string map {stage1 stage2} [$first getName]]]
    if {$second eq "NULL"} { error "global place: [$first getName] has no second stage" }
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $distance)}]
    $first setLocation [expr {$x2 + [[$second getMaster] getWidth]}] $y2
    incr moved
}
if {$moved == 0} { error "global place: no synchronizer first stage found" }
puts [format "global place: %d synchronizer first stages put beside their second stages, the farthest was %.1f um away" \
    $moved $farthest]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUTPUT)
