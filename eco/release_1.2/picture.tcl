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

# PICTURE
# The view is the box around the patch's cells, with a margin. The cells of release 1.1 are drawn dim, the
# patch's registers are highlighted in green and its gates in yellow, and the nets that the patch creates in cyan.
proc draw {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box ""
    foreach item $::eco_new_cells {
        set cell [[$block findInst [lindex $item 0]] getBBox]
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
    foreach item $::eco_new_cells {
        set name [lindex $item 0]
        gui::highlight_inst $name [expr {$name in $::eco_added_registers ? 0 : 1}]
    }
    foreach name $::eco_new_nets {
        if {[$block findNet $name] ne "NULL"} { gui::highlight_net $name 2 }
    }
    set area [list [expr {double([lindex $box 0] - $margin) / $dbu}] [expr {double([lindex $box 1] - $margin) / $dbu}] \
        [expr {double([lindex $box 2] + $margin) / $dbu}] [expr {double([lindex $box 3] + $margin) / $dbu}]]
    save_image -area $area -width 1600 $::env(FLOW_PICTURE)
}
gui::show draw false
