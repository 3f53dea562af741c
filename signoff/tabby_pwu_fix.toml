include = "signoff/tabby_pwu_lp.limits.toml"
name = "tabby_pwu_fix"
design = "eco/design_fix.json"

# Release 1.5 is the routed release 1.4 with a metal-only fix that flags extra rows
[files]
synth = "build/fix/synth/tabby_pwu.v"
def = "build/fix/final/tabby_pwu.def"
gds = "build/fix/final/tabby_pwu.gds"

# A metal-only change of release 1.4
[frozen]
start = "build/spare/final/tabby_pwu.def"
keep = ["base_layers", "outline", "pins", "pin_order", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.5 may change only Metal1 to Metal5 and Via1 to Via4 of release 1.4: every cell, fill included, keeps its master and place (base_layers), the supply layers above Metal5 stay as they are (layers), the pins and outline stay for the top and the neighbours, and the clock tree is not kept because the claimed spare flip-flop after_view becomes a sink of clock leaf clknet_leaf_2__00464_"

[[mode]]
name = "func"
sdc = ["constraints/tabby_pwu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tabby_pwu.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and the chains are stitched after global placement"

# The workload, mode, corner and window of releases 1.3 and 1.4
[power]
workload = "test=workload"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 4.1]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Outline frozen at RTL freeze, the same as release 1.3
[[goal]]
figure = "die_width_um"
max = 3432.24

[[goal]]
figure = "die_height_um"
max = 858.06

# Scope of the fix, from the frozen check: no cell changes, only the claimed spares' nets, the tapped nets and
# the neighbours that the router moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Directed bench of the extra-row flag, cycle by cycle at the ports
[[extra_bench]]
top = "extra_rows_tb"
files = ["build/fix/tests/fix/extra_rows_tb.sv"]
plusargs = ["+case=ready_high", "+case=stalls", "+case=first_cycle", "+case=clear", "+case=discards", "+case=reset"]

# The 28 changed nets (the claimed spares' nets, the tapped nets, the two rewired pins' nets and the five tie
# nets of group g72) and the two neighbours that the router moved
[[goal]]
figure = "nets_rerouted"
max = 30
