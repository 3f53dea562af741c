# Floorplan and scan check

set failures 0
set halo 10.0
set chain_count 8
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Report one result
proc verdict {ok item text} {
  if {$ok} {
    puts "check_floorplan: PASS $item: $text"
  } else {
    puts "check_floorplan: FAIL $item: $text"
    incr ::failures
  }
}

# Read the views
source scripts/layout_views.tcl

# Utilization at the start of global placement
# CHECK_START_DEF is the layout that global placement starts from, CHECK_PLACED_DEF the placed one.
puts "check_floorplan: reading $::env(CHECK_START_DEF)"
set block [read_layout $::env(CHECK_START_DEF)]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
# The compact derivative (CHECK_LAYOUT=compact) has its own outline, utilization and macro places, and the
# wide derivative (CHECK_LAYOUT=wide) its own outline and macros, sized to within half a point of 52%
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "strip"}]
set planned [expr {$layout eq "compact" ? 64.8 : 52.0}]
set tolerance [expr {$layout eq "wide" ? 0.5 : 1.0}]
verdict [expr {abs($utilization - $planned) <= $tolerance}] utilization \
  [format "%.2f%% at the start of global placement (%.1f +- %.1f)" $utilization $planned $tolerance]

# Placed layout
puts "check_floorplan: reading $::env(CHECK_PLACED_DEF)"
set block [read_layout $::env(CHECK_PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {$layout eq "compact"} {
  verdict [expr {$die_width * $die_height <= 2356054.0 && $die_height <= 858.06}] outline \
    [format "die %.2f x %.2f um, %.0f um2 (at most 2,356,054 um2 and 858.06 um high)" $die_width $die_height [expr {$die_width * $die_height}]]
} elseif {$layout eq "wide"} {
  verdict [expr {$die_width * $die_height <= 4045000.0 && abs($die_width / $die_height - 4.0) <= 0.04}] outline \
    [format "die %.2f x %.2f um, %.0f um2, %.3f to 1 (at most 4,045,000 um2, 3.96 to 4.04)" $die_width $die_height \
      [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
} else {
  verdict [expr {abs($die_width / $die_height - 4.0) < 0.02}] outline [format "die %.2f x %.2f um, %.3f to 1" $die_width $die_height [expr {$die_width / $die_height}]]
}

# Macros by master and name, with orientation, the core edge each is flush with and the side its pins face
set expected {
  weight_lo    RM_IHPSG13_2P_256x32_c2_bm_bist R0 north south
  ring_even_lo RM_IHPSG13_2P_512x32_c2_bm_bist R0 north south
  ring_even_hi RM_IHPSG13_2P_512x32_c2_bm_bist R0 north south
  weight_hi    RM_IHPSG13_2P_256x32_c2_bm_bist R0 north south
  geometry     RM_IHPSG13_1P_512x64_c2_bm_bist MX south north
  ring_odd_lo  RM_IHPSG13_2P_512x32_c2_bm_bist MX south north
  ring_odd_hi  RM_IHPSG13_2P_512x32_c2_bm_bist MX south north
}
if {$layout eq "compact"} {
  set expected {
    weight_lo    RM_IHPSG13_2P_256x32_c2_bm_bist R0 none  south
    ring_even_lo RM_IHPSG13_2P_512x32_c2_bm_bist R0 north south
    ring_even_hi RM_IHPSG13_2P_512x32_c2_bm_bist R0 north south
    weight_hi    RM_IHPSG13_2P_256x32_c2_bm_bist MX none  north
    geometry     RM_IHPSG13_1P_512x64_c2_bm_bist MX south north
    ring_odd_lo  RM_IHPSG13_2P_512x32_c2_bm_bist MX south north
    ring_odd_hi  RM_IHPSG13_2P_512x32_c2_bm_bist MX south north
  }
}
if {$layout eq "wide"} {
  set expected {
    weight_lo    RM_IHPSG13_2P_512x32_c2_bm_bist  R0 north south
    ring_even_lo RM_IHPSG13_2P_1024x32_c2_bm_bist R0 north south
    ring_even_hi RM_IHPSG13_2P_1024x32_c2_bm_bist R0 north south
    weight_hi    RM_IHPSG13_2P_512x32_c2_bm_bist  R0 north south
    geometry     RM_IHPSG13_1P_1024x32_c2_bm_bist MX south north
    ring_odd_lo  RM_IHPSG13_2P_1024x32_c2_bm_bist MX south north
    ring_odd_hi  RM_IHPSG13_2P_1024x32_c2_bm_bist MX south north
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
verdict [expr {$macro_count == 7}] macros "$macro_count macros in the layout"
foreach {role master want_orient flush facing} $expected {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *${role}* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 macros "[llength $found] instances of $master match *${role}*"
    continue
  }
  set inst [lindex $found 0]
  set macro($role) $inst
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$flush eq "north"} {
    verdict [expr {$orient eq $want_orient && [$box yMax] == [$core yMax]}] orientation "$role is $orient, top edge at [microns [$box yMax]] ($want_orient, flush with the core's north edge)"
  } elseif {$flush eq "south"} {
    verdict [expr {$orient eq $want_orient && [$box yMin] == [$core yMin]}] orientation "$role is $orient, bottom edge at [microns [$box yMin]] ($want_orient, flush with the core's south edge)"
  } else {
    verdict [expr {$orient eq $want_orient}] orientation "$role is $orient at [microns [$box xMin]] [microns [$box yMin]] ($want_orient)"
  }

  # Signal pins face the centre band
  set pin_y {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
  }
  set pin_side [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  set macro_middle [expr {[[$inst getMaster] getHeight] / 2}]
  set low_pins [expr {$pin_side < $macro_middle}]
  if {$orient eq "MX"} {
    set faces [expr {$low_pins ? "north" : "south"}]
  } elseif {$orient eq "R0"} {
    set faces [expr {$low_pins ? "south" : "north"}]
  } else {
    set faces "east or west"
  }
  verdict [expr {$faces eq $facing}] pins_face_centre "$role has its signal pins on its $faces edge ($facing)"
}

# Macro rows and stacks
if {[array size macro] == 7 && $layout eq "compact"} {
  proc left {role} { [$::macro($role) getBBox] xMin }
  proc right {role} { [$::macro($role) getBBox] xMax }
  proc bottom {role} { [$::macro($role) getBBox] yMin }
  proc top {role} { [$::macro($role) getBBox] yMax }
  set column_east [tcl::mathfunc::max [right geometry] [right weight_lo] [right weight_hi]]
  verdict [expr {[left geometry] == [$core xMin] && [left weight_lo] == [$core xMin] && [left weight_hi] == [$core xMin] &&
      [top geometry] < [bottom weight_lo] && [top weight_lo] < [bottom weight_hi]}] west_column \
    "geometry, weight_lo and weight_hi stacked from south to north against the core's west edge"
  verdict [expr {$column_east < [left ring_even_lo] && [right ring_even_lo] < [left ring_even_hi] && [right ring_even_hi] <= [$core xMax]}] \
    north_row "west column, ring_even_lo, centre channel, ring_even_hi from west to east"
  verdict [expr {$column_east < [left ring_odd_lo] && [right ring_odd_lo] < [left ring_odd_hi] && [right ring_odd_hi] <= [$core xMax]}] \
    south_row "west column, ring_odd_lo, centre channel, ring_odd_hi from west to east"
  verdict [expr {[left ring_even_lo] == [left ring_odd_lo] && [left ring_even_hi] == [left ring_odd_hi]}] \
    stacks "each even ring macro exactly above its odd partner"
  set channel [microns [expr {[left ring_even_hi] - [right ring_even_lo]}]]
  verdict [expr {$channel >= 400.0}] channel [format "centre channel %.1f um wide" $channel]
} elseif {[array size macro] == 7} {
  proc left {role} { [$::macro($role) getBBox] xMin }
  proc right {role} { [$::macro($role) getBBox] xMax }
  verdict [expr {[right weight_lo] <= [left ring_even_lo] && [right ring_even_lo] < [left ring_even_hi] && [right ring_even_hi] <= [left weight_hi]}] \
    north_row "weight_lo, ring_even_lo, centre channel, ring_even_hi, weight_hi from west to east"
  verdict [expr {[right geometry] <= [left ring_odd_lo] && [right ring_odd_lo] < [left ring_odd_hi]}] \
    south_row "geometry, ring_odd_lo, centre channel, ring_odd_hi from west to east"
  verdict [expr {[left ring_even_lo] == [left ring_odd_lo] && [left ring_even_hi] == [left ring_odd_hi]}] \
    stacks "each even ring macro exactly above its odd partner"
  set channel [microns [expr {[left ring_even_hi] - [right ring_even_lo]}]]
  verdict [expr {$channel >= 100.0}] channel [format "centre channel %.1f um wide" $channel]
}

# Macro keep-outs
set keep [expr {round($halo * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach role [array names macro] {
    set fence [$macro($role) getBBox]
    if {[$box xMax] > [$fence xMin] - $keep && [$box xMin] < [$fence xMax] + $keep &&
        [$box yMax] > [$fence yMin] - $keep && [$box yMin] < [$fence yMax] + $keep} {
      if {$intruders < 5} {
        puts "check_floorplan: [$inst getName] lies within $halo um of $role"
      }
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] keep_outs "$intruders cells within $halo um of a macro"

# Pin sides
set channel_west [expr {[info exists macro(ring_even_lo)] ? [[$macro(ring_even_lo) getBBox] xMax] : 0}]
set channel_east [expr {[info exists macro(ring_even_hi)] ? [[$macro(ring_even_hi) getBBox] xMin] : 0}]
set misplaced {}
set north_x {}
set south_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match s_axis_* $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && $x > $channel_west && $x < $channel_east}]
    if {[regexp {^s_axis_tdata\[(\d+)\]$} $name -> bit]} {
      lappend north_x [list $bit $x]
    }
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {[$box yMin] == [$die yMin] && $x > $channel_west && $x < $channel_east}]
    if {[regexp {^m_axis_tdata\[(\d+)\]$} $name -> bit]} {
      lappend south_x [list $bit $x]
    }
  } else {
    set ok [expr {[$box xMin] == [$die xMin]}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] ports off their edge or channel [lrange $misplaced 0 4]"
foreach {edge bits} [list north $north_x south $south_x] {
  set in_order [expr {[lsort -integer -index 1 $bits] eq [lsort -integer -index 0 $bits] && [llength $bits] == 64}]
  verdict $in_order pin_order "$edge data bits in bit order from west to east"
}

# Follow a net through buffers and inverters to the pins that it reaches, with the inversions on the way
proc reached_pins {net} {
  set found {}
  set todo [list $net 0]
  while {[llength $todo]} {
    lassign $todo net inverted
    set todo [lrange $todo 2 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm $inverted
        continue
      }
      if {$out ne "NULL"} {
        lappend todo $out [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm $inverted
      }
    }
  }
  return $found
}

# Scan chains from scan_in to scan_out
# Spare flops, named by CHECK_SPARE_PREFIX, join no chain while their scan enable is tied low
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
set spare_prefix [expr {[info exists ::env(CHECK_SPARE_PREFIX)] ? $::env(CHECK_SPARE_PREFIX) : ""}]
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {$spare_prefix ne "" && [string match ${spare_prefix}* [$inst getName]] && [tied_low [$inst findITerm SCE]]} {
      incr spare_flops
      continue
    }
    dict set scan_flops [$inst getName] 0
  }
}
if {$spare_prefix ne ""} {
  puts "check_floorplan: $spare_flops unclaimed spare scan flops ($spare_prefix*, SCE tied low) left out of the chains and the enable count"
}
set lengths {}
set broken 0
set inversions 0
for {set i 0} {$i < $chain_count} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set ended 0
  while {!$ended && $length <= [dict size $scan_flops]} {
    set next {}
    foreach {pin inverted} [reached_pins $net] {
      if {[string match *dbBTerm* $pin]} {
        if {[$pin getName] eq "scan_out\[$i\]"} {
          set ended 1
          incr inversions $inverted
        }
      } elseif {[[$pin getMTerm] getName] eq "SCD"} {
        lappend next [$pin getInst]
        incr inversions $inverted
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      puts "check_floorplan: chain $i reaches [llength $next] scan inputs after $length flops"
      incr broken
      break
    }
    set flop [lindex $next 0]
    dict incr scan_flops [$flop getName]
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  lappend lengths $length
  if {!$ended} {
    incr broken
  }
}
set unchained 0
set repeated 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr repeated
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {!$broken && !$unchained && !$repeated}] chains "$chain_count chains of $lengths flops, $unchained scan flops outside them, $repeated in two"
verdict [expr {$spread <= 1}] chain_balance "chain lengths differ by $spread flops (at most 1)"
if {[info exists ::env(CHECK_CHAIN_LENGTH)]} {
  set off 0
  foreach length $lengths {
    incr off [expr {$length != $::env(CHECK_CHAIN_LENGTH)}]
  }
  verdict [expr {$off == 0}] chain_length "$off chains not of $::env(CHECK_CHAIN_LENGTH) flops"
}
verdict [expr {$inversions == 0}] chain_polarity "$inversions inverted links in the chains"

# Scan enable to every scan flop and clock gate
set enabled 0
foreach {pin inverted} [reached_pins [[$block findBTerm scan_en] getNet]] {
  if {![string match *dbBTerm* $pin] && [[$pin getMTerm] getName] eq "SCE" && !$inverted} {
    incr enabled
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
set expected_enables [expr {[dict size $scan_flops] + $gates}]
verdict [expr {$enabled == $expected_enables}] scan_enable "scan_en reaches $enabled of $expected_enables SCE pins through buffers, uninverted"

# Signal layers in the flow settings
set flow_dir [file normalize [file dirname [info script]]/../flow]
set settings 0
foreach script [glob $flow_dir/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {- low high} [regexp -all -inline {set_routing_layers\s+-signal\s+(\S+)-(\S+)} $text] {
    incr settings
    verdict [expr {$low in $signal_layers && $high in $signal_layers}] routing_layers "[file tail $script] routes signals on $low to $high"
  }
  foreach {- layer} [regexp -all -inline {_ROUTING_LAYER\)\s+(\S+)} $text] {
    incr settings
    verdict [expr {$layer in $signal_layers}] routing_layers "[file tail $script] sets a routing layer limit of $layer"
  }
}
verdict [expr {$settings > 0}] routing_layers "$settings routing layer settings found in the flow"

# Signal pins and wires on Metal1 to Metal5, nothing on TopMetal2
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] pin_layers "$high_pins signal pin shapes above Metal5"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
verdict [expr {$top_shapes == 0}] top_metal2 "$top_shapes supply shapes on TopMetal2"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
