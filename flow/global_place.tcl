source [file dirname [info script]]/setup.tcl
read_constraints

# GLOBAL PLACEMENT
# The target density comes with the outline. The placer's congestion estimate sees the same reduced capacities
# as the global route of the placed design.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_placement -timing_driven -routability_driven -density [layout_value utilization place_density]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUTPUT)
