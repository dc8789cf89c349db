source [file dirname [info script]]/setup.tcl

# CHAINS
# Chains 0 to 7 shift on clk_core, chain 8 + C on clk_laneC and chain 11 on clk_apb, as the constraints and
# the test port list say.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
                  clk_lane0 clk_lane1 clk_lane2 clk_apb}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to, through buffers and clock gates. Every
# chain shifts on the rising edge, so an inverted clock stops the flow.
proc clock_source {iterm} {
    set flop [[$iterm getInst] getName]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            if {$inverted} {
                error "scan: $flop is clocked by the inverse of [$bterm getName]"
            }
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[[$candidate getMTerm] getIoType] eq "INPUT" && ![$candidate isSpecial]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} { return "" }
            set next [lindex $inputs 0]
        }
        set iterm $next
    }
    return ""
}

# The driver of a net behind buffers and inverters.
proc data_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "INPUT" && ![$candidate isSpecial]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} { return $inst }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# Spare flops stay off the chains until an ECO uses them.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} { lappend flops $inst }
}
foreach inst $flops {
    set domain($inst) [clock_source [$inst findITerm CLK]]
    if {$domain($inst) ni $chain_clocks} {
        error "scan: [$inst getName] is clocked from '$domain($inst)', which has no chain"
    }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes straight from another domain's flop, or from a constant as in a reset synchronizer,
# is a first stage. No chain may end on one, because its output port would then start a path from an
# unsynchronized capture.
set first_stages 0
foreach inst $flops {
    set source [data_source [$inst findITerm D]]
    set first($inst) 0
    if {$source eq ""} continue
    set master [$source getMaster]
    if {[$master findMTerm SCD] ne "NULL" && $domain($source) ne $domain($inst)} {
        set first($inst) 1
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        set first($inst) 1
    }
    incr first_stages $first($inst)
}

# PORTS
proc port_location {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER BY LOCATION
# Core flops are cut into eight strips of equal count from west to east, taken in the order of their ports. In
# each strip or group the chain climbs the western half and comes down the eastern half in 20 um bands that
# alternate in direction, so that it starts and ends near its ports on the south edge.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {insts band direction} {
    set rows [dict create]
    foreach inst $insts {
        lassign [center $inst] x y
        dict lappend rows [expr {int(floor($y / $band))}] [list $x $inst]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set order {}
    set flip 0
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $rows $key]]
        if {$flip} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 1] }
        set flip [expr {!$flip}]
    }
    return $order
}
proc order_chain {insts band} {
    set sorted {}
    foreach inst $insts { lappend sorted [list [lindex [center $inst] 0] $inst] }
    set sorted [lsort -real -index 0 $sorted]
    set half [expr {[llength $sorted] / 2}]
    set west {}
    set east {}
    foreach item [lrange $sorted 0 [expr {$half - 1}]] { lappend west [lindex $item 1] }
    foreach item [lrange $sorted $half end] { lappend east [lindex $item 1] }
    return [concat [serpentine $west $band up] [serpentine $east $band down]]
}

set band [expr {20 * $dbu}]
set core_flops {}
foreach inst $flops {
    if {$domain($inst) eq "clk_core"} {
        lappend core_flops [list [lindex [center $inst] 0] $inst]
    } else {
        lappend members($domain($inst)) $inst
    }
}
set core_flops [lsort -real -index 0 $core_flops]
set core_chains {}
for {set chain 0} {$chain < 12} {incr chain} {
    if {[lindex $chain_clocks $chain] eq "clk_core"} {
        lappend core_chains [list [lindex [port_location "scan_in\[$chain\]"] 0] $chain]
    }
}
set core_chains [lsort -real -index 0 $core_chains]
set strips [llength $core_chains]
set count [llength $core_flops]
set index 0
foreach item $core_chains {
    set chain [lindex $item 1]
    set first_index [expr {$index * $count / $strips}]
    set last_index [expr {($index + 1) * $count / $strips - 1}]
    set chain_members($chain) {}
    foreach flop [lrange $core_flops $first_index $last_index] { lappend chain_members($chain) [lindex $flop 1] }
    incr index
}
for {set chain 0} {$chain < 12} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    if {$clock ne "clk_core"} {
        if {![info exists members($clock)]} { error "scan: no flops on $clock" }
        set chain_members($chain) $members($clock)
    }
    set order($chain) [order_chain $chain_members($chain) $band]
    if {[llength $order($chain)] == 0} { error "scan: chain $chain is empty" }
}

# SECOND STAGES
# A first stage's scan output goes to its own second stage, which moves up behind it in the chain, so that the
# first stage drives one flop beside it. On the compact layout the APB bridge's core-reset indicator stood apart
# from the rest of its chain, and the chain's hop from its first stage to the next band loaded it with 255 fF.
set second_stages 0
foreach inst $flops {
    set source [data_source [$inst findITerm D]]
    if {$source eq "" || ![info exists first($source)] || !$first($source)} continue
    if {$domain($source) ne $domain($inst)} continue
    set second($source) $inst
}
for {set chain 0} {$chain < 12} {incr chain} {
    foreach inst $order($chain) {
        if {!$first($inst) || ![info exists second($inst)]} continue
        set follower $second($inst)
        set position [lsearch -exact $order($chain) $follower]
        if {$position < 0} continue
        set order($chain) [lreplace $order($chain) $position $position]
        set position [lsearch -exact $order($chain) $inst]
        set order($chain) [linsert $order($chain) [expr {$position + 1}] $follower]
        incr second_stages
    }
}
puts "scan: $second_stages second stages follow their first stages"

# CHAIN ENDS
# Where a chain would end on a first stage, the last other flop of the chain moves to its end.
for {set chain 0} {$chain < 12} {incr chain} {
    if {!$first([lindex $order($chain) end])} continue
    set position [llength $order($chain)]
    while {[incr position -1] >= 0 && $first([lindex $order($chain) $position])} {}
    if {$position < 0} { error "scan: chain $chain holds only synchronizer first stages" }
    set tail [lindex $order($chain) $position]
    set order($chain) [concat [lreplace $order($chain) $position $position] [list $tail]]
}

# WIRING
# scan_in drives the first SCD and each Q drives the next SCD. The last Q reaches scan_out through an AND with
# scan_mode, in place of the tie cell that held the port low, so that scan_out stays low in functional mode as the
# RTL and the interface give it.
proc output_net {inst} {
    return [[$inst findITerm Q] getNet]
}
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_and2_2]
for {set chain 0} {$chain < 12} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $order($chain) {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [output_net $inst]
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    set gate [odb::dbInst_create $block $gate_master "u_scan_out_gate$chain"]
    lassign [port_location "scan_out\[$chain\]"] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} { error "scan: the old net of scan_out\[$chain\] still has loads" }
    [$gate findITerm X] connect $port_net
    $output connect $port_net
}

# The output gates join the supplies by the grid's global connections.
global_connect

# REPORT
# One line a flop, in shift order from scan_in, for the shift simulation and the floorplan check.
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report "# chain clock position instance first_stage"
for {set chain 0} {$chain < 12} {incr chain} {
    set position 0
    lassign [port_location "scan_in\[$chain\]"] x y
    set length 0
    foreach inst $order($chain) {
        puts $report "$chain [lindex $chain_clocks $chain] $position [$inst getName] $first($inst)"
        incr position
        lassign [center $inst] next_x next_y
        set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
        lassign [list $next_x $next_y] x y
    }
    lassign [port_location "scan_out\[$chain\]"] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    puts [format "scan: chain %d on %s, %d flops, %.1f mm from port to port" $chain [lindex $chain_clocks $chain] \
        [llength $order($chain)] [expr {$length / 1000.0 / $dbu}]]
}
close $report
puts "scan: $first_stages synchronizer first stages kept off the chain ends"

write_db $::env(FLOW_OUTPUT)
