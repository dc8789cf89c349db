source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_modes

# TIMING ON EXTRACTED WIRES
# The route stage repairs on global routes, which read some long nets lighter than the extracted wires: the delay
# lines' read addresses came out 0.2 ns slower after routing. This stage repairs setup on the extracted wires of
# the routed design, with the cells of the repair placed and routed incrementally, and changes nothing where every
# path keeps the margin. The margin covers the metal fill of the final stage, which took another 0.05 ns from those
# paths.
source flow/extracted.tcl
read_extracted [file rootname $::env(FLOW_OUTPUT)]_routed
report_scenes routed
set misses [expr {[worst_slack -max -scene func_slow] < 0.08}]

if {$misses} {
    # REPAIR
    # Setup only. Hold was repaired with its margin on the global routes, and a hold repair here to the same margin
    # on extracted wires took 1,654 buffers.
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.08 -skip_pin_swap
    detailed_placement
    check_placement
    global_route -end_incremental

    # ROUTE
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -verbose 1
    check_antennas

    read_extracted [file rootname $::env(FLOW_OUTPUT)]_repaired
    report_scenes repaired
}

write_db $::env(FLOW_OUTPUT)
