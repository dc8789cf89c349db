source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_modes
check_macros $block

# PORT BUFFERS
# Every port that switches gets its own buffer beside the pin. Clock ports and the scan controls, which both
# modes hold constant, are left out by the command.
buffer_ports -inputs -outputs
detailed_placement
check_placement

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks. The skew bound
# covers every clock: the core tree's own limit is 0.6 ns, but port registers must stay within 0.3 ns of the
# mean arrival, and the lane trees are held short by their small groups. Clock gates are leaves of their
# parent tree and their branches are balanced with the rest. The upper levels get no wide spacing rule,
# because the trunk crosses the band beside the COEF macros' east ends, where global routing is tightest.
# The bound is kept at the 0.2 ns or so that the tree builder holds back for cells, legalizing and routing,
# because only then does it balance every branch as far as it can. At 0.25 ns it reported 0.52 ns of skew as
# a pass and left the branch behind u_gate_channel2, which spans COEF2 and COEF1 and reaches the normalizer
# 600 um east, 0.17 ns after the rest of the tree.

# SRAM READ CLUSTERS
# An SRAM read takes nearly the whole 7.5 ns period from the macro's clock pin to the register that captures its
# output. Left to itself, the tree clocks the two from branches that part near the root, and the early and late
# derates of the unshared branches then cost more than the read has left. Each read port with at most 56 capture
# registers gets a cluster of its own before the tree: a buffer in place of the macro's clock pin drives that pin
# and one leaf buffer for every eight capture registers. The tree builder counts the time behind the cluster's
# buffer and taps it early, so the registers arrive with the rest of the tree, the macro leads them by one leaf
# buffer, and both share the tree down to the cluster. The COEF ports, with 64 registers each, are left out:
# their reads keep about 0.7 ns.
set sram_cluster_limit 56
proc sram_read_ports {} {
    set ports {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {A B} {
            if {[$inst findITerm ${port}_CLK] eq "NULL"} continue
            set registers [get_fanout -from [get_pins [$inst getName]/${port}_DOUT*] -endpoints_only -only_cells]
            if {[llength $registers] > 0} { lappend ports [$inst getName] $port [llength $registers] }
        }
    }
    return $ports
}
proc pin_x {iterm} {
    set box [[$iterm getInst] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set clusters {}
foreach {macro port count} [sram_read_ports] {
    if {$count <= $sram_cluster_limit} { lappend clusters $macro $port }
}
# The delay lines read on port B, the label table on both ports and the blob stores on port B only.
if {[llength $clusters] != 16} { error "clock tree: [expr {[llength $clusters] / 2}] SRAM read clusters, not 8" }

set cluster_cells {}
set cluster_rows {}
set cluster_registers {}
set cluster_nets {}
foreach {macro port} $clusters {
    set clock_net [[[$block findInst $macro] findITerm ${port}_CLK] getNet]
    set registers {}
    foreach register [get_fanout -from [get_pins $macro/${port}_DOUT*] -endpoints_only -only_cells] {
        set iterm [[$block findInst [get_full_name $register]] findITerm CLK]
        # Moving a register behind the cluster must not take it off a clock gate.
        if {[$iterm getNet] ne $clock_net} {
            error "clock tree: [get_full_name $register] is clocked from [[$iterm getNet] getName], $macro from [$clock_net getName]"
        }
        lappend registers $iterm
    }
    set root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $macro/${port}_CLK] \
        -buffer_name sram_clock -net_name sram_clock]
    lappend cluster_registers [lmap iterm $registers { [$iterm getInst] getName }]
    lappend cluster_cells [get_full_name $root]
    set net [[[$block findInst $macro] findITerm ${port}_CLK] getNet]
    lappend cluster_nets [$net getName]
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
    }
    set sorted [lsort -command {apply {{a b} { expr {[pin_x $a] - [pin_x $b]} }}} $registers]
    set leaves 0
    for {set first 0} {$first < [llength $sorted]} {incr first 8} {
        set pins [lmap iterm [lrange $sorted $first [expr {$first + 7}]] {
            get_pins [[$iterm getInst] getName]/CLK
        }]
        lappend cluster_cells [get_full_name [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
            -buffer_name sram_capture -net_name sram_capture_clock]]
        incr leaves
    }
    lappend cluster_rows [list $macro/${port}_CLK [llength $registers] $leaves]
}
foreach name $cluster_cells { set_dont_touch [get_cells $name] }
detailed_placement
puts "sram clusters: [expr {[llength $clusters] / 2}] ports, [llength $cluster_cells] buffers"

# The tree builder narrows its cells to the buffers alone on some netlists, and its root and gated
# branches then took buf_1 to buf_8 cells and 0.35 ns more insertion than with inverters. The list names both.
set clock_tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -apply_ndr none -buf_list $clock_tree_cells

# PORT BUDGETS
# The constraints place the port delays against the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scenes tree

# CLUSTER LEAD
# The tree builder buffers a cluster's net again on its way to the macro, and can leave the macro behind its capture
# registers: on one compact placement BLOB0's port A lagged by 0.2 ns and its read missed by 0.085 ns, and on the
# next delay line 1's read port lagged by 0.101 ns after routing, against the clock check's limit of 0.1 ns. Where a
# read misses or the macro lags its earliest capture register by more than half that limit, the macro's clock pin
# moves up past the tree's last buffer on its branch, one level at a time, until both hold or the pin reaches the
# cluster buffer's own net, and a buffer left driving nothing is taken out. A move that would clock the macro more
# than 0.2 ns ahead of its earliest capture register is undone and ends the moves of that port, because one level
# near the root is worth 0.3 ns, which the tree's skew has no room for. The skew check below holds the tree.
set lag_limit 0.05
set lead_limit 0.2
proc read_slack {macro port} {
    set paths [find_timing_paths -path_delay max -scene func_slow -from [get_pins $macro/${port}_CLK]]
    return [get_property [lindex $paths 0] slack]
}
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        error "clock tree: [get_full_name $pin] has no clk_core arrival"
    }
    return $late
}
proc cluster_lag {macro port registers} {
    set earliest [tcl::mathfunc::min {*}[lmap name $registers { late_arrival [get_pins $name/CLK] }]]
    return [expr {[late_arrival [get_pins $macro/${port}_CLK]] - $earliest}]
}
set moved_levels 0
proc lead_moves {macro port registers net_name} {
    global block lag_limit lead_limit moved_levels
    set pin [[$block findInst $macro] findITerm ${port}_CLK]
    while {([read_slack $macro $port] < 0.0 || [cluster_lag $macro $port $registers] > $lag_limit)
           && [[$pin getNet] getName] ne $net_name} {
        set net [$pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
        set buffer [$driver getInst]
        set buffer_name [$buffer getName]
        # The tree has inverters too, so the pin moves past an inverter only together with the one above it.
        set target [[$buffer findITerm A] getNet]
        if {[string match sg13g2_inv_* [[$buffer getMaster] getName]]} {
            set upper [$target getFirstOutput]
            if {$upper eq "NULL" || ![string match clkbuf_* [[$upper getInst] getName]]
                || ![string match sg13g2_inv_* [[[$upper getInst] getMaster] getName]]} break
            set target [[[$upper getInst] findITerm A] getNet]
        }
        set slack [read_slack $macro $port]
        set lag [cluster_lag $macro $port $registers]
        $pin disconnect
        $pin connect $target
        estimate_parasitics -placement
        if {[cluster_lag $macro $port $registers] < -$lead_limit} {
            $pin disconnect
            $pin connect $net
            estimate_parasitics -placement
            puts [format "cluster lead: %s/%s_CLK stays behind %s, read slack %.3f ns, lag %.3f ns" $macro $port \
                $buffer_name $slack $lag]
            break
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            estimate_parasitics -placement
        }
        incr moved_levels
        puts [format "cluster lead: %s/%s_CLK past %s, read slack %.3f to %.3f ns, lag %.3f to %.3f ns" $macro $port \
            $buffer_name $slack [read_slack $macro $port] $lag [cluster_lag $macro $port $registers]]
    }
}
foreach {macro port} $clusters registers $cluster_registers net_name $cluster_nets {
    lead_moves $macro $port $registers $net_name
}

# The COEF ports have no cluster. Left to the tree, COEF2 lagged its capture registers by 0.110 ns on L22, so the
# same moves run on their clock pins, up to the last tree buffer below the channel's clock gate.
foreach {macro port count} [sram_read_ports] {
    if {$count <= $sram_cluster_limit} continue
    set registers {}
    foreach register [get_fanout -from [get_pins $macro/${port}_DOUT*] -endpoints_only -only_cells] {
        set name [string map {[ \\[ ] \\]} [get_full_name $register]]
        set clock [get_pins -quiet $name/CLK]
        if {$clock ne "" && [string is double -strict [late_arrival $clock]]} { lappend registers $name }
    }
    puts "cluster lead: $macro/${port}_CLK with [llength $registers] timed capture registers"
    lead_moves $macro $port $registers ""
}
puts "cluster lead: $moved_levels levels skipped"

# SRAM WRITE PORTS
# A port that only writes hangs alone on a leaf buffer sized for that one pin, so its clock arrives up to 0.1 ns
# before any register and sets the tree's skew. Each such buffer becomes the kit's shortest delay cell here, before
# the hold repair below, which pads the port's inputs. Made after routing, the same change leaves too little hold.
set write_ports 0
set read_pins {}
foreach {macro port count} [sram_read_ports] { lappend read_pins $macro/${port}_CLK }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {A B} {
        set iterm [$inst findITerm ${port}_CLK]
        if {$iterm eq "NULL" || "[$inst getName]/${port}_CLK" in $read_pins} continue
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2
            || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        puts "sram write ports: [$driver getName] before [$inst getName]/${port}_CLK becomes sg13g2_dlygate4sd1_1"
        replace_cell [$driver getName] sg13g2_dlygate4sd1_1
        incr write_ports
    }
}
if {$write_ports == 0} { error "clock tree: no SRAM write port behind a buffer of its own" }
detailed_placement

# SKEW ROUNDS
# The tree builder balances the branches behind clock gates only coarsely, and taps the SRAM read clusters so early
# that their macros' clock pins set the early end of the tree. Where a gate lands in its parent tree moves its whole
# branch: channel 2's gate on a late leaf left its branch 0.1 ns after the rest of the tree (L27a). The routed
# design's skew read 0.02 to 0.13 ns above the estimate here (L26m, L27c, L27f), so the rounds aim at
# skew_round_target. While the core skew is over it, one change a round is tried, and each is kept only if the skew
# falls:
# - the latest pin's nearest clock gate, or else its leaf buffer, moves up past the tree buffer above it (past an
#   inverter only together with the one above it); a buffer left driving nothing is taken out;
# - else the earliest pin's SRAM port gets a weaker clock buffer, one size at a time down to the kit's shortest delay
#   cell: a read cluster's root, which takes the macro and its capture registers later together and leaves the read
#   as it was, or for a COEF port the buffer that drives its pin alone.
# The rounds end when neither change is kept. Then each read cluster whose macro pin still arrives more than the
# target before the latest pin gets weaker root buffers while the skew does not rise. The hold repair below pads
# what the earlier branches and later clusters cost.
set skew_round_target 0.45
set skew_round_limit 40
set cluster_root_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
proc core_skew {} {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
        if {![regexp {\(clk_core \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
            error "clock tree: [get_full_name $pin] has no clk_core arrival"
        }
        if {$earliest eq "" || $early < $first} { set first $early; set earliest $pin }
        if {$latest eq "" || $late > $last} { set last $late; set latest $pin }
    }
    return [list [expr {$last - $first}] $first $earliest $last $latest]
}
proc pin_iterm {pin} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    return [$inst findITerm [get_property $pin lib_pin_name]]
}
# The tree cells above a clock pin, nearest first, up to the first clock gate.
proc cells_above {iterm} {
    set cells {}
    while {true} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return $cells }
        set inst [$driver getInst]
        lappend cells $inst
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { return $cells }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return $cells }
    }
}
# Moves the clock input of a gate or buffer up past the tree buffer that drives it; returns what undoes it.
proc tap_move {inst} {
    set pin [$inst findITerm [expr {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} { return "" }
    set buffer [$driver getInst]
    set target [[$buffer findITerm A] getNet]
    if {[string match sg13g2_inv_* [[$buffer getMaster] getName]]} {
        set upper [$target getFirstOutput]
        if {$upper eq "NULL" || ![string match clkbuf_* [[$upper getInst] getName]]
            || ![string match sg13g2_inv_* [[[$upper getInst] getMaster] getName]]} { return "" }
        set target [[[$upper getInst] findITerm A] getNet]
    }
    $pin disconnect
    $pin connect $target
    return [list $pin $net $buffer]
}
# The buffer that takes an SRAM clock pin later without changing its read: a read cluster's root, which the macro
# shares with its capture registers, or else, for a port with no cluster (the COEF ports, whose reads keep about
# 0.8 ns), a buffer that drives the pin alone, while the read keeps read_floor; a step costs it under 0.1 ns.
set read_floor 0.4
proc cluster_root {pin} {
    set inst [[pin_iterm $pin] getInst]
    if {![[$inst getMaster] isBlock]} { return "" }
    set net [[pin_iterm $pin] getNet]
    set own ""
    while {true} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set root [$driver getInst]
        if {[string match sram_clock* [$root getName]]} break
        if {![string match clkbuf_* [$root getName]] || [llength [$net getITerms]] != 2} {
            set root $own
            break
        }
        # The tree builder may give the macro pin a buffer of its own below the cluster's root.
        if {$own eq ""} { set own $root }
        if {![string match clkbuf_*sram_clock* [$root getName]]} {
            set root $own
            break
        }
        set net [[$root findITerm A] getNet]
    }
    if {$root eq "" || ![string match sg13g2_buf_* [[$root getMaster] getName]]} { return "" }
    if {![string match sram_clock* [$root getName]]} {
        set port [string index [get_property $pin lib_pin_name] 0]
        if {[read_slack [$inst getName] $port] < $::read_floor} { return "" }
    }
    return $root
}
set tap_moves 0
set weaker_roots 0
set rounds 0
while {$rounds < $skew_round_limit} {
    incr rounds
    lassign [core_skew] skew early earliest late latest
    puts [format "skew rounds: clk_core skew %.3f ns, earliest %s, latest %s" $skew [get_full_name $earliest] \
        [get_full_name $latest]]
    if {$skew <= $skew_round_target} break
    set above [cells_above [pin_iterm $latest]]
    set gate [lindex $above end]
    set tried {}
    if {$gate ne "" && [string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} { lappend tried $gate }
    if {[llength $above] > 0 && [lindex $above 0] ne $gate} { lappend tried [lindex $above 0] }
    set kept 0
    foreach inst $tried {
        set move [tap_move $inst]
        if {$move eq ""} continue
        lassign $move pin net buffer
        estimate_parasitics -placement
        set moved_skew [lindex [core_skew] 0]
        if {$moved_skew < $skew} {
            puts [format "skew rounds: %s past %s, skew %.3f to %.3f ns" [$inst getName] [$buffer getName] $skew \
                $moved_skew]
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                estimate_parasitics -placement
            }
            incr tap_moves
            set kept 1
            break
        }
        $pin disconnect
        $pin connect $net
        estimate_parasitics -placement
        puts [format "skew rounds: %s stays behind %s, skew %.3f ns with the move" [$inst getName] \
            [$buffer getName] $moved_skew]
    }
    if {$kept} continue
    set root [cluster_root $earliest]
    if {$root eq ""} break
    set master [[$root getMaster] getName]
    set step [lsearch $cluster_root_cells $master]
    if {$step < 0 || $step == [llength $cluster_root_cells] - 1} break
    set weaker [lindex $cluster_root_cells [expr {$step + 1}]]
    unset_dont_touch [get_cells [$root getName]]
    replace_cell [$root getName] $weaker
    set_dont_touch [get_cells [$root getName]]
    estimate_parasitics -placement
    set slowed_skew [lindex [core_skew] 0]
    if {$slowed_skew >= $skew} {
        unset_dont_touch [get_cells [$root getName]]
        replace_cell [$root getName] $master
        set_dont_touch [get_cells [$root getName]]
        estimate_parasitics -placement
        puts [format "skew rounds: %s stays %s, skew %.3f ns as %s" [$root getName] $master $slowed_skew $weaker]
        break
    }
    puts [format "skew rounds: %s before %s becomes %s, skew %.3f to %.3f ns" [$root getName] \
        [get_full_name $earliest] $weaker $skew $slowed_skew]
    incr weaker_roots
}
proc early_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        error "clock tree: [get_full_name $pin] has no clk_core arrival"
    }
    return $early
}
foreach {macro port} $clusters {
    set pin [get_pins $macro/${port}_CLK]
    while {true} {
        lassign [core_skew] skew early earliest late latest
        if {$late - [early_arrival $pin] <= $skew_round_target} break
        set root [cluster_root $pin]
        if {$root eq ""} break
        set master [[$root getMaster] getName]
        set step [lsearch $cluster_root_cells $master]
        if {$step < 0 || $step == [llength $cluster_root_cells] - 1} break
        set weaker [lindex $cluster_root_cells [expr {$step + 1}]]
        unset_dont_touch [get_cells [$root getName]]
        replace_cell [$root getName] $weaker
        set_dont_touch [get_cells [$root getName]]
        estimate_parasitics -placement
        set slowed_skew [lindex [core_skew] 0]
        if {$slowed_skew > $skew} {
            unset_dont_touch [get_cells [$root getName]]
            replace_cell [$root getName] $master
            set_dont_touch [get_cells [$root getName]]
            estimate_parasitics -placement
            break
        }
        puts [format "skew rounds: %s before %s becomes %s, skew %.3f to %.3f ns" [$root getName] \
            [get_full_name $pin] $weaker $skew $slowed_skew]
        incr weaker_roots
    }
}
puts "skew rounds: $tap_moves clock inputs moved up, $weaker_roots cluster roots made weaker"
detailed_placement

# CLUSTER REPORT
set report [open $::env(FLOW_REPORTS)/sram_clusters.txt w]
puts $report "port\tcapture_registers\tleaf_buffers\tread_slack_ns"
foreach {macro port} $clusters row $cluster_rows {
    puts $report [format "%s\t%d\t%d\t%.3f" {*}$row [read_slack $macro $port]]
}
close $report

# REPAIR
# The SRAMs' data and address pins ask for more hold than the flops, so hold is repaired with a margin.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
# Repair can move a register off a sagging supply rail, a synchronizer's second stage too, which then leaves its first
# stage a long wire to drive.
puts "clock tree: [reseat_synchronizers 20.0] synchronizer first stages put back beside their second stages"
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_scenes repaired
set clocks $::env(FLOW_REPORTS)/clock_tree.txt
report_clock_latency -digits 3 > $clocks
report_clock_skew -digits 3 >> $clocks
report_clock_skew -hold -digits 3 >> $clocks
report_design_area

# CORE SKEW
# Measured as the routed clock report measures it: latest late less earliest early arrival over every clk_core
# register and SRAM clock pin at the slow corner, with no credit for the shared tree. Estimates here read
# higher than extraction, so a tree over the limit now is stopped before routing.
set skew_limit 0.6
lassign [core_skew] skew early earliest late latest
set line [format "clk_core skew %.3f ns (limit %.1f): earliest %.3f ns at %s, latest %.3f ns at %s" $skew $skew_limit \
    $early [get_full_name $earliest] $late [get_full_name $latest]]
puts $line
set report [open $clocks a]
puts $report $line
close $report
if {$skew > $skew_limit} {
    write_db [file rootname $::env(FLOW_OUTPUT)]_skew.odb
    error "clock tree: $line"
}

write_db $::env(FLOW_OUTPUT)
