# Release ECO on the routed database
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
puts "eco: reading $::env(ECO_START)"
read_db $::env(ECO_START)
apply_settings
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set chain_count 8

# Read the registers that the patched netlist no longer has
set removed_names {}
set handle [open $::env(ECO_REMOVED)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend removed_names [string trim $line]
  }
}
close $handle
puts "eco: [llength $removed_names] registers to remove"

# Find them in the database
# Database names escape the brackets that the netlist's names carry plain.
set removed {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {$plain in $removed_names} {
    lappend removed $inst
  }
}
if {[llength $removed] != [llength $removed_names]} {
  error "eco: found [llength $removed] of [llength $removed_names] registers in the database"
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
    foreach bterm [$net getBTerms] {
      lappend members "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}
set before [net_pins]
global_route -start_incremental
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [$inst getName]
}

# Follow a net to the next scan input or scan output
# The result is the pin on this net that leads on and the scan input or output port that it reaches. Buffers
# and inverters that repair put on a scan path are followed.
proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list $iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_load [$output getNet]]
          if {$found ne ""} {
            return [list $iterm [lindex $found 1]]
          }
        }
      }
    }
  }
  return ""
}

# Trace the chains of release 1.0
# For each chain keep its flops in order, the net that feeds the first scan input and the pin that carries
# the last flop's output on to the scan output.
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL"} {
    error "eco: no port scan_in\[$i\]"
  }
  set net [$bterm getNet]
  set flops {}
  set head ""
  while {1} {
    set found [scan_load $net]
    if {$found eq ""} {
      error "eco: chain $i ends at net [$net getName] without a scan output"
    }
    lassign $found hop target
    if {[string match *dbBTerm* $target]} {
      if {[$target getName] ne "scan_out\[$i\]"} {
        error "eco: chain $i reaches [$target getName]"
      }
      set tail $hop
      break
    }
    set inst [$target getInst]
    if {$head eq ""} {
      set head [$target getNet]
    }
    lappend flops $inst
    if {[llength $flops] > 10000} {
      error "eco: chain $i does not end"
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend chains [dict create flops $flops head $head tail $tail]
  puts "eco: chain $i traced with [llength $flops] flops"
}

# Record each flop's predecessor in release 1.0
set old_previous [dict create]
set i 0
foreach chain $chains {
  set previous head$i
  incr i
  foreach inst [dict get $chain flops] {
    dict set old_previous $inst $previous
    set previous $inst
  }
}

# Drop the removed registers from their chains
set lengths {}
set new_lists {}
set total 0
for {set i 0} {$i < $chain_count} {incr i} {
  set kept {}
  foreach inst [dict get [lindex $chains $i] flops] {
    if {$inst ni $removed} {
      lappend kept $inst
    }
  }
  lappend new_lists $kept
  incr total [llength $kept]
  puts "eco: chain $i keeps [llength $kept] flops"
}
if {$total % $chain_count != 0} {
  error "eco: $total flops do not split into $chain_count equal chains"
}
set target [expr {$total / $chain_count}]

# Find the setup slack at every flop's output before the edit
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
proc output_slack {inst} {
  set slack [get_property [get_pins "[$inst getName]/Q"] slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e9
  }
  return $slack
}

# Place and clock of a flop
proc flop_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set centre [dict create]
set leaf [dict create]
foreach chain $chains {
  foreach inst [dict get $chain flops] {
    dict set centre $inst [flop_centre $inst]
    dict set leaf $inst [[[$inst findITerm CLK] getNet] getName]
  }
}

# Cost of moving flop x between flops y and z of another chain
# The cost is the scan wire added, plus a penalty for each new link between different clock leaves, which
# would open a hold risk that the 1.0 layout did not have.
set leaf_penalty 50.0
proc move_cost {before x after y z} {
  set old [expr {[distance [dict get $::centre $before] [dict get $::centre $x]] + [distance [dict get $::centre $x] [dict get $::centre $after]] + [distance [dict get $::centre $y] [dict get $::centre $z]]}]
  set new [expr {[distance [dict get $::centre $before] [dict get $::centre $after]] + [distance [dict get $::centre $y] [dict get $::centre $x]] + [distance [dict get $::centre $x] [dict get $::centre $z]]}]
  set cost [expr {$new - $old}]
  foreach {a b} [list $before $after $y $x $x $z] {
    if {[dict get $::leaf $a] ne [dict get $::leaf $b]} {
      set cost [expr {$cost + $::leaf_penalty}]
    }
  }
  return $cost
}

# Move one flop from one chain into its neighbour
# Only flops whose outputs have setup slack to spare carry a new scan load, and the chains' first and last
# flops stay, so that no scan port changes its flop.
set slack_floor 1.5
set slack [dict create]
proc spare {inst} {
  if {![dict exists $::slack $inst]} {
    dict set ::slack $inst [output_slack $inst]
  }
  expr {[dict get $::slack $inst] >= $::slack_floor}
}

proc move_one {from to} {
  set source [lindex $::new_lists $from]
  set destination [lindex $::new_lists $to]
  set best ""
  for {set a 1} {$a < [llength $source] - 1} {incr a} {
    set x [lindex $source $a]
    set before [lindex $source [expr {$a - 1}]]
    set after [lindex $source [expr {$a + 1}]]
    if {![spare $x] || ![spare $before]} {
      continue
    }
    lassign [dict get $::centre $x] xx xy
    for {set b 0} {$b < [llength $destination] - 1} {incr b} {
      set y [lindex $destination $b]
      lassign [dict get $::centre $y] yx yy
      if {abs($xx - $yx) + abs($xy - $yy) > 60.0} {
        continue
      }
      if {![spare $y]} {
        continue
      }
      set z [lindex $destination [expr {$b + 1}]]
      set cost [move_cost $before $x $after $y $z]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $a $b]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no flop of chain $from can move to chain $to"
  }
  lassign $best cost a b
  set x [lindex $source $a]
  lset ::new_lists $from [lreplace $source $a $a]
  lset ::new_lists $to [linsert $destination [expr {$b + 1}] $x]
  puts [format "eco: [$x getName] moves from chain %d to chain %d, scan wire %+.1f um" $from $to $cost]
}

# Rebalance along the stack of stripes
# Chain i runs back west along the upper half of its stripe next to chain i+1, which runs east along the
# lower half of the stripe above, so flops move only between neighbours.
for {set i 0} {$i < $chain_count - 1} {incr i} {
  set surplus [expr {[llength [lindex $new_lists $i]] - $target}]
  for {set count 0} {$count < abs($surplus)} {incr count} {
    if {$surplus > 0} {
      move_one $i [expr {$i + 1}]
    } else {
      move_one [expr {$i + 1}] $i
    }
  }
}
foreach kept $new_lists {
  if {[llength $kept] != $target} {
    error "eco: a chain has [llength $kept] flops after rebalancing, not $target"
  }
}

# Restitch every link whose predecessor changed
set relinked 0
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  set source [dict get $chain head]
  set previous head$i
  foreach inst [lindex $new_lists $i] {
    if {[dict get $old_previous $inst] ne $previous} {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $source
      incr relinked
    }
    set source [[$inst findITerm Q] getNet]
    set previous $inst
  }
  set old_last [lindex [dict get $chain flops] end]
  if {$old_last ne [lindex $new_lists $i end]} {
    set tail [dict get $chain tail]
    $tail disconnect
    $tail connect $source
    incr relinked
  }
}
puts "eco: $relinked scan links restitched"

# Remove the registers
# Their outputs become constant zero, as the patched RTL has them.
set constant_nets {}
set dead_nets {}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend constant_nets [list $net 0]
    } else {
      lappend dead_nets [$net getName]
    }
    $iterm disconnect
  }
  puts "eco: removed [$inst getName]"
  odb::dbInst_destroy $inst
}

# Evaluate a cell's function with some inputs fixed
proc cell_function {master output} {
  set pin [lindex [get_lib_pins */[$master getName]/[$output getName]] 0]
  get_property $pin function
}

proc evaluate {function values} {
  set expression [string map {* " && " + " || " ^ " ^ " ! " !"} $function]
  foreach {name value} $values {
    regsub -all "\\m${name}\\M" $expression $value expression
  }
  expr $expression
}

# Replace a cell by an inverter in its place
proc place_inverter {inst input_net output_net} {
  set drive [lindex [split [[$inst getMaster] getName] _] end]
  set master [[ord::get_db] findMaster sg13g2_inv_$drive]
  if {$master eq "NULL"} {
    set master [[ord::get_db] findMaster sg13g2_inv_1]
  }
  set name "eco_[$inst getName]"
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inverter [odb::dbInst_create [ord::get_db_block] $master $name]
  $inverter setOrient $orient
  $inverter setLocation {*}$location
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $input_net
  [$inverter findITerm Y] connect $output_net
  puts "eco: [$inverter getName] ([$master getName]) replaces a gate with a constant input"
  return $inverter
}

# Propagate the constants into their loads
# Each load either becomes constant itself, passes one input on, or inverts one input.
set added {}
while {[llength $constant_nets] > 0} {
  set constant_nets [lassign $constant_nets entry]
  lassign $entry net value
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set fixed [[$iterm getMTerm] getName]
    set inputs {}
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$other isOutputSignal]} {
        lappend outputs $other
      } elseif {[[$other getMTerm] getName] ne $fixed} {
        lappend inputs $other
      }
    }
    if {[llength $outputs] != 1 || [llength $inputs] > 4 || [is_scan_flop $inst]} {
      error "eco: no rule for a constant on [$inst getName]/$fixed ([$master getName])"
    }
    set output [lindex $outputs 0]
    set output_net [$output getNet]
    set function [cell_function $master [$output getMTerm]]

    # Tabulate the output over the free inputs
    set table {}
    set rows [expr {1 << [llength $inputs]}]
    for {set row 0} {$row < $rows} {incr row} {
      set values [list $fixed $value]
      set bit 0
      foreach other $inputs {
        lappend values [[$other getMTerm] getName] [expr {($row >> $bit) & 1}]
        incr bit
      }
      lappend table [evaluate $function $values]
    }

    # Match a constant, a wire or an inverter
    set kind ""
    if {[lsort -unique $table] eq {0} || [lsort -unique $table] eq {1}} {
      set kind constant
    } else {
      set bit 0
      foreach other $inputs {
        set wire 1
        set inverted 1
        for {set row 0} {$row < $rows} {incr row} {
          set input_value [expr {($row >> $bit) & 1}]
          if {[lindex $table $row] != $input_value} {
            set wire 0
          }
          if {[lindex $table $row] == $input_value} {
            set inverted 0
          }
        }
        if {$wire || $inverted} {
          set kind [expr {$wire ? "wire" : "inverter"}]
          set source [$other getNet]
          break
        }
        incr bit
      }
    }
    switch -- $kind {
      constant {
        foreach other [$inst getITerms] {
          $other disconnect
        }
        puts "eco: [$inst getName] becomes constant and is removed"
        odb::dbInst_destroy $inst
        lappend constant_nets [list $output_net [lindex $table 0]]
      }
      wire {
        foreach other [$inst getITerms] {
          $other disconnect
        }
        foreach load [$output_net getITerms] {
          $load disconnect
          $load connect $source
        }
        if {[llength [$output_net getBTerms]] > 0} {
          error "eco: [$output_net getName] drives a port"
        }
        puts "eco: [$inst getName] passes its input on and is removed"
        odb::dbInst_destroy $inst
        lappend dead_nets [$output_net getName]
      }
      inverter {
        foreach other [$inst getITerms] {
          $other disconnect
        }
        lappend added [place_inverter $inst $source $output_net]
      }
      default {
        error "eco: no rule for [$inst getName] ([$master getName]) with $fixed at $value"
      }
    }
  }
  lappend dead_nets [$net getName]
}

# Sweep the logic that only served the removed registers
# A cell whose outputs all lost their loads goes, and its inputs are looked at in turn.
while {[llength $dead_nets] > 0} {
  set dead_nets [lassign $dead_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne ""} {
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    set master [[$driver getMaster] getName]
    if {$live || [is_scan_flop $driver] || [$driver isBlock] || [string match sg13g2_slgcp* $master]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
        lappend dead_nets [$input_net getName]
      }
      $iterm disconnect
    }
    puts "eco: removed [$driver getName] ($master), which only served removed logic"
    odb::dbInst_destroy $driver
  }
  puts "eco: removed net [$net getName]"
  odb::dbNet_destroy $net
}

# Count the changed cells
set cells_after {}
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] 1
}
set cells_removed {}
foreach name $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend cells_removed $name
  }
}
set added_names {}
foreach inst $added {
  lappend added_names [$inst getName]
}
puts "eco: [llength $cells_removed] cells removed, [llength $added_names] added"

# Fill the vacated sites and connect the new cells' supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# Destroy the wires of the nets whose pins changed
# Only these nets are routed again; every other wire stays as release 1.0 has it.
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
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental

# Route the changed nets
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/16_eco_drc.rpt -verbose 1

# Judge the result on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
detailed_route -check_only -verbose 0
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/16_eco_antenna.rpt]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d router violations, %d antenna violations" $setup $hold $violations $antennas]

# Write the chains and the change list
set chain_file [open $build/16_eco.chains w]
for {set i 0} {$i < $chain_count} {incr i} {
  set kept [lindex $new_lists $i]
  puts $chain_file "chain $i length [llength $kept] first [[lindex $kept 0] getName] last [[lindex $kept end] getName]"
}
close $chain_file
set changes [open $reports/16_eco_changes.rpt w]
puts $changes "# Cells and nets that the release ECO changed"
foreach name $cells_removed {
  puts $changes "removed $name"
}
foreach name $added_names {
  puts $changes "added $name"
}
foreach name $touched {
  puts $changes "routed $name"
}
puts $changes "summary removed [llength $cells_removed] added [llength $added_names] routed [llength $touched] relinked $relinked"
close $changes
write_stage 16_eco
