# EXTRACTED WIRES
# The extraction rules are nominal. Sign-off times the slow corner with every capacitance 12% above them and the
# fast corner 12% below, so each scene reads its corner's copy of the SPEF.
proc read_extracted {stem} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $stem.spef
    foreach corner {slow fast} {
        exec python3 scripts/scale_spef.py --spef $stem.spef --factor $::env(FLOW_RC_[string toupper $corner]) \
            --out ${stem}_$corner.spef
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner ${stem}_$corner.spef
        }
    }
}
