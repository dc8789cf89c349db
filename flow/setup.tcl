# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# LAYOUT DESCRIPTION
# Outline, macro places, densities, pin windows and grid pitches of the part being built.
proc layout_value {args} {
    if {![info exists ::layout]} { source $::env(FLOW_LAYOUT) }
    return [dict get $::layout {*}$args]
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Scan twins share every pin of the plain flop and add SCD and SCE.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# DATABASE
# The layout is built on the views that sign-off reads it back with: the flow platform's technology and cell
# LEFs, whose via rules the grid uses, and its macro LEFs where it has them.
proc layout_views {} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    set views [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef]
    foreach master $::macro_masters {
        if {[file exists $platform/$master.lef]} {
            lappend views $platform/$master.lef
        } else {
            lappend views $::kit/sg13g2_sram/lef/$master.lef
        }
    }
    return $views
}
if {[info exists ::env(FLOW_INPUT)]} {
    read_db $::env(FLOW_INPUT)
} else {
    foreach lef [layout_views] { read_lef $lef }
    read_verilog $::env(FLOW_NETLIST)
    link_design pteropod
}

# CONSTRAINTS
# A constraint that matches nothing is only a warning to the timer, so the flow stops on any warning while the
# file is read.
proc read_constraints {} {
    with_output_to_variable log { read_sdc $::env(FLOW_SDC) }
    puts -nonewline $log
    set faults [regexp -all -inline -line {^(?:\[WARNING|\[ERROR|Warning|Error).*$} $log]
    if {[llength $faults] > 0} {
        error "constraints: [llength $faults] warnings while reading $::env(FLOW_SDC)"
    }
}

# WIRES
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CELLS
# Clock gates and latches stand only where the RTL puts them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlh* sg13g2_dll*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(FLOW_REPORTS)

# SYNCHRONIZER PAIRS
# A first stage more than limit_um from its second goes back beside it, and the count is returned; the caller
# legalizes, so that only the cells that then overlap move. The second stage keeps its place, since its output is
# the timed path.
proc reseat_synchronizers {limit_um} {
    set limit [expr {$limit_um * [$::block getDbUnitsPerMicron]}]
    set reseated 0
    foreach first [$::block getInsts] {
        if {![string match *stage1* [$first getName]] || [[$first getMaster] isBlock]} continue
        set second [$::block findInst [string map {stage1 stage2} [$first getName]]]
        if {$second eq "NULL"} { error "synchronizers: [$first getName] has no second stage" }
        lassign [$first getLocation] x1 y1
        lassign [$second getLocation] x2 y2
        if {abs($x1 - $x2) + abs($y1 - $y2) <= $limit} continue
        $first setLocation [expr {$x2 + [[$second getMaster] getWidth]}] $y2
        incr reseated
    }
    return $reseated
}

# MACRO LEGALITY
# Every macro must be fixed, on the manufacturing grid, inside the core, and clear of every other macro.
proc check_macros {block} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid at $x $y"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
                && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults { puts "macro fault: $fault" }
    if {[llength $faults] > 0} {
        error "macros: [llength $faults] faults"
    }
    return [llength $macros]
}

# SUPPLY CONNECTIONS
# Every supply pin of every cell and macro must sit on VDD or VSS.
proc check_supplies {block} {
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach pin [lrange $loose 0 19] { puts "supply fault: $pin is not on VDD or VSS" }
    if {[llength $loose] > 0} {
        error "supplies: [llength $loose] supply pins unconnected"
    }
}
