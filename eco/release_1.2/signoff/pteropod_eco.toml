include = "signoff/pteropod.limits.toml"
# Release 1.2 is a functional ECO on release 1.1's routed database. Its design is the copy of the sources that
# make eco-source patches (eco/rtl.patch, eco/tests.patch), and its netlist and layout are the ECO's.
design = "build/eco/src/design.json"

[vars]
synth_dir = "build/eco/synth"
layout_dir = "build/eco/pnr"

[files]
synth = "$synth_dir/pteropod.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# DECKS
# The whole deck, extra rules included: the chip takes the block's GDS as IHP GDS with no waiver, and the release
# bar alone would leave the extra rules out above 10,000 cells. They run on one core and take over an hour here.
[decks]
extra_rules = true

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.wr_gray", "u_lane1.wr_gray", "u_lane2.wr_gray", "u_lane0.rd_gray", "u_lane1.rd_gray", "u_lane2.rd_gray"]
reason = "Gray pointers of the elastic buffers, one bit changes per step, each bit through its own 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.slip_request", "u_lane1.slip_request", "u_lane2.slip_request"]
reason = "a lost sample raises a request level that holds until the acknowledge returns, and the core takes its rising edge after a 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.slip_ack", "u_lane1.slip_ack", "u_lane2.slip_ack"]
reason = "the core's acknowledge level of the slip request returns to the lane through a 2-flop synchronizer on the lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge levels of the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.buffer", "u_lane1.buffer", "u_lane2.buffer"]
to = ["u_lane0.word", "u_lane1.word", "u_lane2.word"]
reason = "elastic buffer entries are read only after the synchronized write pointer shows them written, and are not written again until the read pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_addr", "u_apb.held_wdata", "u_apb.held_strb"]
to = ["u_regs.request_write", "u_regs.request_addr", "u_regs.request_wdata", "u_regs.request_strb"]
reason = "the held access is stable while the request is high, and the core captures it only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.access_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "read data and error are held from before the acknowledge rises until the request falls, and the bridge takes them after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_lane*.u_reset.stage*", "u_reset_core.stage1", "u_reset_core.stage2"]
reason = "chip reset, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb.u_reset.stage1", "u_apb.u_reset.stage2"]
reason = "APB reset, asserted asynchronously and released through the APB domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_regs.g_word[*].g_byte[*].g_gated.g_bit[*].g_flop.q", "u_reset_core.stage2"]
reason = "lane reset bits of CTRL join rst_n at each lane's reset synchronizer, and the core reset reaches the bridge's own synchronizer as an indicator"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in shift the reset synchronizers are bypassed by scan_mode so that every flop is reset from its pin; no capture is timed"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the protection attributes are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts each access when psel rises and answers with a registered pready two or more cycles later, which falls in the access phase of any APB4 master, so penable carries nothing the slave needs"

# POWER

[power]
# The workload run with every line at the nominal lane clocks. Its plain form runs the second half of the lines with
# the lanes at the core period to measure throughput, faster than func signs the lane clocks off (9.998 ns).
workload = "test=workload,case=workload +nominal_lanes"
# Feed points for the static IR drop: the crossings of the block's TopMetal1 supply pins with the chip's TopMetal2
# straps, one of each rail every 350 um as the integration notes ask. The lines below are generated by
# 'python3 scripts/power_sources.py build/pnr/final.def' from the routed DEF.
# VDD: 38 pin shapes, straps at y = 87.5, 437.5, 787.5, 1137.5 um, 148 feed points
sources.VDD = [
    ["TopMetal1", 23.68, 87.5], ["TopMetal1", 23.68, 437.5], ["TopMetal1", 23.68, 787.5],
    ["TopMetal1", 23.68, 1137.5], ["TopMetal1", 99.28, 87.5], ["TopMetal1", 99.28, 437.5],
    ["TopMetal1", 99.28, 787.5], ["TopMetal1", 99.28, 1137.5], ["TopMetal1", 174.88, 87.5],
    ["TopMetal1", 174.88, 437.5], ["TopMetal1", 174.88, 787.5], ["TopMetal1", 174.88, 1137.5],
    ["TopMetal1", 250.48, 87.5], ["TopMetal1", 250.48, 437.5], ["TopMetal1", 250.48, 787.5],
    ["TopMetal1", 250.48, 1137.5], ["TopMetal1", 326.08, 87.5], ["TopMetal1", 326.08, 437.5],
    ["TopMetal1", 326.08, 787.5], ["TopMetal1", 326.08, 1137.5], ["TopMetal1", 401.68, 87.5],
    ["TopMetal1", 401.68, 437.5], ["TopMetal1", 401.68, 787.5], ["TopMetal1", 401.68, 1137.5],
    ["TopMetal1", 477.28, 87.5], ["TopMetal1", 477.28, 437.5], ["TopMetal1", 477.28, 787.5],
    ["TopMetal1", 477.28, 1137.5], ["TopMetal1", 552.88, 87.5], ["TopMetal1", 552.88, 437.5],
    ["TopMetal1", 552.88, 787.5], ["TopMetal1", 552.88, 1137.5], ["TopMetal1", 628.48, 87.5],
    ["TopMetal1", 628.48, 437.5], ["TopMetal1", 628.48, 787.5], ["TopMetal1", 628.48, 1137.5],
    ["TopMetal1", 704.08, 87.5], ["TopMetal1", 704.08, 437.5], ["TopMetal1", 704.08, 787.5],
    ["TopMetal1", 704.08, 1137.5], ["TopMetal1", 779.68, 87.5], ["TopMetal1", 779.68, 437.5],
    ["TopMetal1", 779.68, 787.5], ["TopMetal1", 779.68, 1137.5], ["TopMetal1", 855.28, 87.5],
    ["TopMetal1", 855.28, 437.5], ["TopMetal1", 855.28, 787.5], ["TopMetal1", 855.28, 1137.5],
    ["TopMetal1", 930.88, 87.5], ["TopMetal1", 930.88, 437.5], ["TopMetal1", 930.88, 787.5],
    ["TopMetal1", 930.88, 1137.5], ["TopMetal1", 1006.48, 87.5], ["TopMetal1", 1006.48, 437.5],
    ["TopMetal1", 1006.48, 787.5], ["TopMetal1", 1006.48, 1137.5], ["TopMetal1", 1082.08, 87.5],
    ["TopMetal1", 1082.08, 437.5], ["TopMetal1", 1082.08, 787.5], ["TopMetal1", 1082.08, 1137.5],
    ["TopMetal1", 1157.68, 87.5], ["TopMetal1", 1157.68, 437.5], ["TopMetal1", 1157.68, 787.5],
    ["TopMetal1", 1157.68, 1137.5], ["TopMetal1", 1233.28, 87.5], ["TopMetal1", 1233.28, 437.5],
    ["TopMetal1", 1233.28, 787.5], ["TopMetal1", 1233.28, 1137.5], ["TopMetal1", 1308.88, 87.5],
    ["TopMetal1", 1308.88, 437.5], ["TopMetal1", 1308.88, 787.5], ["TopMetal1", 1308.88, 1137.5],
    ["TopMetal1", 1384.48, 87.5], ["TopMetal1", 1384.48, 437.5], ["TopMetal1", 1384.48, 787.5],
    ["TopMetal1", 1384.48, 1137.5], ["TopMetal1", 1460.08, 87.5], ["TopMetal1", 1460.08, 437.5],
    ["TopMetal1", 1460.08, 787.5], ["TopMetal1", 1460.08, 1137.5], ["TopMetal1", 1535.68, 87.5],
    ["TopMetal1", 1535.68, 437.5], ["TopMetal1", 1535.68, 787.5], ["TopMetal1", 1535.68, 1137.5],
    ["TopMetal1", 1611.28, 87.5], ["TopMetal1", 1611.28, 437.5], ["TopMetal1", 1611.28, 787.5],
    ["TopMetal1", 1611.28, 1137.5], ["TopMetal1", 1686.88, 87.5], ["TopMetal1", 1686.88, 437.5],
    ["TopMetal1", 1686.88, 787.5], ["TopMetal1", 1686.88, 1137.5], ["TopMetal1", 1762.48, 87.5],
    ["TopMetal1", 1762.48, 437.5], ["TopMetal1", 1762.48, 787.5], ["TopMetal1", 1762.48, 1137.5],
    ["TopMetal1", 1838.08, 87.5], ["TopMetal1", 1838.08, 437.5], ["TopMetal1", 1838.08, 787.5],
    ["TopMetal1", 1838.08, 1137.5], ["TopMetal1", 1913.68, 87.5], ["TopMetal1", 1913.68, 437.5],
    ["TopMetal1", 1913.68, 787.5], ["TopMetal1", 1913.68, 1137.5], ["TopMetal1", 1989.28, 87.5],
    ["TopMetal1", 1989.28, 437.5], ["TopMetal1", 1989.28, 787.5], ["TopMetal1", 1989.28, 1137.5],
    ["TopMetal1", 2064.88, 87.5], ["TopMetal1", 2064.88, 437.5], ["TopMetal1", 2064.88, 787.5],
    ["TopMetal1", 2064.88, 1137.5], ["TopMetal1", 2140.48, 87.5], ["TopMetal1", 2140.48, 437.5],
    ["TopMetal1", 2140.48, 787.5], ["TopMetal1", 2140.48, 1137.5], ["TopMetal1", 2216.08, 87.5],
    ["TopMetal1", 2216.08, 437.5], ["TopMetal1", 2216.08, 787.5], ["TopMetal1", 2216.08, 1137.5],
    ["TopMetal1", 2291.68, 87.5], ["TopMetal1", 2291.68, 437.5], ["TopMetal1", 2291.68, 787.5],
    ["TopMetal1", 2291.68, 1137.5], ["TopMetal1", 2367.28, 87.5], ["TopMetal1", 2367.28, 437.5],
    ["TopMetal1", 2367.28, 787.5], ["TopMetal1", 2367.28, 1137.5], ["TopMetal1", 2442.88, 87.5],
    ["TopMetal1", 2442.88, 437.5], ["TopMetal1", 2442.88, 787.5], ["TopMetal1", 2442.88, 1137.5],
    ["TopMetal1", 2518.48, 87.5], ["TopMetal1", 2518.48, 437.5], ["TopMetal1", 2518.48, 787.5],
    ["TopMetal1", 2518.48, 1137.5], ["TopMetal1", 2594.08, 87.5], ["TopMetal1", 2594.08, 437.5],
    ["TopMetal1", 2594.08, 787.5], ["TopMetal1", 2594.08, 1137.5], ["TopMetal1", 2669.68, 87.5],
    ["TopMetal1", 2669.68, 437.5], ["TopMetal1", 2669.68, 787.5], ["TopMetal1", 2669.68, 1137.5],
    ["TopMetal1", 2745.28, 87.5], ["TopMetal1", 2745.28, 437.5], ["TopMetal1", 2745.28, 787.5],
    ["TopMetal1", 2745.28, 1137.5],
]
# VSS: 38 pin shapes, straps at y = 262.5, 612.5, 962.5, 1312.5 um, 149 feed points
sources.VSS = [
    ["TopMetal1", 61.48, 262.5], ["TopMetal1", 61.48, 612.5], ["TopMetal1", 61.48, 962.5],
    ["TopMetal1", 61.48, 1312.5], ["TopMetal1", 137.08, 262.5], ["TopMetal1", 137.08, 612.5],
    ["TopMetal1", 137.08, 962.5], ["TopMetal1", 137.08, 1312.5], ["TopMetal1", 212.68, 262.5],
    ["TopMetal1", 212.68, 612.5], ["TopMetal1", 212.68, 962.5], ["TopMetal1", 212.68, 1312.5],
    ["TopMetal1", 288.28, 262.5], ["TopMetal1", 288.28, 612.5], ["TopMetal1", 288.28, 962.5],
    ["TopMetal1", 288.28, 1312.5], ["TopMetal1", 363.88, 262.5], ["TopMetal1", 363.88, 612.5],
    ["TopMetal1", 363.88, 962.5], ["TopMetal1", 363.88, 1312.5], ["TopMetal1", 439.48, 262.5],
    ["TopMetal1", 439.48, 612.5], ["TopMetal1", 439.48, 962.5], ["TopMetal1", 439.48, 1312.5],
    ["TopMetal1", 515.08, 262.5], ["TopMetal1", 515.08, 612.5], ["TopMetal1", 515.08, 962.5],
    ["TopMetal1", 515.08, 1312.5], ["TopMetal1", 590.68, 262.5], ["TopMetal1", 590.68, 612.5],
    ["TopMetal1", 590.68, 962.5], ["TopMetal1", 590.68, 1312.5], ["TopMetal1", 666.28, 262.5],
    ["TopMetal1", 666.28, 612.5], ["TopMetal1", 666.28, 962.5], ["TopMetal1", 666.28, 1312.5],
    ["TopMetal1", 741.88, 262.5], ["TopMetal1", 741.88, 612.5], ["TopMetal1", 741.88, 962.5],
    ["TopMetal1", 741.88, 1312.5], ["TopMetal1", 817.48, 262.5], ["TopMetal1", 817.48, 612.5],
    ["TopMetal1", 817.48, 962.5], ["TopMetal1", 817.48, 1312.5], ["TopMetal1", 893.08, 262.5],
    ["TopMetal1", 893.08, 612.5], ["TopMetal1", 893.08, 962.5], ["TopMetal1", 893.08, 1312.5],
    ["TopMetal1", 968.68, 262.5], ["TopMetal1", 968.68, 612.5], ["TopMetal1", 968.68, 962.5],
    ["TopMetal1", 968.68, 1312.5], ["TopMetal1", 1044.28, 262.5], ["TopMetal1", 1044.28, 612.5],
    ["TopMetal1", 1044.28, 962.5], ["TopMetal1", 1044.28, 1312.5], ["TopMetal1", 1119.88, 262.5],
    ["TopMetal1", 1119.88, 612.5], ["TopMetal1", 1119.88, 962.5], ["TopMetal1", 1119.88, 1312.5],
    ["TopMetal1", 1195.48, 262.5], ["TopMetal1", 1195.48, 612.5], ["TopMetal1", 1195.48, 962.5],
    ["TopMetal1", 1195.48, 1312.5], ["TopMetal1", 1271.08, 262.5], ["TopMetal1", 1271.08, 612.5],
    ["TopMetal1", 1271.08, 962.5], ["TopMetal1", 1271.08, 1312.5], ["TopMetal1", 1346.68, 262.5],
    ["TopMetal1", 1346.68, 612.5], ["TopMetal1", 1346.68, 962.5], ["TopMetal1", 1346.68, 1312.5],
    ["TopMetal1", 1422.28, 262.5], ["TopMetal1", 1422.28, 612.5], ["TopMetal1", 1422.28, 962.5],
    ["TopMetal1", 1422.28, 1312.5], ["TopMetal1", 1497.88, 262.5], ["TopMetal1", 1497.88, 612.5],
    ["TopMetal1", 1497.88, 962.5], ["TopMetal1", 1497.88, 1312.5], ["TopMetal1", 1573.48, 262.5],
    ["TopMetal1", 1573.48, 612.5], ["TopMetal1", 1573.48, 962.5], ["TopMetal1", 1573.48, 1312.5],
    ["TopMetal1", 1649.08, 262.5], ["TopMetal1", 1649.08, 612.5], ["TopMetal1", 1649.08, 962.5],
    ["TopMetal1", 1649.08, 1312.5], ["TopMetal1", 1724.68, 262.5], ["TopMetal1", 1724.68, 612.5],
    ["TopMetal1", 1724.68, 962.5], ["TopMetal1", 1724.68, 1312.5], ["TopMetal1", 1800.28, 262.5],
    ["TopMetal1", 1800.28, 612.5], ["TopMetal1", 1800.28, 962.5], ["TopMetal1", 1800.28, 1312.5],
    ["TopMetal1", 1875.88, 262.5], ["TopMetal1", 1875.88, 612.5], ["TopMetal1", 1875.88, 962.5],
    ["TopMetal1", 1875.88, 1312.5], ["TopMetal1", 1951.48, 262.5], ["TopMetal1", 1951.48, 612.5],
    ["TopMetal1", 1951.48, 962.5], ["TopMetal1", 1951.48, 1312.5], ["TopMetal1", 2027.08, 262.5],
    ["TopMetal1", 2027.08, 612.5], ["TopMetal1", 2027.08, 962.5], ["TopMetal1", 2027.08, 1312.5],
    ["TopMetal1", 2090.12, 1312.5], ["TopMetal1", 2102.68, 262.5], ["TopMetal1", 2102.68, 612.5],
    ["TopMetal1", 2102.68, 962.5], ["TopMetal1", 2102.68, 1312.5], ["TopMetal1", 2178.28, 262.5],
    ["TopMetal1", 2178.28, 612.5], ["TopMetal1", 2178.28, 962.5], ["TopMetal1", 2178.28, 1312.5],
    ["TopMetal1", 2253.88, 262.5], ["TopMetal1", 2253.88, 612.5], ["TopMetal1", 2253.88, 962.5],
    ["TopMetal1", 2253.88, 1312.5], ["TopMetal1", 2329.48, 262.5], ["TopMetal1", 2329.48, 612.5],
    ["TopMetal1", 2329.48, 962.5], ["TopMetal1", 2329.48, 1312.5], ["TopMetal1", 2405.08, 262.5],
    ["TopMetal1", 2405.08, 612.5], ["TopMetal1", 2405.08, 962.5], ["TopMetal1", 2405.08, 1312.5],
    ["TopMetal1", 2480.68, 262.5], ["TopMetal1", 2480.68, 612.5], ["TopMetal1", 2480.68, 962.5],
    ["TopMetal1", 2480.68, 1312.5], ["TopMetal1", 2556.28, 262.5], ["TopMetal1", 2556.28, 612.5],
    ["TopMetal1", 2556.28, 962.5], ["TopMetal1", 2556.28, 1312.5], ["TopMetal1", 2631.88, 262.5],
    ["TopMetal1", 2631.88, 612.5], ["TopMetal1", 2631.88, 962.5], ["TopMetal1", 2631.88, 1312.5],
    ["TopMetal1", 2707.48, 262.5], ["TopMetal1", 2707.48, 612.5], ["TopMetal1", 2707.48, 962.5],
    ["TopMetal1", 2707.48, 1312.5], ["TopMetal1", 2783.08, 262.5], ["TopMetal1", 2783.08, 612.5],
    ["TopMetal1", 2783.08, 962.5], ["TopMetal1", 2783.08, 1312.5],
]

# ECO
# The ECO starts from release 1.1's routed database as the layout rebuilds it (commit 48e22be, runs M4 and F7).
# Everything but the patch's own cells keeps its place, and the clock trees keep their buffers, places and sinks.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # registers that the crossing replaces: the toggle, its synchronizer with reset 0 and the edge detector
    "u_lane*.slip_toggle$_DFFE_PP0P_", "u_lane*.slip_seen$_DFF_PP0_", "u_lane*.u_slip_sync.stage*$_DFF_PP0_",
    # registers of the new crossing, the synchronizer now with reset 1
    "u_lane*.slip_request$_DFF_PP0_", "u_lane*.slip_pending$_DFF_PP0_", "u_lane*.slip_ack$_DFF_PP1_",
    "u_lane*.u_slip_ack_sync.stage*$_DFF_PP1_", "u_lane*.u_slip_sync.stage*$_DFF_PP1_",
    # gates of the toggle and the edge detector that drive nothing once the crossing is replaced
    "rebuffer9699", "u_lane0._0501_", "u_lane0._0771_", "u_lane0._0772_", "u_lane0._0858_", "u_lane0._0859_",
    "u_lane1._0497_", "u_lane1._0498_", "u_lane1._0842_", "u_lane1._0843_", "u_lane2._0436_", "u_lane2._0468_",
    "u_lane2._0469_", "u_lane2._0478_",
]
reason = "the slip crossing of each lane is replaced by a request and acknowledge handshake: these are the cells that the patch removes and adds"

# ECO TARGETS
# Derived in the plan ("Release 1.2 ECO") from the patch before the first layout run.
[[goal]]
figure = "cells_added"
max = 51                      # 21 registers and 24 gates, and up to two repair cells a lane

[[goal]]
figure = "cells_removed"
max = 26                      # 12 registers and 14 gates

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300                     # about 130 nets whose pins change, and as many neighbours again
