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
period_ns = 8.51
uncertainty_ns = [0.05, 0.2553]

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
# The wide part's slot in its chip: a 2:1 die of 3,200 x 1,600 um, long side west to east, which the die fills to
# within one row: 417 core rows and the margins give a die 1,598.94 um high, and the area floor refuses 416 rows at
# any width. The core of about 5.01 mm2 holds 1.565 mm2 of macros, seven of them 1024 words deep, and by estimate
# 1.10 to 1.25 mm2 of placed cells, about 53% to 56% at placement against the standard part's 53% at RTL freeze.

[[goal]]
figure = "die_width_um"
max = 3200

[[goal]]
figure = "die_height_um"
max = 1600

[[goal]]
figure = "die_area_um2"
min = 5110000

# POWER
# The standard grade's 56.0 mW at 117.5 MHz, with the delay lines' and the label store's 1024-word macros drawing
# about 38% more energy for each write and read than the 512-word ones, whose 7.6 mW of the compact part's 53.2 mW
# become about 10.5 mW: at most 59.0 mW on the wide part's workload at the typical corner.

[[goal]]
figure = "power_mw"
max = 59.0
