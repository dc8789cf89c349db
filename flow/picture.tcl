# LAYOUT
# Same views as the layout flow, whose via rules the DEF names.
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

# Metal fill would hide the signal wires, so the picture drops it.
foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
}

# PICTURE
# Display controls work only inside the viewer, so the drawing runs there, offscreen. Supply wires would hide
# the cells, so they are left out.
proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(FLOW_GATES)]} { show_gates }
    if {[info exists ::env(FLOW_SPARES)]} { show_spares }
    save_image -width 1600 $::env(FLOW_PICTURE)
}

# CLOCK GATES
# The gate picture leaves the wires out and highlights each clock gate, the labeler's in green and the rest in
# yellow.
proc show_gates {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        gui::highlight_inst [$inst getName] [expr {[string match u_labeler.* [$inst getName]] ? 0 : 1}]
    }
}
# SPARE CELLS
# The spare picture leaves the wires out and highlights the spare cells, lane clusters in green, the others in
# yellow, and their tie cells in red.
proc show_spares {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            gui::highlight_inst $name 2
        } else {
            gui::highlight_inst $name [expr {[string match spare_lane* $name] ? 0 : 1}]
        }
    }
}
gui::show draw false
