s/^set_propagated_clock \[all_clocks\]$/if {[info exists ::clock_tree_built] \&\& $::clock_tree_built} {\n    set_propagated_clock [all_clocks]\n}/
