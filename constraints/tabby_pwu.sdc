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
set period 8.333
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
# Hold scan_en low so that functional paths alone are timed at 120 MHz.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Hold scan_en high so that only the chains are timed at the shift clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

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

# Scan interface (west edge)
# The chip's test controller drives and samples these from its own registers, so they get the stream ports'
# share of the cycle (40%): 3.3 ns at 120 MHz and 16 ns at the shift clock.
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Status outputs (west edge)
# The status flags are registers read by a register of the top, which gets the other half of the cycle to route.
set status_budget [expr {0.5 * $period}]
set_output_delay {*}$outside -max $status_budget [get_ports {status_busy status_error}]
set_output_delay {*}$outside -min 0.0 [get_ports {status_busy status_error}]
