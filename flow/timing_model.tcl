set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# CORNER
# Only this corner's libraries are loaded. With both corners in one session, the fast model took the slow
# corner's minimum clock periods.
switch $::env(HANDOFF_CORNER) {
    slow {
        set cells slow_1p08V_125C
        set memories slow_1p08V_125C
    }
    fast {
        set cells fast_1p32V_m40C
        set memories fast_1p32V_m55C
    }
    default { error "timing model: unknown corner $::env(HANDOFF_CORNER)" }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$memories.lib
}

# DATABASE
read_db $::env(FLOW_INPUT)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The constraints carry no driving cell, because the chip drives the ports and the model's tables span the input
# slew.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# MODEL
# The library takes the file's name (pteropod_slow, pteropod_133_slow), so that the grades' models can be told apart.
write_timing_model -library_name [file rootname [file tail $::env(FLOW_OUTPUT)]] -cell_name pteropod $::env(FLOW_OUTPUT)

# The libraries that the session held, for the hand-off check.
set file [open $::env(HANDOFF_LIBRARIES) w]
foreach library [get_libs *] {
    puts $file [get_name $library]
}
close $file
