source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_modes

# METAL FILL
# The platform's fill rules cover Metal1 to TopMetal2. TopMetal2 belongs to the chip, whose straps land on the
# block's TopMetal1 pins, so its fill is taken out again and left to the chip's own fill.
density_fill -rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
set chip_fill 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
        odb::dbFill_destroy $fill
        incr chip_fill
    }
}
puts "fill: [llength [$block getFills]] shapes kept, $chip_fill on TopMetal2 removed"

# CHECKS
check_macros $block
check_placement
check_supplies $block
check_power_grid -net VDD
check_power_grid -net VSS
set reports $::env(FLOW_REPORTS)
set antennas [check_antennas -report_file $reports/final_antennas.txt]
drt::check_drc -output_file $reports/final_drc.rpt
set drc [regexp -all -line {^\s*violation type:} [read [set file [open $reports/final_drc.rpt]]][close $file]]

# OUTPUTS
# The DEF and database are written ahead of extraction, which drops the router's patches. Fillers hold no
# logic, so the netlist leaves them out.
set stem [file rootname $::env(FLOW_OUTPUT)]
write_db $::env(FLOW_OUTPUT)
write_def $stem.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stem.v

# TIMING ON EXTRACTED WIRES
source flow/extracted.tcl
read_extracted [file rootname $::env(FLOW_OUTPUT)]_extracted
report_scenes final
set timing $reports/final_timing.txt
set file [open $timing w]
close $file
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing
    report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing
}
report_clock_skew -digits 3 >> $timing
report_clock_skew -hold -digits 3 >> $timing

# SUMMARY
# Figures for the run table, in JSON.
set cell_area 0.0
set macro_area 0.0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        incr fillers
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/route_summary.json w]
puts $summary "\{"
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $summary [format {  "setup_wns_%s_ns": %.3f,} $scene [worst_slack -max -scene $scene]]
    puts $summary [format {  "setup_tns_%s_ns": %.3f,} $scene [total_negative_slack -max -scene $scene]]
    puts $summary [format {  "hold_wns_%s_ns": %.3f,} $scene [worst_slack -min -scene $scene]]
    puts $summary [format {  "hold_tns_%s_ns": %.3f,} $scene [total_negative_slack -min -scene $scene]]
}
puts $summary [format {  "cell_area_um2": %.1f,} $cell_area]
puts $summary [format {  "macro_area_um2": %.1f,} $macro_area]
puts $summary [format {  "utilization": %.4f,} [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format {  "fillers": %d,} $fillers]
puts $summary [format {  "drc_markers": %d,} $drc]
puts $summary [format {  "antenna_violations": %d,} $antennas]
puts $summary [format {  "instances": %d} [llength [$block getInsts]]]
puts $summary "\}"
close $summary
