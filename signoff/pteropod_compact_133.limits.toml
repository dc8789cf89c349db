kind = "block"
kit = "ihp-sg13g2"
cells = 66000                 # ceiling: twice the planned 33,000 standard cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 4.0            # Gray pointer launch to first synchronizer, and every other crossing bound

# CLOCKS, FUNCTIONAL MODE

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5               # 133 MHz grade
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_lane0", "clk_lane1", "clk_lane2"]
modes = ["func"]
period_ns = 9.998             # 100 MHz +200 ppm
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# CLOCKS, SCAN SHIFT

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

# PORTS, SCAN

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT

[[goal]]
figure = "bench_pixel_cycles_milli"
max = 1000

[[goal]]
figure = "bench_blob_cycles"
max = 10

# OUTLINE
# The compact part's slot in its chip: a 2:1 die of 2,480 x 1,240 um, long side west to east, which the die fills to
# within one row. Release 2.1's routed cells and macros (2.09 mm2) fill about 70% of the core that this leaves,
# against 54% in the standard part, whose 53% at RTL freeze does not apply here.

[[goal]]
figure = "die_width_um"
max = 2480

[[goal]]
figure = "die_height_um"
max = 1240

[[goal]]
figure = "die_area_um2"
min = 3070000

# POWER
# The standard grade's 56.0 mW at 117.5 MHz, scaled to 133 MHz: the same energy for each core cycle of the workload.

[[goal]]
figure = "power_mw"
max = 63.5
