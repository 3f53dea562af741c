include = "signoff/tabby_pwu_wide.limits.toml"
name = "tabby_pwu_wide"
design = "eco/design_wide.json"

# Release 1.8 builds the function of release 1.5, widened to 1,024 columns, afresh with the larger macros
[files]
synth = "build/wide/synth/tabby_pwu.v"
def = "build/wide/final/tabby_pwu.def"
gds = "build/wide/final/tabby_pwu.gds"

# The pins move with the outline, but keep their order and the ports stay
[frozen]
start = "build/fix_spare/final/tabby_pwu_ports.def"
keep = ["pin_order", "ports"]
reason = "release 1.8 takes a new, larger outline in the channel of a third chip, so its pins move with the outline, but the neighbours there take the port list and the pin order of release 1.5 on every edge; the start is the routed 1.5 DEF without its seven macros and its nets, so its die, pins and cells, which make writes with scripts/def_ports.py, since the whole 1.5 DEF names macros that this configuration does not read"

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

# The sustained workload of 1,024 x 128 views, in the mode, corner and window of releases 1.3 to 1.7
[power]
workload = "test=wide_workload,cases=cases"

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

# Directed bench of the output handshake and the busy flag, cycle by cycle at the ports
[[extra_bench]]
top = "handshake_tb"
files = ["tests/handshake/handshake_tb.sv"]
plusargs = ["+case=wait_valid_reset", "+case=wait_valid_views", "+case=wait_valid_packet", "+case=busy_pass_end",
  "+case=busy_no_tlast", "+case=busy_view_cut", "+case=busy_sample_cut", "+case=busy_ready_low"]
