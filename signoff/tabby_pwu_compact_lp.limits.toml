# Power recovery of the compact derivative: its limits with a power margin of 0.5 mW restored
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

# Power on the sustained workload at the typical corner: 67.5 mW takes 10% of the 46.8 mW that release 1.1
# draws outside the SRAMs, and the compact derivative of 67.375 mW keeps 0.125 mW of it. The goal restores a
# margin of 0.5 mW.
[[goal]]
figure = "power_mw"
max = 67.0

# Standard cell area with the spares: the compact derivative places 641,844 um2, of which about 1,060
# sg13g2_buf_1 (7.26 um2 each) pad hold paths that already meet the repair margin
[[goal]]
figure = "cell_area_um2"
max = 636000
