# Final views of the metal-only fix
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
read_stage 16_fix
set block [ord::get_db_block]
set final $build/final
set reports $build/reports
file mkdir $final $reports

# Write the views for sign-off before extraction
write_db $final/tabby_pwu.odb
write_stage 17_final
write_def $final/tabby_pwu.def
write_verilog $final/tabby_pwu.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $final/tabby_pwu_power.v

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Summary at both corners
set summary [open $reports/17_final_summary.rpt w]
puts $summary "# Routed tabby_pwu with extracted parasitics, flow constraints (scan_en free)"
foreach corner {slow fast} {
  set setup [get_property [find_timing_paths -path_delay max -scenes $corner -group_path_count 1] slack]
  set hold [get_property [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] slack]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  puts $summary [format "%s_setup_wns_ns %.3f" $corner $setup]
  puts $summary [format "%s_setup_tns_ns %.3f" $corner $tns]
  puts $summary [format "%s_hold_wns_ns %.3f" $corner $hold]
}

# Router faults, antennas and area
puts $summary [format "router_violations %d" [detailed_route -check_only -verbose 0; detailed_route_num_drvs]]
puts $summary [format "antenna_violations %d" [check_antennas -report_file $reports/17_antenna.rpt]]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}
puts $summary [format "std_cells %d" $cell_count]
puts $summary [format "std_cell_area_um2 %.0f" $cell_area]
puts $summary [format "spare_cells %d" $spare_count]
puts $summary [format "spare_cell_area_um2 %.0f" $spare_area]
close $summary

# Paths
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/17_setup_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/17_hold_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -format full_clock_expanded -digits 3 > $reports/17_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/17_electrical.rpt
puts "eco_final: views in $final, reports in $reports"
