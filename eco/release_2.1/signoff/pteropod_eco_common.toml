# The part of both grades' ECO configurations that describes the change: what stays frozen and the targets.

# FROZEN
# The ECO starts from release 2.0's routed database as the layout rebuilds it (commit 5516dc1, runs M8, F15 and
# F16). Every cell of the base layers keeps its master and place, spares and fillers included, and the clock
# trees keep their buffers, places and sinks.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# ECO TARGETS
# Derived in the plan (Release 2.1 in metal) before the first layout run.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
