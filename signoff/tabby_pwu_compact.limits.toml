# Compact derivative: the limits of the low-power 120 MHz block in a shorter strip of the same height
kind = "block"
kit = "ihp-sg13g2"
# Cell ceiling at twice the planned size of about 31,000
cells = 62000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "s_axis_t*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"
min = 3.9

[[goal]]
figure = "bench_view_cycles"
max = 16800

# Outline of the derivative: the channel's height of 858.06 um and at most 80% of the 3,432.24 x 858.06 um
# strip, so the strip is at most about 2,745.8 um long
[[goal]]
figure = "die_area_um2"
max = 2356054

[[goal]]
figure = "die_height_um"
max = 858.06

# Power on the sustained workload at the typical corner: release 1.1 draws 72.18 mW, 25.4 mW of it in the
# SRAMs, whose accesses the function needs, so the goal takes 10% of the other 46.8 mW
[[goal]]
figure = "power_mw"
max = 67.5
