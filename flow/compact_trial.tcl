# Trial route of a placed layout
source [file dirname [info script]]/load.tcl
read_stage 8_detail
set reports $build/reports
file mkdir $reports

# Route the placed cells as the global route stage will
# The clock is not built yet, so the clock nets route as signal nets, which overstates their share a little.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -allow_congestion -guide_file $build/trial.guide -congestion_report_file $reports/trial_congestion.rpt -verbose

# Give each SRAM its lead
# Before the tree, TRIAL_LEADS=1 times each SRAM with the grade's lead as a negative ideal latency on its
# clock pins, so that its reads are judged as they will be clocked.
if {[info exists ::env(TRIAL_LEADS)] && $::env(TRIAL_LEADS)} {
  set leads [grade_setting clock_tree sram_leads]
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set lead [expr {[dict exists $leads $name] ? [dict get $leads $name] : [grade_setting clock_tree sram_lead]}]
    set pins [get_pins -of_objects $macro -filter "lib_pin_name =~ *_CLK && lib_pin_name !~ *BIST*"]
    set_clock_latency [expr {-$lead}] $pins
    puts [format "trial: %-32s lead %.2f ns on %d clock pins" $name $lead [llength $pins]]
  }
}

# Time the placement on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 > $reports/trial_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $reports/trial_worst.rpt
puts "trial: written to $reports"
