# Spare cell ECO on the routed database
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
puts "spare: reading $::env(ECO_START)"
read_db $::env(ECO_START)
apply_settings
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Read the plan
set groups {}
set cells {}
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    group { lappend groups [lindex $fields 1] }
    cell { lappend cells [lrange $fields 1 end] }
  }
}
close $handle
if {[llength $groups] == 0 || [llength $cells] == 0} {
  error "spare: no groups or cells in $::env(SPARE_PLAN)"
}
puts "spare: [llength $groups] groups, [llength $cells] cells planned"

# Snapshot every net's pins
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend members "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}
set before [net_pins]
global_route -start_incremental

# Index the placed cells by row
set by_row {}
set function_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  if {[string match spare_* [$inst getName]]} {
    error "spare: the start database already holds [$inst getName]"
  }
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr function_count
  }
}
puts "spare: $function_count function cells in the start database"

# Clear the fill under each planned cell
set removed_fill 0
foreach cell $cells {
  lassign $cell group name master_name x y orient ties
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  set right [expr {$x + [$master getWidth]}]
  if {![dict exists $by_row $y]} {
    error "spare: $name lies on no row at y $y"
  }
  set kept {}
  foreach entry [dict get $by_row $y] {
    lassign $entry left end inst
    if {$end <= $x || $left >= $right} {
      lappend kept $entry
      continue
    }
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      error "spare: $name would overlap [$inst getName]"
    }
    odb::dbInst_destroy $inst
    incr removed_fill
  }
  dict set by_row $y $kept
}
puts "spare: $removed_fill fill cells removed"

# Place the spares and ties
set added {}
foreach cell $cells {
  lassign $cell group name master_name x y orient ties
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend added $inst
}

# Tie every spare input to its group's tie cell
set tie_nets {}
foreach cell $cells {
  lassign $cell group name master_name x y orient ties
  if {$ties eq "-"} {
    continue
  }
  foreach tie [split $ties ,] {
    lassign [split $tie =] pin tie_cell
    set net_name "${tie_cell}_net"
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      set driver [$block findInst $tie_cell]
      if {$driver eq "NULL"} {
        error "spare: no tie cell $tie_cell for $name/$pin"
      }
      set output [expr {[[$driver getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
      [$driver findITerm $output] connect $net
      lappend tie_nets $net
    }
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare: $name has no pin $pin"
    }
    $iterm connect $net
  }
}
foreach net $tie_nets {
  if {[llength [$net getITerms]] - 1 > 8} {
    error "spare: [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads"
  }
}
puts "spare: [llength $added] cells placed, [llength $tie_nets] tie nets"

# Fill the leftover sites and connect the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Keep repair tools off the spares and their ties
foreach inst $added {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Destroy the wires of the nets whose pins changed
set after [net_pins]
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
}
puts "spare: [llength $touched] nets to route"
global_route -end_incremental

# Route the tie nets
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/16_spare_drc.rpt -verbose 1

# Judge the result on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
detailed_route -check_only -verbose 0
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/16_spare_antenna.rpt]
puts [format "spare: setup %.3f ns, hold %.3f ns, %d router violations, %d antenna violations" $setup $hold $violations $antennas]
if {$violations > 0 || $antennas > 0} {
  error "spare: the routed layout has $violations router and $antennas antenna violations"
}

# Write the change list
set changes [open $reports/16_spare_changes.rpt w]
puts $changes "# Cells and nets that the spare ECO changed"
foreach inst $added {
  puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $touched {
  puts $changes "routed $name"
}
puts $changes "summary added [llength $added] fill_removed $removed_fill routed [llength $touched]"
close $changes
write_stage 16_spare
