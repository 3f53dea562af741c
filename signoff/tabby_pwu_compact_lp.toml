include = "signoff/tabby_pwu_compact_lp.limits.toml"
name = "tabby_pwu_compact_lp"
design = "eco/design_fix.json"

# Release 1.7 takes the placed layout of release 1.6 and rebuilds its clock tree and routing
[files]
synth = "build/compact/synth/tabby_pwu.v"
def = "build/compact_lp/final/tabby_pwu.def"
gds = "build/compact_lp/final/tabby_pwu.gds"

# Only the clock tree, the repairs and the routes change
[frozen]
start = "build/compact/final/tabby_pwu.def"
keep = ["outline", "pins", "pin_order", "ports", "logic"]
reason = "release 1.7 is release 1.6 for the same chip with less power and cell area: its outline, pin shapes, pin order and ports must stay those of 1.6 for the chip's floorplan, and its logic differs only by the clock and hold buffers and the sizes that the repairs choose"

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

# The workload, mode, corner and window of releases 1.3 to 1.6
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

# Directed bench of the extra-row flag, cycle by cycle at the ports, as for releases 1.5 and 1.6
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
