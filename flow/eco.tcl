# Routed ECO
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
read_stage 13_detail_route
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set rules $platform/rcx_patterns.rules

# Limits of the repair
# A repair runs when setup, hold with its margin, the router's checker or the antenna check fails. With
# nothing to repair, the database is written back unchanged. The 140 MHz grade keeps the flow's hold margin
# of 0.08 ns on the routed wires too.
set setup_margin 0.0
set hold_margin [grade_setting eco hold_margin]

# Extract and judge
proc judge {label} {
  extract_parasitics -for_timing -ext_model_file $::rules
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  detailed_route -check_only -verbose 0
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas]
  puts [format "eco: %s setup %.3f ns, hold %.3f ns, %d router violations, %d antenna violations" \
    $label $setup $hold $violations $antennas]
  list $setup $hold $violations $antennas
}
lassign [judge before] setup hold violations antennas

# Leave a clean database as it stands
if {$setup >= $setup_margin && $hold >= $hold_margin && $violations == 0 && $antennas == 0} {
  puts "eco: nothing to fix, the design is unchanged"
  write_stage 14_eco
  exit
}

# Snapshot every net's pins
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}
set before [net_pins]

# Repair on the extracted parasitics
remove_fillers
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin [expr {$hold_margin + 0.02}] {*}[hold_options] {*}[logic_options]
detailed_placement
check_placement

# Destroy the wires of the nets whose pins changed or moved
# Only these nets are routed again; the router reconnects them around the wires that stay.
set after [net_pins]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental

# Route the changes and fill again
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/14_route_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
judge after
write_stage 14_eco
