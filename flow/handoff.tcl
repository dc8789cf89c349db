set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set views $::env(HANDOFF_DIR)

set_thread_count $::env(FLOW_THREADS)

# DATABASE
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_INPUT)

# ABSTRACT
# Every layer that the block uses is closed over the whole die, so the chip routes over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/pteropod.lef

# NETLIST
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $views/pteropod.v

# PARASITICS
# The extraction writes nothing for a net without metal, such as an SRAM output that no logic reads, and a timer
# would count its driver as unannotated. Each such net of one pin is added with no capacitance. A net of more
# pins without metal would be an open, so it stops the view.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)

proc spef_name {name} {
    regsub -all {([./\[\]])} $name {\\\1} name
    return $name
}
set block [ord::get_db_block]
set spef [open $::env(HANDOFF_SPEF) a]
set bare 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] != 1} {
        error "handoff: [$net getName] has [llength $iterms] cell pins, [llength $bterms] ports and no metal"
    }
    puts $spef "\n*D_NET [spef_name [$net getName]] 0\n*CONN"
    foreach iterm $iterms {
        set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
        puts $spef "*I [spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName] $direction"
    }
    foreach bterm $bterms {
        puts $spef "*P [$bterm getName] [expr {[$bterm getIoType] eq "OUTPUT" ? "O" : "I"}]"
    }
    puts $spef "*END"
    incr bare
}
close $spef
puts "handoff: $bare nets without metal written with no capacitance"
