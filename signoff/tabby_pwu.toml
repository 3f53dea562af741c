include = "signoff/tabby_pwu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tabby_pwu.v"
def = "build/flow/final/tabby_pwu.def"
gds = "build/flow/final/tabby_pwu.gds"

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

# Outline frozen at RTL freeze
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
