include = ["signoff/pteropod_compact_133.limits.toml", "signoff/pteropod_common.toml"]
design = "design_133.json"

# A whole run of an earlier layout: -D synth_dir=... -D layout_dir=...
[vars]
synth_dir = "build/synth"
layout_dir = "build/pnr"

# MODES
# The compact part's 133 MHz grade: the same netlist, DEF and GDS as signoff/pteropod_compact.toml, with clk_core at
# 7.5 ns. Its func constraints are the standard grade's file with the period set, and the shift constraints are
# shared.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
