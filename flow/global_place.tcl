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
# Release 3.3's cells fill 68.5% of the room outside the macros, above the 0.67 target that suited release 3.2, so
# the target is 0.72. Swelling cells for routes up to the full reduced capacity left two to six Metal2 tracks over it
# beside the union table and below COEF1's west end; aiming at three quarters of it left none (trials of run L24).
global_placement -timing_driven -routability_driven -density [layout_value utilization place_density] \
    -routability_target_rc_metric [layout_value utilization route_aim]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUTPUT)
