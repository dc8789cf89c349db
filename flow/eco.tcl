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

# CLOCK SKEW
# The core tree is balanced on estimates, and the extracted wires can spread it past the 0.6 ns limit. The latest
# pins are the register file's widely spread gated flops, where stronger leaves only load their driver, and the
# earliest are SRAM clock pins, which lead their capture registers by a leaf buffer. So while the skew is over
# 0.58 ns and the earliest pin is an SRAM clock pin whose buffer drives that pin alone, the buffer becomes the kit's
# shortest delay cell. The change stands only if the macro then lags its earliest capture register by at most
# 0.05 ns, the clock tree stage's own bound, and hold into the port's other pins keeps 0.05 ns at the fast corner;
# otherwise the buffer goes back and the rounds end. The 0.02 ns below the limit leave room for the metal fill of
# the final stage.
proc core_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
        if {![regexp {\(clk_core \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
            error "eco: [get_full_name $pin] has no clk_core arrival"
        }
        lappend arrivals [list $pin $early $late]
    }
    return $arrivals
}
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
    regexp {\(clk_core \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late
    return $late
}
proc macro_lag {pin} {
    set macro [get_cells -of_objects $pin]
    set port [string index [get_property $pin lib_pin_name] 0]
    set registers [get_fanout -from [get_pins [get_full_name $macro]/${port}_DOUT*] -endpoints_only -only_cells]
    if {[llength $registers] == 0} { return -inf }
    set earliest [tcl::mathfunc::min {*}[lmap register $registers { late_arrival [get_pins [get_full_name $register]/CLK] }]]
    return [expr {[late_arrival $pin] - $earliest}]
}
proc port_hold {pin} {
    set macro [get_full_name [get_cells -of_objects $pin]]
    set port [string index [get_property $pin lib_pin_name] 0]
    set inputs {}
    foreach input [get_pins -quiet $macro/${port}_* -filter "direction==input"] {
        if {![string match *_CLK [get_full_name $input]]} { lappend inputs $input }
    }
    if {[llength $inputs] == 0} { return inf }
    set paths [find_timing_paths -path_delay min -scene func_fast -to $inputs]
    if {[llength $paths] == 0} { return inf }
    return [get_property [lindex $paths 0] slack]
}
proc skew_route {stem} {
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_skew_drc.rpt -verbose 1
    check_antennas
    read_extracted [file rootname $::env(FLOW_OUTPUT)]_$stem
}
set skew_target 0.58
set arrivals [core_arrivals]
for {set round 1} {$round <= 6} {incr round} {
    set first [lindex [lsort -real -index 1 $arrivals] 0]
    set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 2 }]]
    lassign $first pin earliest
    puts [format "eco: clk_core skew %.3f ns, earliest %s" [expr {$latest - $earliest}] [get_full_name $pin]]
    if {$latest - $earliest <= $skew_target} break
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![[[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]
        || ![string match sg13g2_buf_* $master]
        || [llength [get_pins -of_objects $net -filter "direction==input"]] != 1} {
        puts "eco: the earliest pin is not an SRAM clock pin behind a buffer of its own"
        break
    }

    remove_fillers
    global_route -start_incremental
    puts "eco: [get_full_name $cell] becomes sg13g2_dlygate4sd1_1"
    replace_cell $cell sg13g2_dlygate4sd1_1
    detailed_placement
    check_placement
    skew_route skew
    report_scenes skew
    set lag [macro_lag $pin]
    set hold [port_hold $pin]
    puts [format "eco: %s lags its earliest capture register by %.3f ns, hold into its port %.3f ns" \
        [get_full_name $pin] $lag $hold]
    if {$lag > 0.05 || $hold < 0.05} {
        remove_fillers
        global_route -start_incremental
        puts "eco: [get_full_name $cell] goes back to $master"
        replace_cell $cell $master
        detailed_placement
        check_placement
        skew_route skew
        report_scenes skew
        break
    }
    set arrivals [core_arrivals]
}

# SYNCHRONIZERS
# Repair treats a synchronizer like any flop: it may upsize a first stage, put a hold buffer between the stages or
# leave a long scan wire on the first stage, and the MTBF check rates only the characterized cell with its second
# stage on its output. Each first stage goes back to sg13g2_sdfrbpq_1 and drives its second stage directly, and its
# other loads, the scan path, move to a buffer placed beside it.
set sync_buffers 0
set sync_fixes {}
foreach first [$block getInsts] {
    if {![string match *stage1* [$first getName]] || [[$first getMaster] isBlock]} continue
    set second [$block findInst [string map {stage1 stage2} [$first getName]]]
    if {$second eq "NULL"} { error "eco: [$first getName] has no second stage" }
    lappend sync_fixes [list $first $second]
}
if {[llength $sync_fixes] == 0} { error "eco: no synchronizer first stage found" }
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
remove_fillers
global_route -start_incremental
foreach pair $sync_fixes {
    lassign $pair first second
    if {[[$first getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        puts "eco: [$first getName] goes back from [[$first getMaster] getName] to sg13g2_sdfrbpq_1"
        replace_cell [$first getName] sg13g2_sdfrbpq_1
    }
    set q_net [[$first findITerm Q] getNet]
    set d_term [$second findITerm D]
    set d_net [$d_term getNet]
    if {$d_net ne $q_net} {
        set driver ""
        foreach iterm [$d_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
            || [[$driver findITerm A] getNet] ne $q_net} {
            error "eco: [$second getName] takes D from neither [$first getName] nor a buffer on it"
        }
        puts "eco: [$driver getName] between [$first getName] and [$second getName] is taken out"
        foreach iterm [$d_net getITerms] {
            if {[$iterm getInst] eq $driver} continue
            $iterm disconnect
            $iterm connect $q_net
        }
        [$driver findITerm A] disconnect
        [$driver findITerm X] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $d_net
    }
    set others {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm getInst] ne $first && [$iterm getInst] ne $second} { lappend others $iterm }
    }
    if {[llength $others] == 0} continue
    incr sync_buffers
    set buffer [odb::dbInst_create $block $buffer_master "sync_scan_buffer_$sync_buffers"]
    set scan_net [odb::dbNet_create $block "sync_scan_net_$sync_buffers"]
    lassign [$first getLocation] x y
    $buffer setOrient [$first getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $scan_net
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $scan_net
    }
}
puts "eco: [llength $sync_fixes] synchronizers, $sync_buffers scan paths on a buffer of their own"
global_connect
detailed_placement
check_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_sync_drc.rpt -verbose 1
check_antennas
read_extracted [file rootname $::env(FLOW_OUTPUT)]_sync
report_scenes synchronizers
set farthest {0.0 none}
foreach pair $sync_fixes {
    lassign $pair first second
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > [lindex $farthest 0]} { set farthest [list $distance [$first getName]] }
}
puts [format "eco: the farthest second stage lies %.1f um from its first stage %s" {*}$farthest]

write_db $::env(FLOW_OUTPUT)
