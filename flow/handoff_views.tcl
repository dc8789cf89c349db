# HAND-OFF VIEWS
# The kit's technology, cell and SRAM views at both corners, the hand-off netlist, and each corner's hand-off SPEF
# in a scene of its own (MODE_slow, MODE_fast), as the chip would time the block.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set handoff_mode $::env(HANDOFF_MODE)
if {$handoff_mode ni {func shift}} {
    error "hand-off views: unknown mode $handoff_mode"
}

set_thread_count $::env(FLOW_THREADS)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
dict for {corner views} $corner_views {
    lassign $views cells memories
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    set libraries($corner) [list sg13g2_stdcell_$cells]
    foreach master $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$memories.lib
        lappend libraries($corner) ${master}_$memories
    }
}

read_verilog $::env(HANDOFF_NETLIST)
link_design pteropod

set_mode $handoff_mode
foreach corner {slow fast} {
    read_spef -name ${corner}_rc $::env(HANDOFF_SPEF_[string toupper $corner])
    define_scene ${handoff_mode}_$corner -mode $handoff_mode -liberty $libraries($corner) -spef ${corner}_rc
}
