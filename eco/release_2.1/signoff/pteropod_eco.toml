include = ["signoff/pteropod.limits.toml", "signoff/pteropod_common.toml", "signoff/pteropod_eco_common.toml"]
# Release 2.1 at the standard grade: the metal-only ECO on release 2.0's routed database. Its design is the
# patched copy of the sources that make eco-source writes, and its netlist and layout are the ECO's.
design = "build/eco/src/design.json"

[vars]
synth_dir = "build/eco/synth"
layout_dir = "build/eco/pnr"

# MODES

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]
vars = { CORE_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]
