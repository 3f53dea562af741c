# Release 1.3 against the release 1.1 RTL
include = "signoff/tabby_pwu_lp.limits.toml"
name = "tabby_pwu_lp_vs_1_1"
design = "eco/design.json"

# Scratch configuration, run only as --only rtl: the routed netlist of release 1.3 against the RTL of
# release 1.1, whose function release 1.3 keeps. Sign-off's rtl check proves clock gates as enables.
[files]
synth = "build/lp/synth/tabby_pwu.v"
def = "build/lp/final/tabby_pwu.def"
gds = "build/lp/final/tabby_pwu.gds"

# A drop-in for release 1.1: the same outline, pins, pin order and ports
[frozen]
start = "build/eco/final/tabby_pwu.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "release 1.3 replaces release 1.1 in the same place of the chip, so the top and both neighbours must see the same outline and pins"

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

# The workload, mode, corner and window of release 1.1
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

# Outline frozen at RTL freeze, the same as release 1.1
[[goal]]
figure = "die_width_um"
max = 3432.24

[[goal]]
figure = "die_height_um"
max = 858.06
