# Tabby-PWU timing constraints

# Mode selection
# Sign-off sets SIGNOFF_MODE to func or shift. Without it (synthesis and layout) the functional clock is used and
# scan_en stays free, so that the shift paths get hold repair in the same runs.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "tabby_pwu.sdc: unknown mode $mode"
}

# Clock clk
# The functional period is the speed grade's, from the variable FUNC_PERIOD: 8.333 ns (120 MHz, releases 1.0
# and 1.1) when it is not set, 7.142 ns for the 140 MHz grade. Sign-off sets it as a mode variable, synthesis
# and layout from the environment. The shift clock is the same for every grade.
if {[info exists ::FUNC_PERIOD]} {
  set func_period $::FUNC_PERIOD
} elseif {[info exists ::env(FUNC_PERIOD)]} {
  set func_period $::env(FUNC_PERIOD)
} else {
  set func_period 8.333
}
if {![string is double -strict $func_period] || $func_period <= 0} {
  error "tabby_pwu.sdc: FUNC_PERIOD $func_period is not a period in ns"
}
set period $func_period
if {$mode eq "shift"} {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
# Every macro has slow, typical and fast views, so no instance needs the 10% typical-only derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Hold scan_en low so that functional paths alone are timed at the functional clock, as the top holds it in
# functional operation.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# The shift mode leaves scan_en free, so that its paths to every scan enable and clock gate test input are timed
# at the shift clock against its budget below, for setup and hold, with the chains and the capture paths.

# Design rules
set_max_fanout 8 [current_design]

# Port electrical environment
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_in[*]}]
set data_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[*] status_busy status_error}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 $data_outputs

# Budget reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample input interface (north edge)
set_input_delay {*}$outside -max 3.3 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Sample output interface (south edge)
set_output_delay {*}$outside -max 3.3 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$outside -max 3.75 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Reset (west edge)
set_input_delay {*}$outside -max 4.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Budgets of the scan and status ports
# These are shares of the 120 MHz cycle in the functional mode, and of the shift cycle in the shift mode. They
# stay in nanoseconds at every speed grade, as the stream ports' budgets do, so the neighbours see the same
# figures at 140 MHz.
set budget_period 8.333
if {$mode eq "shift"} {
  set budget_period 40.0
}

# Scan interface (west edge)
# The chip's test controller drives and samples these from its own registers, so they get the stream ports'
# share of the cycle (40%): 3.3 ns in the functional mode and 16 ns at the shift clock.
set scan_budget [expr {0.4 * $budget_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Status outputs (west edge)
# The status flags are registers read by a register of the top, which gets the other half of the cycle to route.
set status_budget [expr {0.5 * $budget_period}]
set_output_delay {*}$outside -max $status_budget [get_ports {status_busy status_error}]
set_output_delay {*}$outside -min 0.0 [get_ports {status_busy status_error}]
