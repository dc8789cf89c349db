# LAYOUT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    if {[file exists $platform/$master.lef]} {
        read_lef $platform/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}
read_def $::env(FLOW_DEF)
source $::env(ECO_PATCH)

foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
}

# Used spares from the spare step's report: gate, spare, master, cluster, place.
set used {}
set input [open $::env(ECO_SPARES)]
while {[gets $input line] >= 0} {
    if {[regexp {^eco_\d+ (spare_\S+) } $line -> spare]} { lappend used $spare }
}
close $input
if {$used eq ""} { error "picture: no used spare in $::env(ECO_SPARES)" }

# PICTURE
# The view is the box around the used spares, the cells that drive their inputs and the cells that they now
# drive, with a margin. The used spares are highlighted in green, the cells whose pins were moved in yellow,
# the spares' output nets in cyan and their input nets in red.
proc draw {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells {}
    set inputs {}
    foreach name $::used {
        set inst [$block findInst $name]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ni {SIGNAL}} continue
            lappend inputs $net
            set source [$net getFirstOutput]
            if {$source ne "NULL"} { lappend cells [$source getInst] }
        }
    }
    set readers {}
    foreach rewire $::eco_rewires {
        set name [lindex $rewire 0]
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
            set inst [$block findInst $candidate]
            if {$inst ne "NULL"} {
                lappend cells $inst
                lappend readers $candidate
                break
            }
        }
    }
    set box ""
    foreach inst $cells {
        set cell [$inst getBBox]
        if {$box eq ""} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
            set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
                [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
        }
    }
    set margin [expr {40 * $dbu}]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $::used { gui::highlight_inst $name 0 }
    foreach name $readers { gui::highlight_inst $name 1 }
    foreach item $::eco_gates { gui::highlight_net [lindex $item 0] 2 }
    foreach net $inputs {
        if {![string match eco_* [$net getName]]} { gui::highlight_net [$net getName] 3 }
    }
    set area [list [expr {double([lindex $box 0] - $margin) / $dbu}] [expr {double([lindex $box 1] - $margin) / $dbu}] \
        [expr {double([lindex $box 2] + $margin) / $dbu}] [expr {double([lindex $box 3] + $margin) / $dbu}]]
    save_image -area $area -width 1600 $::env(FLOW_PICTURE)
}
gui::show draw false
