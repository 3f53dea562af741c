include = "signoff/tabby_pwu.limits.toml"
name = "tabby_pwu_eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/tabby_pwu.v"
def = "build/eco/final/tabby_pwu.def"
gds = "build/eco/final/tabby_pwu.gds"

# Release 1.1 starts from the routed 1.0 layout
[frozen]
start = "build/flow/final/tabby_pwu.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
# The eight registers go with their clock sinks. The four row-term carry gates served only them, and the four
# exclusive-NOR gates that read them became inverters in their places.
except = [
  "u_lane0.vsq_plus_one[19]$_DFF_P_", "u_lane0.vsq_plus_one_q[19]$_DFF_P_",
  "u_lane1.vsq_plus_one[19]$_DFF_P_", "u_lane1.vsq_plus_one_q[19]$_DFF_P_",
  "u_lane2.vsq_plus_one[19]$_DFF_P_", "u_lane2.vsq_plus_one_q[19]$_DFF_P_",
  "u_lane3.vsq_plus_one[19]$_DFF_P_", "u_lane3.vsq_plus_one_q[19]$_DFF_P_",
  "_49087_", "_49374_", "_49501_", "_49621_",
  "_46190_", "_46492_", "_46666_", "_46840_",
]
reason = "the release 1.1 patch narrows the lane row term to 19 bits, so bit 19 of vsq_plus_one and vsq_plus_one_q goes in every lane, with the logic that only computed or read it"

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

# Outline frozen at RTL freeze, unchanged by the ECO
[[goal]]
figure = "die_width_um"
max = 3432.24

[[goal]]
figure = "die_height_um"
max = 858.06

# Scope of the release ECO, from the frozen check
[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 101

# Directed bench of the output handshake and the busy flag, cycle by cycle at the ports
[[extra_bench]]
top = "handshake_tb"
files = ["tests/handshake/handshake_tb.sv"]
plusargs = ["+case=wait_valid_reset", "+case=wait_valid_views", "+case=wait_valid_packet", "+case=busy_pass_end",
  "+case=busy_no_tlast", "+case=busy_view_cut", "+case=busy_sample_cut", "+case=busy_ready_low"]
