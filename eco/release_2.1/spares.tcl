source flow/setup.tcl
source $::env(ECO_PATCH)
set reports $::env(FLOW_REPORTS)

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names come from the Verilog netlist, where the database keeps brackets escaped.
proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco: no cell $name"
}
proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "eco: no net $name"
}

# Tie nets are dont_touch like their spares: each is opened for the edit and closed again at the end.
set touched [dict create]
set held {}
proc touch {net} {
    dict set ::touched [$net getName] $net
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held [$net getName]
    }
}

# FREE SPARES
# A spare gate is free while every input sits on a tie net of its cluster and its output is open.
set free [dict create]
set cluster_points [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_(\d+)$} [$inst getName] -> cluster index]} continue
    dict lappend cluster_points $cluster [center $inst]
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set open 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
            set open 0
        }
    }
    if {$open} { dict lappend free "$cluster [[$inst getMaster] getName]" $inst }
}
set clusters [dict create]
dict for {cluster points} $cluster_points {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    dict set clusters $cluster [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# GROUPS
# The gates that drive one changed pin go to one cluster: the one with free spares of every kind that they need
# that is nearest, in the sum of Manhattan distances, to the cells that drive their inputs and the cell that
# reads them. That sum estimates the new wire.
set driver_of [dict create]
foreach item $eco_gates {
    lassign $item output master connections
    dict set driver_of $output $item
}
proc group_gates {output} {
    if {![dict exists $::driver_of $output]} { return {} }
    set item [dict get $::driver_of $output]
    set gates {}
    foreach connection [lindex $item 2] {
        lappend gates {*}[group_gates [lindex $connection 1]]
    }
    lappend gates $item
    return $gates
}

set report [open $reports/eco_spares.txt w]
puts $report "# gate spare master cluster x_um y_um group_wire_um"
set used [dict create]
set gate_spare [dict create]
foreach rewire $eco_rewires {
    lassign $rewire reader pin old driver
    set gates [group_gates $driver]
    if {$gates eq ""} continue

    set points [list [center [find_inst $reader]]]
    foreach item $gates {
        foreach connection [lindex $item 2] {
            set net [lindex $connection 1]
            if {[dict exists $driver_of $net]} continue
            set source [[find_net $net] getFirstOutput]
            if {$source ne "NULL"} { lappend points [center [$source getInst]] }
        }
    }

    set best ""
    set best_distance Inf
    dict for {cluster place} $clusters {
        set need [dict create]
        foreach item $gates { dict incr need [lindex $item 1] }
        set enough 1
        dict for {master count} $need {
            set key "$cluster $master"
            set left [expr {[dict exists $free $key] ? [llength [dict get $free $key]] : 0}]
            if {$left < $count} { set enough 0 }
        }
        if {!$enough} continue
        set distance 0
        foreach point $points {
            set distance [expr {$distance + abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
        }
        if {$distance < $best_distance} { lassign [list $cluster $distance] best best_distance }
    }
    if {$best eq ""} { error "eco: no cluster has free spares for the gates that drive $reader/$pin" }

    foreach item $gates {
        lassign $item output master connections
        set key "$best $master"
        set spares [dict get $free $key]
        set spare [lindex $spares 0]
        dict set free $key [lrange $spares 1 end]
        dict set gate_spare $output $spare
        lassign [center $spare] spare_x spare_y
        puts $report [format "%s %s %s %s %.2f %.2f %.1f" $output [$spare getName] $master $best \
            [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] [expr {$best_distance / $dbu}]]
    }
}

# CONNECTIONS
# Each spare's output gets a net of its own, and each input leaves its tie for the net that the patch names.
# Spares are dont_touch until they are used.
foreach item $eco_gates {
    lassign $item output master connections
    if {![dict exists $gate_spare $output]} { error "eco: gate $output drives no changed pin" }
    set spare [dict get $gate_spare $output]
    $spare setDoNotTouch 0
    if {[$block findNet $output] ne "NULL"} { error "eco: net $output already exists" }
    set net [odb::dbNet_create $block $output]
    [$spare findITerm Y] connect $net
    touch $net
}
foreach item $eco_gates {
    lassign $item output master connections
    set spare [dict get $gate_spare $output]
    foreach connection $connections {
        lassign $connection pin name
        set iterm [$spare findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        set net [find_net $name]
        $iterm connect $net
        touch $net
    }
}
foreach rewire $eco_rewires {
    lassign $rewire reader pin old driver
    set iterm [[find_inst $reader] findITerm $pin]
    if {[[$iterm getNet] getName] ne [[find_net $old] getName]} {
        error "eco: $reader/$pin is on [[$iterm getNet] getName], not on $old"
    }
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $driver]
    $iterm connect $net
    touch $net
    puts $report "rewire $reader/$pin from $old to $driver"
}

# DEAD GATES
# A gate whose output lost its last load keeps its inputs on their drivers, so none floats, and loses its
# output net. Tying its inputs instead would route a tie net to each from a spare cluster.
set dead {}
foreach rewire $eco_rewires {
    set net [find_net [lindex $rewire 2]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    set source [$net getFirstOutput]
    lappend dead "[[$source getInst] getName] ([[[$source getInst] getMaster] getName])"
    dict unset touched [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    odb::dbNet_destroy $net
}
puts $report "dead gates [llength $dead]: [join $dead {, }]"

# TIES LEFT WITHOUT LOADS
# A tie whose every load now serves the change keeps its cell, and loses its net, so that no wire hangs open.
set emptied {}
dict for {name net} $touched {
    if {![string match spare_*_tie_* $name]} continue
    if {[llength [$net getITerms]] > 1} continue
    lappend emptied $name
    dict unset touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    odb::dbNet_destroy $net
}
puts $report "ties emptied [llength $emptied]: [join $emptied { }]"

foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# SPARES LEFT
set left 0
dict for {key spares} $free { incr left [llength $spares] }
puts $report "spare gates used [dict size $gate_spare], free [expr {$left}]"
close $report
puts "eco: [dict size $gate_spare] spare gates used, $left free, [llength $emptied] ties emptied"

set file [open $reports/eco_touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "eco: [dict size $touched] nets to route again"

write_db $::env(FLOW_OUTPUT)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file rootname $::env(FLOW_OUTPUT)].v
