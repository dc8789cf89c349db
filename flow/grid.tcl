source [file dirname [info script]]/setup.tcl

# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under every row, joined by via stacks to TopMetal1 straps, which are the block's supply pins.
# The kit's cells tie their own wells, so the rows get no tap cells.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [layout_value grid topmetal1_width_um] \
    -pitch [layout_value grid topmetal1_pitch_um] -offset [layout_value grid topmetal1_offset_um]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# The SRAMs' supplies are upright Metal4 pins, which the core grid never reaches. Metal5 straps across each
# macro meet every one of them and climb to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width [layout_value grid metal5_width_um] \
    -pitch [layout_value grid metal5_pitch_um] -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
check_supplies $block
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_OUTPUT)
