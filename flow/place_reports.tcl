# Placement timing reports
source [file dirname [info script]]/load.tcl
read_stage 8_detail
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# Summary at the slow corner
set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
close $summary

# Worst paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $reports/place_hold_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > $reports/place_worst.rpt
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 3 > $reports/place_endpoints.rpt

# Ring read paths from A_DOUT to the first register
set ring_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_* && full_name =~ *ring_*"] -filter "direction == output"]
report_checks -path_delay max -scenes slow -through $ring_outputs -group_path_count 1 -fields {slew capacitance fanout} -digits 3 > $reports/place_ring_read.rpt
report_checks -path_delay max -scenes slow -through $ring_outputs -group_path_count 16 -endpoint_path_count 1 -format end -digits 3 >> $reports/place_ring_read.rpt

# Enable paths from the advance register
# The output stage registers the advance enable as advance_q at the south port.
set advance [get_cells -filter "is_sequential" *outbuf*advance_q*]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
set macro_enables [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_MEN || lib_pin_name == B_MEN"]
report_checks -path_delay max -scenes slow -from $advance -to $gate_enables -group_path_count 1 -fields {slew capacitance fanout} -digits 3 > $reports/place_advance.rpt
report_checks -path_delay max -scenes slow -from $advance -to $macro_enables -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $reports/place_advance.rpt

# Reach and slack of each enable
proc pin_place {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set origin [pin_place [get_pins -of_objects $advance -filter "lib_pin_name == Q"]]
set table [open $reports/place_advance_reach.rpt w]
puts $table [format "%-60s %10s %10s" endpoint reach_um slack_ns]
foreach pin [concat $gate_enables $macro_enables] {
  set place [pin_place $pin]
  set reach [expr {(abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) / double($dbu)}]
  set path [find_timing_paths -from $advance -to $pin -path_delay max -group_path_count 1]
  set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  puts $table [format "%-60s %10.1f %10s" [get_full_name $pin] $reach $slack]
}
close $table
puts "place_reports: written to $reports"
