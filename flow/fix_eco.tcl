# Metal-only functional ECO on the routed database
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
puts "fix: reading $::env(ECO_START)"
read_db $::env(ECO_START)
apply_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set reports $build/reports
file mkdir $reports

# Read the spare map
set map {}
set handle [open $::env(SPARE_MAP)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cell"} {
    lassign [lrange $fields 1 end] group name master x y orient ties
    dict set map $name [list $group $master $x $y $ties]
  }
}
close $handle
if {[dict size $map] == 0} {
  error "fix: no cells in the spare map $::env(SPARE_MAP)"
}
puts "fix: [dict size $map] cells in the spare map"

# Read the claims
set new_nets {}
set claims {}
set rewires {}
set chain_joins {}
set handle [open $::env(FIX_CLAIMS)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    net { lappend new_nets [lindex $fields 1] }
    claim { lappend claims [lrange $fields 1 3] }
    rewire { lappend rewires [lrange $fields 1 3] }
    chain { lappend chain_joins [lindex $fields 1] }
    "" {}
    default {
      if {![string match #* [lindex $fields 0]]} {
        error "fix: unparsed line in $::env(FIX_CLAIMS): $line"
      }
    }
  }
}
close $handle
set spares [lsort -unique [lmap claim $claims {lindex $claim 0}]]
puts "fix: [llength $claims] spare pins of [llength $spares] spares, [llength $rewires] function pins, [llength $new_nets] new nets"

# Check each claimed spare against the map
# A spare is free when it stands where the map puts it, every input is on a tie cell of its own group and
# every output is open.
foreach name $spares {
  if {![dict exists $map $name]} {
    error "fix: spare $name is not in the spare map"
  }
  lassign [dict get $map $name] group master x y ties
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "fix: spare $name is missing from the database"
  }
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    error "fix: spare $name is [[$inst getMaster] getName] at [$inst getLocation], the map has $master at $x $y"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_${group}_tie_* [$net getName]]} {
        error "fix: spare $name is already claimed: [[$iterm getMTerm] getName] is not on a tie of $group"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "fix: spare $name is already claimed: [[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
    }
  }
}

# Report the slack at every input of some nets, and the clock arrival at each clock pin
proc load_report {path tag names} {
  set handle [open $path a]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set line [format "%s %s %s setup %.3f hold %.3f" $tag $name [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        append line [format " arrival slow %.3f fast %.3f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      }
      puts $handle $line
    }
  }
  close $handle
}

# Slack at the loads of the tapped nets before the change
set tapped {}
foreach entry [concat $claims $rewires] {
  set name [lindex $entry 2]
  if {[lsearch -exact $new_nets $name] < 0} {
    lappend tapped $name
  }
}
set tapped [lsort -unique $tapped]
file delete $reports/16_fix_loads.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
load_report $reports/16_fix_loads.rpt before $tapped

# Snapshot every net's pins
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]"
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

# Create the new nets
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "fix: net $name already exists"
  }
  odb::dbNet_create $block $name
}

# Release the claimed spares and their tie nets from dont_touch while they are connected
set held_nets {}
foreach name $spares {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

# Connect the claimed pins and rewire the function pins
foreach entry [concat $claims $rewires] {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "fix: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "fix: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fix: no net $net_name for $inst_name/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Check the reach of every claimed spare
# Each net that a spare joins must have another pin within the reach of the spare's origin.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach name $spares {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set nearest -1
    set driver -1
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      lassign [centre $other_inst] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
      if {[$other isOutputSignal]} {
        set driver $distance
      }
    }
    puts [format "fix: reach %s/%s on %s: nearest pin %.1f um, driver %s" $name [[$iterm getMTerm] getName] [$net getName] \
      [expr {double($nearest) / $dbu}] [expr {$driver < 0 ? "none" : [format "%.1f um" [expr {double($driver) / $dbu}]]}]]
    if {$nearest < 0} {
      error "fix: [$net getName] at $name/[[$iterm getMTerm] getName] has no other pin"
    }
    if {$nearest > $reach} {
      error [format "fix: spare %s is out of reach: %s is %.1f um away, the reach is %s um" $name [$net getName] \
        [expr {double($nearest) / $dbu}] $::env(SPARE_REACH)]
    }
  }
}

# Check the fanout of every net that gained a pin
set after [net_pins]
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net isSpecial]} {
      error "fix: supply net $name changed"
    }
    lappend touched $net
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8} {
      error "fix: $name has $loads loads, above the fanout limit of 8"
    }
  }
}
foreach inst_name $spares {
  [$block findInst $inst_name] setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}
puts "fix: [llength $touched] nets to route: [lsort [lmap net $touched {$net getName}]]"

# Estimate the new paths from placement, for the plan, and stop
if {[info exists ::env(FIX_ESTIMATE)]} {
  estimate_parasitics -placement
  foreach {corner kind} {slow max fast min} {
    foreach pin {spare_g72_sdfrbpq/D spare_g72_sdfrbpq/SCD u_packet.status_error$_DFF_P_/D u_packet.state[0]$_DFF_P_/SCD} {
      set slack [get_property [find_timing_paths -path_delay $kind -scenes $corner -to [get_pins $pin]] slack]
      puts [format "fix: estimate %s %s at %s, slack %.3f ns" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $pin $slack]
    }
    report_checks -path_delay $kind -scenes $corner -through [get_pins {spare_g72_*/Y spare_g72_sdfrbpq/Q}] \
      -group_path_count 12 -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
      >> $reports/16_fix_estimate.rpt
  }
  exit
}

# Destroy the wires of the changed nets and route them
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/16_fix_drc.rpt -verbose 1

# Judge the result on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
detailed_route -check_only -verbose 0
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/16_fix_antenna.rpt]
puts [format "fix: setup %.3f ns, hold %.3f ns, %d router violations, %d antenna violations" $setup $hold $violations $antennas]
if {$violations > 0 || $antennas > 0} {
  error "fix: the routed layout has $violations router and $antennas antenna violations"
}

# Slack at every load of the changed nets after the change
load_report $reports/16_fix_loads.rpt after [lmap net $touched {$net getName}]
puts "fix: slack at the loads of the changed nets in $reports/16_fix_loads.rpt"

# Report the new paths at both corners
set paths [open $reports/16_fix_paths.rpt w]
foreach {corner kind} {slow max fast min slow min fast max} {
  foreach pin {spare_g72_sdfrbpq/D spare_g72_sdfrbpq/SCD u_packet.status_error$_DFF_P_/D u_packet.state[0]$_DFF_P_/SCD} {
    set path [find_timing_paths -path_delay $kind -scenes $corner -to [get_pins $pin]]
    set slack [get_property $path slack]
    puts $paths [format "%s %s %s slack %.3f ns" $corner $kind $pin $slack]
    puts [format "fix: %s %s at %s, slack %.3f ns" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $pin $slack]
  }
}
close $paths
foreach {corner kind} {slow max fast min} {
  report_checks -path_delay $kind -scenes $corner -through [get_pins {spare_g72_*/Y spare_g72_sdfrbpq/Q}] \
    -group_path_count 12 -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    >> $reports/16_fix_new_paths.rpt
}

# Write the change list
set changes [open $reports/16_fix_changes.rpt w]
puts $changes "# Pins and nets that the fix changed"
foreach entry [concat $claims $rewires] {
  puts $changes "connected [join $entry { }]"
}
foreach net $touched {
  puts $changes "routed [$net getName]"
}
puts $changes "summary spares [llength $spares] pins [llength [concat $claims $rewires]] routed [llength $touched]"
close $changes

# Write the chains with the claimed flip-flops
set handle [open $::env(FIX_START_CHAINS)]
set chains [split [string trim [read $handle]] \n]
close $handle
set output [open $build/16_fix.chains w]
foreach line $chains {
  if {![regexp {^chain (\d+) length (\d+) (.*)$} $line -> index length rest]} {
    error "fix: unparsed line in $::env(FIX_START_CHAINS): $line"
  }
  foreach joined $chain_joins {
    if {$joined == $index} {
      incr length
    }
  }
  puts $output "chain $index length $length $rest"
}
close $output
write_stage 16_fix
