source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_modes
check_macros $block

# GLOBAL ROUTE
# The same reduced capacities as the placement's congestion check. The overflow is the last figure of the
# router's final table, and global routing must end with none. The router gets 100 rounds against congestion: with
# the default 50 it stopped on release 3.2's netlist with one track over the reduced capacity (L22).
set_global_routing_layer_adjustment Metal2 [layout_value routing metal2_adjustment]
set_global_routing_layer_adjustment Metal3 [layout_value routing metal3_adjustment]
set_global_routing_layer_adjustment Metal4-Metal5 [layout_value routing upper_adjustment]
proc route_globally {args} {
    with_output_to_variable log { global_route -allow_congestion -congestion_iterations 100 -verbose {*}$args }
    puts $log
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log -> horizontal vertical overflow]} {
        error "global route: no overflow figure in the router's table"
    }
    set ::overflow_in_margin [regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $log]
    return $overflow
}
set overflow [route_globally]
estimate_parasitics -global_routing
report_scenes global_route

# REPAIR ON GLOBAL ROUTES
# The hold margin covers the SRAMs' input pins, which ask for more hold than the flops.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1

# DANGLING CELLS
# Repair can leave a buffer or inverter that drives nothing. It would stay in the layout as dead logic, with an
# output net of one pin.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
        break
    }
}
puts "dangling cells: $removed buffers and inverters removed"
detailed_placement
check_placement
set overflow [route_globally]
estimate_parasitics -global_routing
report_scenes repaired

# GATE
# Detailed routing takes most of the run, so it starts only from a global route without overflow and with
# setup and hold within about 1% of the core period at every scene. FLOW_MAX_OVERFLOW can let a trial run
# pass a few tracks of overflow; the layout it gives is not a result.
# Up to 16 tracks over the reduced capacities pass where the router reports free tracks on every such edge, since
# the reduction is only the detailed router's margin. On release 3.2's netlist one Metal2 track beside the union
# table and the bank stayed over it at every placer density tried (L22). Release 3.3's cells fill 68.5% of the room
# outside the macros. Its placement without overflow came back after the clock tree and repair with 14 tracks over on
# 12 Metal2 and Metal4 edges below COEF1, all with free tracks (L24g), and a route that started with six over finished
# with no DRC marker (L24f). The placed design's check keeps no margin for this.
set gate -0.085
set overflow_limit [expr {[info exists ::env(FLOW_MAX_OVERFLOW)] ? $::env(FLOW_MAX_OVERFLOW) : 0}]
if {$::overflow_in_margin && $overflow_limit < 16} { set overflow_limit 16 }
set faults {}
if {$overflow > $overflow_limit} { lappend faults "overflow $overflow" }
foreach scene {func_slow func_fast shift_slow shift_fast} {
    if {[worst_slack -max -scene $scene] < $gate} { lappend faults "$scene setup [worst_slack -max -scene $scene]" }
    if {[worst_slack -min -scene $scene] < $gate} { lappend faults "$scene hold [worst_slack -min -scene $scene]" }
}
set summary [open $::env(FLOW_REPORTS)/global_route.txt w]
puts $summary "overflow $overflow (limit $overflow_limit)"
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $summary [format "%s setup %.3f tns %.3f hold %.3f" $scene [worst_slack -max -scene $scene] \
        [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $summary
if {[llength $faults] > 0} {
    write_db [file rootname $::env(FLOW_OUTPUT)]_global.odb
    error "route: detailed routing not started: [join $faults {, }]"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement

# FILLERS
# Plain fillers only, because the decap cells break the kit's Metal1 spacing rule M1.b. Placed ahead of the
# detailed route, they are routed around cleanly.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt -verbose 1
check_antennas

# DIODE GAPS
# Where the router puts in a diode, it refills the rest of the filler's gap from every filler master, decap cells
# included (a decap_4 or decap_8 beside one diode in a compact layout). Each is replaced by plain fillers that fill
# the same width, widest first.
set plain_fillers {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    set master [[ord::get_db] findMaster $name]
    lappend plain_fillers [list $master [$master getWidth]]
}
set refills 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set left [$master getWidth]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set part 0
    foreach filler $plain_fillers {
        lassign $filler fill width
        while {$left >= $width} {
            set piece [odb::dbInst_create $block $fill ${name}_$part]
            $piece setOrient $orient
            $piece setLocation $x $y
            $piece setPlacementStatus FIRM
            incr x $width
            incr left -$width
            incr part
        }
    }
    if {$left != 0} {
        error "route: $name leaves a gap of $left database units that no plain filler fills"
    }
    puts "diode gaps: $name is $part plain fillers"
    incr refills
}
if {$refills > 0} {
    global_connect
}

write_db $::env(FLOW_OUTPUT)
