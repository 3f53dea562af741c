# Margins of the path classes of the specification's margins table
# Reads a stage's database (FLOW_REPORT_STAGE, or the database MARGINS_ODB names) with the constraints of the
# run's grade, extracts or estimates its wires, and writes the worst setup slack at the slow corner and the
# worst hold slack at the fast corner of each path class to reports/STAGE_margins.rpt. The flow constraints
# leave scan_en free, so the scan hops appear among the hold paths.
source [file dirname [info script]]/load.tcl
# MARGINS_IDEAL_CLOCK=1 times a layout before its clock tree with ideal clocks
set ::clock_tree_built [expr {!([info exists ::env(MARGINS_IDEAL_CLOCK)] && $::env(MARGINS_IDEAL_CLOCK))}]
set stage 15_final
if {[info exists ::env(FLOW_REPORT_STAGE)]} {
  set stage $::env(FLOW_REPORT_STAGE)
}
if {[info exists ::env(MARGINS_ODB)]} {
  puts "flow: reading $::env(MARGINS_ODB)"
  read_db $::env(MARGINS_ODB)
  apply_settings
} else {
  read_stage $stage
}
set reports $build/reports
if {[info exists ::env(MARGINS_REPORTS)]} {
  set reports $::env(MARGINS_REPORTS)
}
file mkdir $reports
set parasitics placement
if {[info exists ::env(FLOW_PARASITICS)]} {
  set parasitics $::env(FLOW_PARASITICS)
}
switch $parasitics {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  extracted { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
  default { error "margins: unknown parasitics $parasitics" }
}

# Endpoint and startpoint sets
proc macro_cells {master} {
  get_cells -filter "ref_name == $master"
}
set ring [macro_cells RM_IHPSG13_2P_512x32_c2_bm_bist]
set weight [macro_cells RM_IHPSG13_2P_256x32_c2_bm_bist]
set geometry [macro_cells RM_IHPSG13_1P_512x64_c2_bm_bist]
set macros [concat $ring $weight $geometry]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name !~ *CLK && lib_pin_name !~ *BIST* && lib_pin_name !~ *DLY && lib_pin_name !~ *_BM*"]
set registers [get_cells -filter "is_sequential && ref_name !~ RM_IHPSG13_*"]
set register_data [get_pins -of_objects $registers -filter "lib_pin_name == D"]
set advance [get_cells -filter "is_sequential" *outbuf*advance_q*]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
set macro_enables [get_pins -of_objects $macros -filter "lib_pin_name == A_MEN || lib_pin_name == B_MEN"]
set position [get_cells -filter "is_sequential" {u_resampler.position[*]*}]
set weight_2 [get_cells -filter "is_sequential" {u_lane0.weight_2*}]
set weight_3_data [get_pins -of_objects [get_cells -filter "is_sequential" {u_lane0.weight_3*}] -filter "lib_pin_name == D"]
set inputs [get_ports {s_axis_t* m_axis_tready rst_n}]
set outputs [get_ports {s_axis_tready m_axis_t*}]

# Worst slack of a class, or an error when it holds no path
proc worst {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "margins: no $kind path for $args"
  }
  get_property [lindex $paths 0] slack
}

set classes [list \
  register_to_register [list -from $registers -to $register_data] \
  ring_read [list -from $ring -to $registers] \
  weight_read [list -from $weight -to $registers] \
  geometry_read [list -from $geometry -to $registers] \
  sram_inputs [list -from $registers -to $macro_inputs] \
  advance_to_enables [list -from $advance -to [concat $gate_enables $macro_enables]] \
  row_position_add [list -to [get_pins -of_objects $position -filter "lib_pin_name == D"]] \
  lane0_weight_2_to_3 [list -from $weight_2 -to $weight_3_data] \
  input_ports [list -from $inputs] \
  output_ports [list -to $outputs] \
  status_outputs [list -to [get_ports {status_*}]] \
  scan_enable [list -from [get_ports scan_en]] \
]

set table [open $reports/${stage}_margins.rpt w]
puts $table "# Margins of $stage, $parasitics parasitics, period [get_property [get_clocks clk] period] ns: worst setup slack at slow, worst hold slack at fast, in ns"
puts $table [format "%-22s %10s %10s" class setup_slow hold_fast]
foreach {name arguments} $classes {
  set setup [worst max slow {*}$arguments]
  set hold [worst min fast {*}$arguments]
  puts $table [format "%-22s %10.3f %10.3f" $name $setup $hold]
  puts [format "margins: %-22s setup %7.3f hold %7.3f" $name $setup $hold]
}
close $table
puts "margins: written to $reports/${stage}_margins.rpt"
