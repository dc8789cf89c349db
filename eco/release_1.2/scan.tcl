source flow/setup.tcl
source $::env(ECO_PATCH)
set reports $::env(FLOW_REPORTS)
source $reports/eco_removed.tcl

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# The clock port that a register's clock pin reaches back to, through the tree's buffers and clock gates.
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} { set next [$driver findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

# A first stage takes its data from a register of another clock, through buffers and inverters only.
proc first_stage {inst} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[$driver findITerm SCD] ne "NULL"} {
            return [expr {[clock_port $driver] ne [clock_port $inst]}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
        set iterm [$driver findITerm A]
    }
    return 0
}

# CHAINS OF RELEASE 1.1
set chains [dict create]
set input [open $::env(ECO_CHAINS)]
foreach line [split [read $input] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    # Names keep the backslashes of the database, so the line is split on spaces and not read as a list.
    if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} [string trim $line] -> chain clock position name first]} {
        error "scan: unread line in $::env(ECO_CHAINS): $line"
    }
    dict lappend chains $chain [list $name $clock $first]
}
close $input
if {[dict size $chains] != 12} { error "scan: [dict size $chains] chains in $::env(ECO_CHAINS)" }

# PLACES IN THE CHAINS
# Each new register takes the chain position of a removed register of its own clock: the one of the same name
# if there is one, else the nearest. Registers that share a position follow one another from the nearest to the
# farthest, with a first stage never last.
proc stem {name} {
    regsub {\$_[A-Z0-9_]+$} $name "" name
    return $name
}
set removed_clock [dict create]
dict for {chain members} $chains {
    foreach member $members {
        lassign $member name clock
        if {[dict exists $eco_removed $name]} { dict set removed_clock $name $clock }
    }
}
if {[dict size $removed_clock] != [dict size $eco_removed]} {
    error "scan: [dict size $eco_removed] registers removed, [dict size $removed_clock] of them found in the chains"
}
set inserted [dict create]
set hosts [dict create]
foreach name $eco_added_registers {
    set clock [clock_port [$block findInst $name]]
    foreach removed [dict keys $eco_removed] {
        if {[dict get $removed_clock $removed] eq $clock && [stem $removed] eq [stem $name]} {
            dict set hosts $name $removed
        }
    }
}
# The rest go to the nearest removed register of their clock, first among those that nothing replaces yet.
foreach name $eco_added_registers {
    if {[dict exists $hosts $name]} continue
    set inst [$block findInst $name]
    set clock [clock_port $inst]
    lassign [center $inst] x y
    set taken [dict values $hosts]
    set best ""
    foreach removed [dict keys $eco_removed] {
        if {[dict get $removed_clock $removed] ne $clock} continue
        lassign [lindex [dict get $eco_removed $removed] 0] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y) + ($removed in $taken ? 1e9 : 0)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            dict set hosts $name $removed
        }
    }
    if {![dict exists $hosts $name]} { error "scan: no removed register on $clock for $name" }
}
dict for {name host} $hosts {
    set inst [$block findInst $name]
    lassign [center $inst] x y
    lassign [lindex [dict get $eco_removed $host] 0] host_x host_y
    dict lappend inserted $host [list [expr {abs($x - $host_x) + abs($y - $host_y)}] $name [first_stage $inst]]
}

# WIRING
# Removed registers that follow one another in a chain are taken as one run. The first new register takes the
# run's scan input net, each next one the output of the one before, and the run's scan output net hands its loads
# (the next scan input, or the scan-out gate) to the last.
proc stitch_run {chain run at_end} {
    global block eco_removed inserted total
    set group {}
    foreach name $run {
        if {[dict exists $inserted $name]} {
            set group [concat $group [lsort -real -index 0 [dict get $inserted $name]]]
        }
    }
    if {$at_end} {
        set last [lsearch -index 2 -exact -all $group 0]
        if {[llength $last] == 0} { error "scan: only first stages would end chain $chain" }
        set tail [lindex $group [lindex $last end]]
        set group [concat [lreplace $group [lindex $last end] [lindex $last end]] [list $tail]]
    }
    set scan_input [lindex [dict get $eco_removed [lindex $run 0]] 1]
    set scan_output [lindex [dict get $eco_removed [lindex $run end]] 2]
    set net [$block findNet $scan_input]
    if {$net eq "NULL"} { error "scan: scan input net $scan_input of [lindex $run 0] is gone" }
    global touched
    lappend touched $scan_input
    set order {}
    foreach item $group {
        lassign $item distance new first_new
        set inst [$block findInst $new]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
        lappend touched [$net getName]
        lappend order [list $new $first_new]
        incr total
    }
    set old [$block findNet $scan_output]
    if {$old eq "NULL"} { error "scan: scan output net $scan_output of [lindex $run end] is gone" }
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { error "scan: $scan_output of [lindex $run end] has a driver" }
        $iterm disconnect
        $iterm connect $net
    }
    if {[llength [$old getBTerms]] > 0} { error "scan: $scan_output of [lindex $run end] reaches a port" }
    odb::dbNet_destroy $old
    puts "scan: chain $chain, [llength $group] registers in place of [join $run {, }]"
    return $order
}

set touched {}
set report [open $reports/scan_chains.txt w]
puts $report "# chain clock position instance first_stage"
set total 0
dict for {chain members} $chains {
    set order {}
    set run {}
    set index 0
    foreach member $members {
        incr index
        lassign $member name clock first
        if {[dict exists $eco_removed $name]} {
            lappend run $name
            if {$index < [llength $members]} continue
            foreach item [stitch_run $chain $run 1] { lappend order [list [lindex $item 0] $clock [lindex $item 1]] }
            set run {}
            continue
        }
        if {[llength $run] > 0} {
            foreach item [stitch_run $chain $run 0] { lappend order [list [lindex $item 0] $clock [lindex $item 1]] }
            set run {}
        }
        lappend order [list $name $clock $first]
    }
    if {[lindex $order end 2]} { error "scan: chain $chain ends on a first stage" }
    set position 0
    foreach member $order {
        lassign $member name clock first
        puts $report "$chain $clock $position $name $first"
        incr position
    }
}
close $report
if {$total != [llength $eco_added_registers]} {
    error "scan: $total of [llength $eco_added_registers] new registers stitched"
}

# No scan input is left on its own register's output.
foreach name $eco_added_registers {
    set inst [$block findInst $name]
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} { error "scan: $name is not stitched" }
}
puts "scan: $total new registers stitched into the chains of their clocks"
set file [open $reports/eco_scan_nets.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file

write_db $::env(FLOW_OUTPUT)
