include = "signoff/tabby_pwu_lp.limits.toml"
name = "tabby_pwu_spare"
design = "eco/design_lp.json"

# Release 1.4 is the routed release 1.3 with spare cells added by a placement ECO
[files]
synth = "build/lp/synth/tabby_pwu.v"
def = "build/spare/final/tabby_pwu.def"
gds = "build/spare/final/tabby_pwu.gds"

# A drop-in for release 1.3: only the spares and their ties are new
[frozen]
start = "build/lp/final/tabby_pwu.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare groups and their tie cells, all named spare_, are added to the routed release 1.3 layout with every input tied low and every output open, so they take no part in the function or the clock tree"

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

# The workload, mode, corner and window of release 1.3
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

# Scope of the spare ECO, from the frozen check: 174 groups of 17 spares and 6 tie cells, and the tie nets
# with the neighbours that the router moved to reach their pins
[[goal]]
figure = "cells_added"
max = 4002

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1458

# Directed bench of the output handshake and the busy flag, cycle by cycle at the ports
[[extra_bench]]
top = "handshake_tb"
files = ["tests/handshake/handshake_tb.sv"]
plusargs = ["+case=wait_valid_reset", "+case=wait_valid_views", "+case=wait_valid_packet", "+case=busy_pass_end",
  "+case=busy_no_tlast", "+case=busy_view_cut", "+case=busy_sample_cut", "+case=busy_ready_low"]
