# Global route
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
read_stage 10_clock_tree
set reports $build/reports
file mkdir $reports

# Layer adjustments
# Metal2 holds back the most, since crowding it slows detailed routing most. Metal4 and Metal5 run over
# and between the SRAM strips and keep most of their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Route
global_route -congestion_iterations 100 -congestion_report_file $reports/12_congestion.rpt -verbose

# Judge timing on the global routes
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair what the routes cost
# Slew, load and fanout are repaired on the routed wires first, then setup and hold with the same hold
# margin as after the clock tree.
global_route -start_incremental
repair_design
repair_timing -setup_margin 0.0 -hold_margin [grade_setting repair hold_margin] {*}[hold_options] {*}[logic_options]
detailed_placement
global_route -end_incremental

# Repair antennas
# Diodes go beside the gates whose wires break the ratio, and the routes that they touch are updated.
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
global_connect
check_antennas

# Report
estimate_parasitics -global_routing
puts "global_route: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/12_setup_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/12_hold_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -format full_clock_expanded -digits 3 > $reports/12_worst.rpt
report_design_area
write_stage 12_global_route
write_guides $build/12_global_route.guide
