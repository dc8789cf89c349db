source [file dirname [info script]]/setup.tcl

# CORE RESET DISTRIBUTION
# The core reset leaves its synchronizer (u_reset_core) through the scan bypass mux and reaches the asynchronous
# clear of every clk_core register, some 9,000 pins. Left to repair, the net grew a chain of 35 buffers in series
# on its way to the far registers. This stage builds a planned tree on the placed design instead: the sinks are
# split by location into at most eight groups at each level, each group is driven by a buffer at its centre, and
# the levels are as many as the fanout limit of 8 needs (five for 9,000 sinks), so every register sees the same
# depth. Each buffer is sized by the span of the pins that it drives. The tree is kept out of later repair, which
# may still size nothing in it, and the timer judges its recovery and removal with the rest.

set fanout_limit 8

# THE ROOT
# The mux that follows the synchronizer's last stage drives the net; its loads are the sinks.
set stage2 ""
foreach inst [$block getInsts] {
    if {[string match {u_reset_core.stage2*} [$inst getName]]} { set stage2 $inst }
}
if {$stage2 eq ""} { error "reset tree: no u_reset_core.stage2 register" }
# Beside the mux, the register's output feeds only the next scan flop of its chain. A placement buffer that fed the
# chain before it was stitched again drives nothing now, and the route stage removes it. Placement repair may also
# have put a buffer between the register and the mux (run L24), so the loads are looked for behind buffers.
proc stage2_loads_of {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
            set output [[$load findITerm X] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} continue
            lappend loads {*}[stage2_loads_of $output $load]
            continue
        }
        lappend loads $iterm
    }
    return $loads
}
set stage2_loads [stage2_loads_of [[$stage2 findITerm Q] getNet] $stage2]
if {[llength $stage2_loads] != 1
    || ![string match sg13g2_mux2_* [[[[lindex $stage2_loads 0] getInst] getMaster] getName]]} {
    error "reset tree: u_reset_core.stage2 must drive one mux and scan inputs, not [llength $stage2_loads] other pins"
}
set mux [[lindex $stage2_loads 0] getInst]
set root_net [[$mux findITerm X] getNet]

# Timing-driven global placement has already buffered the net. Its buffers are taken out: the sinks are the pins
# below them that are no buffer inputs.
set sinks {}
set old_buffers {}
proc collect {net} {
    global sinks old_buffers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            collect [[$inst findITerm X] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
collect $root_net
foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
}
puts "reset tree: [llength $old_buffers] buffers of the placement removed"
if {[llength $sinks] < 1000} {
    error "reset tree: the core reset net [$root_net getName] has only [llength $sinks] loads"
}

# PLACES
proc pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {x y item} into K groups of nearly equal size by cuts across the longer side.
proc split_groups {points k} {
    if {$k <= 1} { return [list $points] }
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first_k [expr {$k / 2}]
    set cut [expr {int(round([llength $points] * double($first_k) / $k))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_k] \
                   [split_groups [lrange $sorted $cut end] [expr {$k - $first_k}]]]
}

# Buffer size by the span that its net covers, in microns.
proc buffer_for {span_um} {
    if {$span_um < 100} { return sg13g2_buf_2 }
    if {$span_um < 300} { return sg13g2_buf_4 }
    if {$span_um < 800} { return sg13g2_buf_8 }
    return sg13g2_buf_16
}

set db [ord::get_db]
set tree_cells {}
set tree_nets {}
array set per_level {}

# Builds the subtree of POINTS ({x y iterm}) and returns its buffer's input pin with the buffer's place.
proc build {points} {
    global block db dbu fanout_limit tree_cells tree_nets per_level
    set count [llength $points]
    # Levels below this buffer: the fewest that the fanout limit allows for COUNT sinks.
    set below 1
    set reach $fanout_limit
    while {$reach < $count} {
        set reach [expr {$reach * $fanout_limit}]
        incr below
    }
    if {$below == 1} {
        set children $points
    } else {
        set capacity [expr {$reach / $fanout_limit}]
        set groups [split_groups $points [expr {($count + $capacity - 1) / $capacity}]]
        set children [lmap group $groups { build $group }]
    }
    set xs [lmap p $children { lindex $p 0 }]
    set ys [lmap p $children { lindex $p 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set level $below
    set index [expr {[info exists per_level($level)] ? [llength $per_level($level)] : 0}]
    set name "reset_tree_l${level}_$index"
    set master [$db findMaster [buffer_for $span]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach child $children {
        set pin [lindex $child 2]
        $pin disconnect
        $pin connect $net
    }
    lappend tree_cells $inst
    lappend tree_nets $net
    lappend per_level($level) [list $name [$master getName] [llength $children] $span]
    return [list $x $y [$inst findITerm A]]
}

set points [lmap iterm $sinks { concat [pin_xy $iterm] [list $iterm] }]
set top [build $points]
[lindex $top 2] connect $root_net
global_connect

# Repair must neither resize nor rebuild the tree.
foreach inst $tree_cells { set_dont_touch [get_cells [$inst getName]] }
foreach net $tree_nets { set_dont_touch [get_nets [$net getName]] }

# REPORT
set report [open $::env(FLOW_REPORTS)/reset_tree.txt w]
puts $report "core reset tree from [$mux getName] ([$root_net getName]): [llength $sinks] sinks, [llength $tree_cells] buffers\
    in place of [llength $old_buffers] from global placement"
puts $report "level\tbuffers\tcells\tmost_loads\tlongest_span_um"
foreach level [lsort -integer -decreasing [array names per_level]] {
    set masters [dict create]
    foreach entry $per_level($level) { dict incr masters [lindex $entry 1] }
    set loads [tcl::mathfunc::max {*}[lmap entry $per_level($level) { lindex $entry 2 }]]
    set span [tcl::mathfunc::max {*}[lmap entry $per_level($level) { lindex $entry 3 }]]
    puts $report [format "%d\t%d\t%s\t%d\t%.0f" $level [llength $per_level($level)] $masters $loads $span]
}
close $report
puts [read [set channel [open $::env(FLOW_REPORTS)/reset_tree.txt]]][close $channel]
if {[llength [$root_net getITerms]] != 2} { error "reset tree: the root net has [llength [$root_net getITerms]] pins, not 2" }

write_db $::env(FLOW_OUTPUT)
