source [file dirname [info script]]/setup.tcl
read_constraints
check_macros $block

# CLOCK GATES
# Each gate moves to the centre of the clock pins it drives, so that its branch of the tree starts among its
# registers and not where the placer pulled it towards the enable logic. Gates whose registers spread over more
# than 600 um (the channel gates, the sizer's FIFO gates and the register file's active gate) stay where the
# placer put them. From the centre of such a spread every register is far, and with them moved the clk_core skew
# at the slow corner was 0.50 ns against 0.38 ns. A gate of at most 8 registers spread over more than 100 um takes
# its registers along to that centre. Left spread, the register file's byte gates of CTRL and THRESHOLD, whose
# flops the placer pulled towards the lanes and the fusion, needed three cell levels behind the gate, and their
# flops arrived 0.2 ns after the rest of the tree (skew 0.665 ns after the clock tree of run L24b).
set spread_limit [expr {600 * $dbu}]
set gather_limit [expr {100 * $dbu}]
set gather_sinks 8
set gathered_count 0
set gates [open $::env(FLOW_REPORTS)/clock_gates.txt w]
puts $gates "gate\tsinks\tx_um\ty_um\tmoved_um\tspan_x_um\tspan_y_um"
set gate_count 0
set moved_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gate_count
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} { error "clock gate [$inst getName] drives nothing" }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set master [$inst getMaster]
    set old [$inst getBBox]
    if {$span_x > $spread_limit || $span_y > $spread_limit} {
        set x [expr {[$old xMin] + [$master getWidth] / 2}]
        set y [expr {[$old yMin] + [$master getHeight] / 2}]
        set moved 0
    } else {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set moved [expr {hypot($x - [$master getWidth] / 2 - [$old xMin], $y - [$master getHeight] / 2 - [$old yMin])}]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved_count
        if {[llength $xs] <= $gather_sinks && ($span_x > $gather_limit || $span_y > $gather_limit)} {
            foreach iterm [$net getITerms] {
                set sink [$iterm getInst]
                if {$sink eq $inst} continue
                set sink_master [$sink getMaster]
                $sink setLocation [expr {$x - [$sink_master getWidth] / 2}] [expr {$y - [$sink_master getHeight] / 2}]
                $sink setPlacementStatus PLACED
            }
            incr gathered_count
        }
    }
    puts $gates [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" [$inst getName] [llength $xs] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$moved / $dbu}] \
        [expr {double($span_x) / $dbu}] [expr {double($span_y) / $dbu}]]
}
close $gates
if {$gate_count == 0} { error "clock gates: no sg13g2_slgcp_1 in the design" }
puts "clock gates: $moved_count of $gate_count moved to the centre of their clock pins, $gathered_count with their registers"

# LEGALIZE
# The stitched chains add wires and the gates have moved, so the cells are legalized before the timer reads
# the placement.
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement

# SYNCHRONIZERS
# Legalization in the crowded lane columns can push the two stages of a synchronizer apart again.
puts "repair: [reseat_synchronizers 20.0] synchronizer first stages put back beside their second stages"
detailed_placement
check_placement

# CHECKS
# The flow stops on an unconstrained endpoint or a supply pin off the grid. Constraints that match nothing
# stopped it when they were read, and an illegal macro before the repair.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "timing: unconstrained endpoints"
}
check_supplies $block
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
set timing $::env(FLOW_REPORTS)/place_timing.txt
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $timing
report_design_area
report_worst_slack -max
report_tns

# CONGESTION
# Global route of the placed floorplan must end without overflow. Metal2 and Metal3 are reduced most because
# crowding them is what slows the detailed router on this kit. The total overflow is the last figure of the
# router's final table. The router gets the route stage's 100 rounds against congestion.
set_global_routing_layer_adjustment Metal2 [layout_value routing metal2_adjustment]
set_global_routing_layer_adjustment Metal3 [layout_value routing metal3_adjustment]
set_global_routing_layer_adjustment Metal4-Metal5 [layout_value routing upper_adjustment]
with_output_to_variable route_log { global_route -allow_congestion -congestion_iterations 100 -verbose }
puts $route_log
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> \
        overflow_h overflow_v overflow]} {
    error "congestion: no overflow figure from global route"
}

# SUMMARY
# Figures for the floorplan check and the run table, in JSON.
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
proc layer_name {tech level} {
    if {$level < 1} { return "" }
    return [[$tech findRoutingLayer $level] getName]
}
set summary [open $::env(FLOW_REPORTS)/place_summary.json w]
puts $summary "\{"
puts $summary [format {  "cell_area_um2": %.1f,} $cell_area]
puts $summary [format {  "macro_area_um2": %.1f,} $macro_area]
puts $summary [format {  "core_area_um2": %.1f,} $core_area]
puts $summary [format {  "utilization": %.4f,} [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format {  "wns_ns": %.3f,} [worst_slack -max]]
puts $summary [format {  "tns_ns": %.3f,} [total_negative_slack -max]]
puts $summary [format {  "overflow": %d,} $overflow]
puts $summary [format {  "signal_layers": ["%s", "%s"],} \
    [layer_name $tech [$block getMinRoutingLayer]] [layer_name $tech [$block getMaxRoutingLayer]]]
puts $summary [format {  "instances": %d} [llength [$block getInsts]]]
puts $summary "\}"
close $summary

# OUTPUTS
write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_VERILOG)
