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
global_placement -timing_driven -routability_driven -density [layout_value utilization place_density]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUTPUT)
