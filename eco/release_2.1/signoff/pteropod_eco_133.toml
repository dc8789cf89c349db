include = ["signoff/pteropod_133.limits.toml", "signoff/pteropod_common.toml", "signoff/pteropod_eco_common.toml"]
# Release 2.1 at the 133 MHz grade: the same ECO netlist, DEF and GDS as signoff/pteropod_eco.toml, with
# clk_core at 7.5 ns.
design = "build/eco/src/design_133.json"

[vars]
synth_dir = "build/eco/synth"
layout_dir = "build/eco/pnr"

# MODES

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]
