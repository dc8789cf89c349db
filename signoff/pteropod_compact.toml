include = ["signoff/pteropod_compact.limits.toml", "signoff/pteropod_common.toml"]
design = "design.json"

# A whole run of an earlier layout: -D synth_dir=... -D layout_dir=...
[vars]
synth_dir = "build/synth"
layout_dir = "build/pnr"

# MODES
# The compact part's standard grade: clk_core at 8.51 ns (117.5 MHz).

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
