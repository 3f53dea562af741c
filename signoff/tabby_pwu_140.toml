include = "signoff/tabby_pwu_140.limits.toml"
name = "tabby_pwu_140"
design = "eco/design.json"

# The 140 MHz grade builds the function of release 1.1 afresh at a 7.142 ns functional period
[vars]
period = "7.142"
build = "build/grade140"

[files]
synth = "$build/synth/tabby_pwu.v"
def = "$build/final/tabby_pwu.def"
gds = "$build/final/tabby_pwu.gds"

# A drop-in for release 1.1: the same outline, pins, pin order and ports
[frozen]
start = "build/eco/final/tabby_pwu.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "the 140 MHz grade replaces release 1.1 in the same place of the chip, so the top and both neighbours must see the same outline and pins"

[[mode]]
name = "func"
sdc = ["constraints/tabby_pwu.sdc"]
vars = { FUNC_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/tabby_pwu.sdc"]
vars = { FUNC_PERIOD = "$period" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and the chains are stitched after global placement"

# The workload runs at the grade's period
[power]
workload = "test=workload +period_ns=$period"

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

# Directed bench of the output handshake and the busy flag, cycle by cycle at the ports
[[extra_bench]]
top = "handshake_tb"
files = ["tests/handshake/handshake_tb.sv"]
plusargs = ["+case=wait_valid_reset", "+case=wait_valid_views", "+case=wait_valid_packet", "+case=busy_pass_end",
  "+case=busy_no_tlast", "+case=busy_view_cut", "+case=busy_sample_cut", "+case=busy_ready_low"]
