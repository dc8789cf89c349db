source flow/setup.tcl
source $::env(ECO_PATCH)
set reports $::env(FLOW_REPORTS)
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets whose pins change lose their wires in the route step.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Signal loads of a net, without antenna diodes, which the fanout limit leaves aside.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm isSpecial]} continue
        if {[[$iterm getInst] getMaster] eq "NULL"} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        incr count
    }
    return $count
}

proc net_center {net} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        incr xs $x
        incr ys $y
        incr count
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} { return "" }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# REMOVED CELLS
# The scan step needs each removed register's place and its scan input and output nets, so they are kept in a
# table before the register goes.
set removed_table [open $reports/eco_removed.tcl w]
puts $removed_table "# Written by eco/patch.tcl: register, centre, SCD net, Q net"
set removed_places [dict create]
foreach name [concat $eco_removed_registers $eco_dead_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the database" }
    dict set removed_places $name [center $inst]
    if {$name in $eco_removed_registers} {
        set scan_input [[$inst findITerm SCD] getNet]
        set output [[$inst findITerm Q] getNet]
        puts $removed_table [list dict set eco_removed $name [list [center $inst] \
            [$scan_input getName] [$output getName]]]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial]} { touch [$iterm getNet] }
    }
    puts "eco: remove [[$inst getMaster] getName] $name"
    odb::dbInst_destroy $inst
}
close $removed_table

# Outputs of removed gates that nothing reads any longer go with them.
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}

# NEW CELLS AND NETS
# Registers become their scan twins at once, with SCD on their own output until the scan step stitches them.
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name already exists" }
    touch [odb::dbNet_create $block $name]
}
set new_insts {}
foreach item $eco_new_cells {
    lassign $item name master
    if {[dict exists $scan_twins $master]} { set master [dict get $scan_twins $master] }
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} { error "eco: no cell $master" }
    if {[$block findInst $name] ne "NULL"} { error "eco: cell $name already exists" }
    set inst [odb::dbInst_create $block $library_cell $name]
    lappend new_insts $inst
    puts "eco: add $master $name"
}

# CONNECTIONS TO NEW NETS
set choices {}
foreach row $eco_connections {
    lassign $row name pin kind value
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    if {$kind eq "new"} {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        $iterm connect [$block findNet $value]
    } else {
        lappend choices [list $inst $pin $value]
    }
}

# ANCHORS
# Each new cell starts at the register that it replaces, or else at the mean of the cells that it connects to:
# database cells on nets with few candidates, changed registers, and the other new cells, found by iteration.
proc stem {name} {
    regsub {\$_[A-Z0-9_]+$} $name "" name
    return $name
}
set fixed [dict create]
set removed_by_stem [dict create]
foreach name $eco_removed_registers {
    dict set removed_by_stem [stem $name] $name
}
foreach inst $new_insts {
    set name [$inst getName]
    set points {}
    if {[dict exists $removed_by_stem [stem $name]]} {
        lappend points [dict get $removed_places [dict get $removed_by_stem [stem $name]]]
    }
    dict set fixed $name $points
}
foreach choice $choices {
    lassign $choice inst pin candidates
    if {[llength $candidates] > 4} continue
    set point [net_center [$block findNet [lindex $candidates 0]]]
    if {$point ne "" && [dict exists $fixed [$inst getName]]} { dict lappend fixed [$inst getName] $point }
}
foreach name $eco_changed_registers {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        foreach other [$net getITerms] {
            if {[dict exists $fixed [[$other getInst] getName]]} {
                dict lappend fixed [[$other getInst] getName] [center $inst]
            }
        }
    }
}
set position [dict create]
foreach inst $new_insts {
    set points [dict get $fixed [$inst getName]]
    if {[llength $points] == 0} continue
    set xs 0
    set ys 0
    foreach point $points {
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
    }
    dict set position [$inst getName] [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $new_insts {
        set name [$inst getName]
        set points [dict get $fixed $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {$neighbour ne $name && [dict exists $position $neighbour]} {
                    lappend points [dict get $position $neighbour]
                }
            }
        }
        if {[llength $points] == 0} continue
        set xs 0
        set ys 0
        foreach point $points {
            incr xs [lindex $point 0]
            incr ys [lindex $point 1]
        }
        dict set position $name [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
    }
}
foreach inst $new_insts {
    if {![dict exists $position [$inst getName]]} { error "eco: no anchor for [$inst getName]" }
}

# CONNECTIONS TO DATABASE NETS
# A clock pin joins a leaf of its own tree, a net that drives only clock pins. Every pin takes the nearest
# candidate that still has fewer than 8 loads, the kit's fanout limit.
proc is_leaf {net} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm isSpecial]} continue
        if {[[$iterm getMTerm] getName] ni {CLK GATE_CLK}} { return 0 }
    }
    return 1
}
proc nearest {candidates point clock} {
    set best ""
    set best_distance ""
    foreach name $candidates {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [load_count $net] >= 8} continue
        if {$clock && ![is_leaf $net]} continue
        set middle [net_center $net]
        if {$middle eq ""} continue
        set distance [expr {abs([lindex $middle 0] - [lindex $point 0]) + abs([lindex $middle 1] - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
set report [open $reports/eco_connections.txt w]
foreach choice $choices {
    lassign $choice inst pin candidates
    set point [dict get $position [$inst getName]]
    set net [nearest $candidates $point [expr {$pin eq "CLK"}]]
    if {$net eq ""} { error "eco: no net with room for [$inst getName]/$pin among [llength $candidates]" }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    puts $report "[$inst getName] $pin [$net getName] loads [load_count $net]"
}

# SCAN PINS
# Scan enable joins the nearest scan enable net with room. The scan input waits on the register's own output.
set enable_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [$inst getName] in [lmap item $new_insts {$item getName}]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] ni $enable_nets} { lappend enable_nets [$net getName] }
}
foreach inst $new_insts {
    if {[$inst findITerm SCE] eq "NULL"} continue
    set net [nearest $enable_nets [dict get $position [$inst getName]] 0]
    if {$net eq ""} { error "eco: no scan enable net with room for [$inst getName]" }
    [$inst findITerm SCE] connect $net
    touch $net
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    puts $report "[$inst getName] SCE [$net getName] loads [load_count $net]"
}
close $report

# CHECKS
# Every signal input of a new cell is connected, and no net is left with loads but no driver, apart from the
# scan outputs of removed registers, which the scan step takes over.
set scan_outputs {}
if {[info exists eco_removed]} { unset eco_removed }
source $reports/eco_removed.tcl
dict for {name entry} $eco_removed { lappend scan_outputs [lindex $entry 2] }
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open" }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $scan_outputs} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
        continue
    }
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers == 0} { error "eco: net $name has no driver" }
}

# PLACES
# Every new cell stands at its anchor until the placement step legalizes it.
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
check_supplies $block

set file [open $reports/eco_touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "eco: [llength [concat $eco_removed_registers $eco_dead_cells]] cells removed, [llength $new_insts] added,\
    $nets_removed nets removed, [dict size $touched] nets touched"

write_db $::env(FLOW_OUTPUT)
