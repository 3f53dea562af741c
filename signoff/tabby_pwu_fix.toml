include = "signoff/tabby_pwu_lp.limits.toml"
name = "tabby_pwu_fix"
design = "eco/design_fix.json"

# Release 1.5 is the RTL of release 1.3 with the extra-row fix, built afresh with the spares of release 1.4
[files]
synth = "build/fix/synth/tabby_pwu.v"
def = "build/fix_spare/final/tabby_pwu.def"
gds = "build/fix_spare/final/tabby_pwu.gds"

# The outline and the pins of release 1.4
[frozen]
start = "build/spare/final/tabby_pwu.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "release 1.5 goes into the first chip in the place of release 1.4, so the top and both neighbours keep its outline, its pin shapes and places, its pin order and its ports"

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

# Directed bench of the extra-row flag, cycle by cycle at the ports
[[extra_bench]]
top = "extra_rows_tb"
files = ["build/fix/tests/fix/extra_rows_tb.sv"]
plusargs = ["+case=ready_high", "+case=stalls", "+case=first_cycle", "+case=clear", "+case=discards", "+case=reset"]

# Directed bench of the output handshake and the busy flag, cycle by cycle at the ports
[[extra_bench]]
top = "handshake_tb"
files = ["tests/handshake/handshake_tb.sv"]
plusargs = ["+case=wait_valid_reset", "+case=wait_valid_views", "+case=wait_valid_packet", "+case=busy_pass_end",
  "+case=busy_no_tlast", "+case=busy_view_cut", "+case=busy_sample_cut", "+case=busy_ready_low"]
