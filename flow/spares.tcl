source [file dirname [info script]]/setup.tcl

# SPARE KITS
# Master and count. The lane kit holds the seven registers and eight gates that the slip handshake of release
# 1.2 took in each lane, with room to spare.
set kits {
    logic {
        sg13g2_sdfrbp_1 2  sg13g2_sdfbbp_1 1
        sg13g2_inv_1 3  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_nor2b_1 1  sg13g2_a21oi_1 2  sg13g2_o21ai_1 1
        sg13g2_xor2_1 1  sg13g2_mux2_1 1
    }
    lane {
        sg13g2_sdfrbp_1 7  sg13g2_sdfbbp_1 2
        sg13g2_inv_1 4  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_nor2b_1 2  sg13g2_and2_1 1  sg13g2_a21oi_1 3
        sg13g2_o21ai_1 1  sg13g2_xor2_1 1  sg13g2_mux2_1 1
    }
}

# CLUSTERS BY UNIT
# Unit, clusters, kit, and the clock of the spare flops in kit order. A channel clock is the output of that
# channel's gate, and a lane cluster clocks its first four reset flops and one set flop on the lane clock.
set plan {
    u_lane0       1  lane   {lane0 lane0 lane0 lane0 core core core lane0 core}
    u_lane1       1  lane   {lane1 lane1 lane1 lane1 core core core lane1 core}
    u_lane2       1  lane   {lane2 lane2 lane2 lane2 core core core lane2 core}
    u_apb         1  logic  {apb}
    u_regs        2  logic  {core}
    u_deskew      2  logic  {core}
    u_delay0      1  logic  {core}
    u_delay1      1  logic  {core}
    u_delay2      1  logic  {core}
    u_resampler0  2  logic  {channel0}
    u_resampler1  2  logic  {channel1}
    u_resampler2  2  logic  {channel2}
    u_normalizer0 2  logic  {channel0}
    u_normalizer1 2  logic  {channel1}
    u_normalizer2 2  logic  {channel2}
    u_fusion      1  logic  {core}
    u_labeler     12 logic  {core}
    u_sizer       2  logic  {core}
}
set tie_fanout 8
set cluster_rows 2
set db [ord::get_db]

# CLOCK NETS
proc clock_net {key} {
    if {[regexp {^channel(\d)$} $key -> channel]} {
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
                && [regexp "^u_gate_channel${channel}\[./\]" [$inst getName]]} {
                return [[$inst findITerm GCLK] getNet]
            }
        }
        error "spares: no gate for $key"
    }
    set port [dict get {core clk_core apb clk_apb lane0 clk_lane0 lane1 clk_lane1 lane2 clk_lane2} $key]
    return [[$::block findBTerm $port] getNet]
}

# TRIAL PLACEMENT
# Each unit's cells are found where the placement stage's own global placement puts them, with the same
# settings. A plain placement put some lanes 200 um from where the timing-driven one does. The timing-driven
# placer also changes buffers, so the trial runs in a second session on the same database, which writes only
# the cell centres by unit and is never saved.
if {[info exists ::env(SPARES_TRIAL)]} {
    read_constraints
    set_global_routing_layer_adjustment Metal2 [layout_value routing metal2_adjustment]
    set_global_routing_layer_adjustment Metal3 [layout_value routing metal3_adjustment]
    set_global_routing_layer_adjustment Metal4-Metal5 [layout_value routing upper_adjustment]
    global_placement -timing_driven -routability_driven -density [layout_value utilization place_density]
    set trial [open $::env(SPARES_TRIAL) w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![regexp {^(u_[a-z]+[0-9]?)[./]} [$inst getName] -> unit]} continue
        set box [$inst getBBox]
        puts $trial "$unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
    close $trial
    exit
}
proc trial_points {input file} {
    global plan points
    exec env SPARES_TRIAL=$file FLOW_INPUT=$input [info nameofexecutable] -exit -no_splash -threads $::env(FLOW_THREADS) \
        [info script] > [file rootname $file].log 2>@1
    foreach {unit count kit clocks} $plan {
        set points($unit) {}
    }
    set trial [open $file]
    while {[gets $trial line] >= 0} {
        lassign $line unit x y
        if {[info exists points($unit)]} { lappend points($unit) [list $x $y] }
    }
    close $trial
}
trial_points $::env(FLOW_INPUT) $::env(FLOW_REPORTS)/spares_trial.txt

# CLUSTER TARGETS
# A unit with several clusters is split by k-means, seeded at quantiles of its cells along the longer side of
# their spread, and each part takes one cluster.
# Clusters of one unit keep SPREAD apart, a little over the floorplan check's 100 um, because legalizing moves a
# cluster by a few um.
set spread [expr {110 * $dbu}]
proc too_close {point others} {
    foreach other $others {
        if {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) < $::spread} {
            return 1
        }
    }
    return 0
}

proc kmeans {points count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {(2 * $k + 1) * [llength $sorted] / (2 * $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        for {set k 0} {$k < $count} {incr k} { lassign {0.0 0.0 0} sum_x($k) sum_y($k) members($k) }
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set k 0
            foreach centre $centres {
                set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                if {$distance < $best_distance} { lassign [list $distance $k] best_distance best }
                incr k
            }
            set sum_x($best) [expr {$sum_x($best) + $x}]
            set sum_y($best) [expr {$sum_y($best) + $y}]
            incr members($best)
        }
        set moved {}
        for {set k 0} {$k < $count} {incr k} {
            if {$members($k) == 0} {
                lappend moved [lindex $centres $k]
            } else {
                lappend moved [list [expr {$sum_x($k) / $members($k)}] [expr {$sum_y($k) / $members($k)}]]
            }
        }
        if {$moved eq $centres} break
        set centres $moved
    }

    # The target of each part is the densest 20 um square of its own cells, counted with its eight neighbours.
    # Counting every part's cells drew two parts of the labeler and of normalizer 1 to the dense border between
    # them, and their clusters stood 19 and 23 um apart.
    set bin [expr {20 * $::dbu}]
    set density [dict create]
    foreach point $points {
        lassign $point x y
        set best 0
        set best_distance Inf
        set k 0
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $best_distance} { lassign [list $distance $k] best_distance best }
            incr k
        }
        dict incr density "$best [expr {$x / $bin}] [expr {$y / $bin}]"
    }
    set targets {}
    for {set k 0} {$k < $count} {incr k} {
        set best ""
        set best_count -1
        dict for {key cells} $density {
            lassign $key owner i j
            if {$owner != $k} continue
            if {[too_close [list [expr {round(($i + 0.5) * $bin)}] [expr {round(($j + 0.5) * $bin)}]] $targets]} continue
            set around 0
            foreach di {-1 0 1} {
                foreach dj {-1 0 1} {
                    set neighbour "$k [expr {$i + $di}] [expr {$j + $dj}]"
                    if {[dict exists $density $neighbour]} { incr around [dict get $density $neighbour] }
                }
            }
            if {$around > $best_count} { lassign [list $around "$i $j"] best_count best }
        }
        lassign $best i j
        lappend targets [list [expr {round(($i + 0.5) * $bin)}] [expr {round(($j + 0.5) * $bin)}]]
    }
    return $targets
}

# ROWS
# Row segments by height, after the macros' halos cut them. A cluster may only stand where each of its rows
# has one segment under its whole width, clear of every blockage, of the macros and of clusters already placed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [array names segments]]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Clusters keep 30 um from every macro, so none stands in a channel or at its mouth. The first layout put one
# beside the gap between ALN1 and ALN2, and global routing overflowed there.
set macro_clearance [expr {30 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
        [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box a b c d
        if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} { return 1 }
    }
    return 0
}
proc fits {x width row_index} {
    for {set r 0} {$r < $::cluster_rows} {incr r} {
        set y [lindex $::row_ys [expr {$row_index + $r}]]
        if {$y eq "" || ($r > 0 && $y - [lindex $::row_ys [expr {$row_index + $r - 1}]] != $::row_height)} { return 0 }
        set covered 0
        foreach segment $::segments($y) {
            if {[lindex $segment 0] <= $x && $x + $width <= [lindex $segment 1]} { set covered 1 }
        }
        if {!$covered} { return 0 }
    }
    set y0 [lindex $::row_ys $row_index]
    set y1 [expr {$y0 + $::cluster_rows * $::row_height}]
    return [expr {![overlaps $x $y0 [expr {$x + $width}] $y1 $::blocked]}]
}

# The free spot nearest the target, searched in growing squares of rows and sites.
proc legal_spot {target_x target_y width} {
    set origin_x [lindex $::segments([lindex $::row_ys 0]) 0 0]
    set base_x [expr {$origin_x + round(($target_x - $width / 2 - $origin_x) / double($::site_width)) * $::site_width}]
    set base_row 0
    foreach y $::row_ys {
        if {$y + $::row_height > $target_y} break
        incr base_row
    }
    set base_row [expr {max(0, $base_row - $::cluster_rows / 2)}]
    set step [expr {4 * $::site_width}]
    for {set ring 0} {$ring < 400} {incr ring} {
        set best ""
        set best_distance Inf
        for {set dr [expr {-$ring}]} {$dr <= $ring} {incr dr} {
            set row_index [expr {$base_row + $dr}]
            if {$row_index < 0 || $row_index >= [llength $::row_ys]} continue
            for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
                if {max(abs($dr), abs($dx)) != $ring} continue
                set x [expr {$base_x + $dx * $step}]
                if {![fits $x $width $row_index]} continue
                set y [lindex $::row_ys $row_index]
                set distance [expr {hypot($x + $width / 2 - $target_x, $y + $::cluster_rows * $::row_height / 2 - $target_y)}]
                if {$distance < $best_distance} { lassign [list $distance [list $x $row_index]] best_distance best }
            }
        }
        if {$best ne ""} { return $best }
    }
    error "spares: no room for a cluster near [expr {$target_x / $::dbu}] [expr {$target_y / $::dbu}] um"
}

# Places a cluster's two rows at the free spot nearest its target and blocks that spot.
proc place_cluster {cluster} {
    global placed boxes blocked row_ys segments cluster_rows row_height
    lassign $placed($cluster) unit rows_of_cells width target
    lassign $target target_x target_y
    lassign [legal_spot $target_x $target_y $width] x row_index
    foreach row $rows_of_cells r [lsort -integer [lrange $row_ys $row_index [expr {$row_index + $cluster_rows - 1}]]] {
        set cell_x $x
        set orient [lindex $segments($r) 0 2]
        foreach inst $row {
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation $cell_x $r
            $inst setPlacementStatus FIRM
            incr cell_x [[$inst getMaster] getWidth]
        }
    }
    set y [lindex $row_ys $row_index]
    set boxes($cluster) [list $x $y [expr {$x + $width}] [expr {$y + $cluster_rows * $row_height}]]
    lappend blocked $boxes($cluster)
}

# CELLS
# Every input sits on a tie cell of its cluster, at most eight to a tie. Flops take low on D, SCD and SCE and
# high on their reset and set, so they hold still and stay out of the chains. Their clock pins join their
# clock net now and become sinks of its tree. Outputs stay open.
proc tie {cluster kind pin} {
    global ties
    set key "$cluster $kind"
    if {![info exists ties($key)] || [lindex $ties($key) 1] >= $::tie_fanout} {
        set master [dict get {low sg13g2_tielo high sg13g2_tiehi} $kind]
        set output [dict get {low L_LO high L_HI} $kind]
        set index [expr {[info exists ties($key)] ? [lindex $ties($key) 2] + 1 : 0}]

        # The net is named apart from its tie cell, because a Verilog netlist cannot give a cell and a net one
        # name.
        set inst [odb::dbInst_create $::block [$::db findMaster $master] "spare_${cluster}_${kind}$index"]
        set net [odb::dbNet_create $::block "spare_${cluster}_tie_${kind}$index"]
        [$inst findITerm $output] connect $net
        lappend ::tie_nets $net
        lappend ::cluster_cells($cluster) $inst
        set ties($key) [list $net 0 $index]
    }
    $pin connect [lindex $ties($key) 0]
    lset ties($key) 1 [expr {[lindex $ties($key) 1] + 1}]
}

set tie_nets {}
set report [open $::env(FLOW_REPORTS)/spares.txt w]
puts $report "# cluster unit x_um y_um target_x_um target_y_um offset_um cells"
set total 0
foreach {unit count kit clocks} $plan {
    if {[llength $points($unit)] < $count} { error "spares: $unit has [llength $points($unit)] placed cells" }
    set index 0
    foreach target [kmeans $points($unit) $count] {
        set cluster [string range $unit 2 end]
        if {$count > 1} { append cluster "_$index" }
        incr index
        set cluster_cells($cluster) {}
        set flop 0
        foreach {master number} [dict get $kits $kit] {
            for {set n 0} {$n < $number} {incr n} {
                set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_[llength $cluster_cells($cluster)]"]
                lappend cluster_cells($cluster) $inst
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    switch -- [$mterm getName] {
                        CLK {
                            set key [lindex $clocks [expr {min($flop, [llength $clocks] - 1)}]]
                            $iterm connect [clock_net $key]
                            incr flop
                        }
                        RESET_B - SET_B { tie $cluster high $iterm }
                        default { tie $cluster low $iterm }
                    }
                }
            }
        }

        # Two rows, filled in turn to about half the width each.
        set widths 0
        foreach inst $cluster_cells($cluster) { incr widths [[$inst getMaster] getWidth] }
        set half [expr {int(ceil(double($widths) / $cluster_rows / $site_width)) * $site_width}]
        set rows_of_cells {}
        set row {}
        set used 0
        foreach inst $cluster_cells($cluster) {
            set width [[$inst getMaster] getWidth]
            if {$used + $width > $half && [llength $rows_of_cells] < $cluster_rows - 1 && $used > 0} {
                lappend rows_of_cells $row
                lassign {{} 0} row used
            }
            lappend row $inst
            incr used $width
        }
        lappend rows_of_cells $row
        set width 0
        foreach row $rows_of_cells {
            set used 0
            foreach inst $row { incr used [[$inst getMaster] getWidth] }
            set width [expr {max($width, $used)}]
        }

        set placed($cluster) [list $unit $rows_of_cells $width $target]
        place_cluster $cluster
        incr total [llength $cluster_cells($cluster)]
    }
}

# SECOND TRIAL
# The placement that follows sees the clusters, and with them it can draw a unit's cells away from a cluster.
# A second trial on the database with the clusters counts each cluster's own cells within 30 um, and a cluster
# with fewer than 24 (the floorplan check asks for 20) moves to the densest square of its unit's cells that keeps
# its distance to the unit's other clusters. This is repeated at most three times.
proc cluster_centre {cluster} {
    lassign $::boxes($cluster) x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
proc own_cells {cluster unit} {
    lassign [cluster_centre $cluster] x y
    set count 0
    foreach point $::points($unit) {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= 30 * $::dbu} { incr count }
    }
    return $count
}
# A legal spot can lie 20 um from its target beside a macro halo, so a cluster placed nearer than 105 um to
# another of its unit moves too.
proc near_sibling {point others} {
    foreach other $others {
        if {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) < 105 * $::dbu} {
            return 1
        }
    }
    return 0
}
set moves {}
for {set round 1} {$round <= 3} {incr round} {
    write_db [file rootname $::env(FLOW_OUTPUT)]_round.odb
    trial_points [file rootname $::env(FLOW_OUTPUT)]_round.odb $::env(FLOW_REPORTS)/spares_trial$round.txt
    set moved 0
    foreach cluster [lsort [array names placed]] {
        set unit [lindex $placed($cluster) 0]
        set siblings {}
        foreach other [array names placed] {
            if {$other ne $cluster && [lindex $placed($other) 0] eq $unit} { lappend siblings [cluster_centre $other] }
        }
        if {[own_cells $cluster $unit] >= 24 && ![near_sibling [cluster_centre $cluster] $siblings]} continue
        set bin [expr {20 * $dbu}]
        set density [dict create]
        foreach point $points($unit) {
            dict incr density "[expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]"
        }
        set best ""
        set best_count -1
        dict for {key cells} $density {
            lassign $key i j
            set candidate [list [expr {round(($i + 0.5) * $bin)}] [expr {round(($j + 0.5) * $bin)}]]
            if {[too_close $candidate $siblings]} continue
            set around 0
            foreach di {-1 0 1} {
                foreach dj {-1 0 1} {
                    set neighbour "[expr {$i + $di}] [expr {$j + $dj}]"
                    if {[dict exists $density $neighbour]} { incr around [dict get $density $neighbour] }
                }
            }
            if {$around > $best_count} { lassign [list $around $candidate] best_count best }
        }
        if {$best eq ""} { error "spares: no room for $cluster apart from the other clusters of $unit" }
        lappend moves [format "round %d: %s had %d own cells within 30 um, moved to %.1f %.1f um" $round $cluster \
            [own_cells $cluster $unit] [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
        set blocked [lsearch -all -inline -not -exact $blocked $boxes($cluster)]
        lset placed($cluster) 3 $best
        place_cluster $cluster
        incr moved
    }
    if {$moved == 0} break
}
file delete [file rootname $::env(FLOW_OUTPUT)]_round.odb
foreach line $moves { puts "spares: $line" }

foreach cluster [lsort [array names placed]] {
    lassign $placed($cluster) unit rows_of_cells width target
    lassign $target target_x target_y
    lassign [cluster_centre $cluster] centre_x centre_y
    puts $report [format "%s %s %.2f %.2f %.2f %.2f %.1f %d" $cluster $unit [expr {$centre_x / $dbu}] \
        [expr {$centre_y / $dbu}] [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] \
        [expr {hypot($centre_x - $target_x, $centre_y - $target_y) / $dbu}] [llength $cluster_cells($cluster)]]
}
foreach line $moves { puts $report "# $line" }
close $report
foreach cluster [array names cluster_cells] {
    foreach inst $cluster_cells($cluster) { $inst setDoNotTouch 1 }
}
puts "spares: $total cells in [llength [array names cluster_cells]] clusters"

# Repair and the dangling-cell sweep of the route stage leave the spares and their tie nets alone.
foreach net $tie_nets { $net setDoNotTouch 1 }

# SUPPLIES
global_connect
check_supplies $block

write_db $::env(FLOW_OUTPUT)
