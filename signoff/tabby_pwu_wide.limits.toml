# Wide derivative: the 120 MHz limits of the block for a detector of up to 1,024 columns, with the kit's
# larger macros and a 4:1 outline from 52% starting utilization
kind = "block"
kit = "ihp-sg13g2"
# Cell ceiling at twice the planned size of about 31,000; the wider counters and addresses add little
cells = 62000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Row ring: four rows of 1,024 columns per bank and column pair
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Weight buffer: both view halves of 256 groups
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Geometry table: the two Parker reciprocals of each of 1,024 columns, the 32 bits that the Parker unit reads
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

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

# A 1,024 x 128 view by the rule of the 512 x 128 view's 16,800 cycles: 32,768 input beats, three trailing
# rows of 256 beats and the same 32 cycles for the pipeline
[[goal]]
figure = "bench_view_cycles"
max = 33568

# Outline: 52% of the core at the start of global placement holds about 566,000 um2 of cells and
# 1,498,152 um2 of macros in a 4:1 strip of 263 rows, 4,006.80 x 1,001.70 um (4,013,612 um2); the bound
# leaves one more row for a synthesis that comes out larger
[[goal]]
figure = "die_area_um2"
max = 4045000

# The channel between the neighbours takes a 4:1 east-west strip
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.96
max = 4.04
