# Clock tree of the compact derivative
source [file dirname [info script]]/load.tcl
read_stage 8_detail
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Trunk settings
set tap_count 8
set trunk_cell [$db findMaster sg13g2_buf_8]
set tap_cell [$db findMaster [grade_setting clock_tree tap_cell]]
set macro_cell [$db findMaster [grade_setting clock_tree macro_cell]]
set pad_index 0
set longest_hop 440.0
set least_group 16
set halo 10.0

# Find the band between the ring rows and the strip east of the west column
# The trunk runs halfway between the ring rows. The weight buffers and the geometry table stand in the west
# column, so they neither set the band nor take a tap of the band's. Where they stand in the macro rows, as
# in the wide derivative, there is no west column, and the band and its taps span the core.
set west_column [grade_setting clock_tree west_column]
set south_top 0.0
set north_bottom 1e9
set column_east [expr {$west_column ? 0.0 : $core_x0 - $halo}]
set weight_east $column_east
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *ring* [$inst getName]]} {
    if {[$inst getOrient] eq "MX"} {
      set south_top [expr {max($south_top, double([$box yMax]) / $dbu)}]
    } else {
      set north_bottom [expr {min($north_bottom, double([$box yMin]) / $dbu)}]
    }
  } elseif {$west_column} {
    set column_east [expr {max($column_east, double([$box xMax]) / $dbu)}]
    if {[string match *weight* [$inst getName]]} {
      set weight_east [expr {max($weight_east, double([$box xMax]) / $dbu)}]
    }
  }
}
set trunk_y [expr {($south_top + $north_bottom) / 2}]
set band_x0 [expr {$column_east + $halo}]
set strip_x [expr {($weight_east + $halo + $band_x0) / 2}]
set tap_pitch [expr {($core_x1 - $band_x0) / $tap_count}]
puts [format "clock_tree: trunk at y %.1f um, %d taps %.1f um apart from x %.1f um, strip at x %.1f um" \
  $trunk_y $tap_count $tap_pitch $band_x0 $strip_x]

# Add one clock buffer at a place
proc add_buffer {name master x y input_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Add a straight run of buffers from one point to another, none more than a hop apart
# With short set, the run stops one hop short of its end, where a tap takes the place of its last buffer.
proc add_run {name master x0 y0 x1 y1 input_net {short 0}} {
  set hops [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::longest_hop)))}]
  set net $input_net
  for {set i 1} {$i <= $hops - $short} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $hops}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $hops}]
    set net [add_buffer ${name}_$i $master $x $y $net]
  }
  return $net
}

# Detach every sink of the clock port
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
puts "clock_tree: [llength $sinks] sinks taken off the clock port"

# Run the trunk from the pin down the strip to the middle of the band
set pin_box [[[$block findBTerm clk] getBPins] getBBox]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set root_net [add_buffer clock_root $trunk_cell [expr {$core_x0 + 2.0}] $pin_y $clock_net]
if {$west_column} {
  set lead_net [add_run clock_lead $trunk_cell [expr {$core_x0 + 2.0}] $pin_y $strip_x $pin_y $root_net]
  set strip_net [add_run clock_strip $trunk_cell $strip_x $pin_y $strip_x $trunk_y $lead_net]
} else {
  # Start the spine at the root, which stands beside the pin in the band
  set strip_net $root_net
}
set middle [expr {($band_x0 + $core_x1) / 2}]
set spine_net [add_run clock_spine $trunk_cell $strip_x $trunk_y $middle $trunk_y $strip_net]

# Split the trunk into a balanced binary tree of taps
# The taps stand evenly along the band, one for each eighth of it. Each branch is a run of buffers of equal
# length on both sides, so every tap sees the same number of buffers and the same wire from the pin.
set tap_on_run [grade_setting clock_tree tap_on_run]
set level_nets [list $spine_net]
set level_xs [list $middle]
set span [expr {$core_x1 - $band_x0}]
set level 0
while {[llength $level_nets] < $tap_count} {
  incr level
  set offset [expr {$span / pow(2, $level + 1)}]
  set next_nets {}
  set next_xs {}
  foreach net $level_nets x $level_xs {
    foreach side {west east} sign {-1 1} {
      set branch_x [expr {$x + $sign * $offset}]
      set short [expr {$tap_on_run && 2 * [llength $level_nets] == $tap_count}]
      lappend next_nets [add_run clock_branch_${level}_[llength $next_nets] $trunk_cell $x $trunk_y $branch_x $trunk_y \
        $net $short]
      lappend next_xs $branch_x
    }
  }
  set level_nets $next_nets
  set level_xs $next_xs
}
set tap_nets {}
set index 0
foreach net $level_nets x $level_xs {
  set tap_net [add_buffer clock_tap_$index $tap_cell $x $trunk_y $net]
  lappend tap_nets $tap_net
  puts [format "clock_tree: tap %d at x %.1f um" $index $x]
  incr index
}

# Give the west column two taps of its own
# The Parker channel and the north-west zone lie on either side of the weight buffers, so each gets a tap
# fed from the strip where the trunk turns east. Their registers would otherwise share a band tap across the
# macros, whose route around the column the tree builder does not see.
set parker_south 0.0
set parker_north 1e9
set zone_south 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match *ring* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *geometry* [$inst getName]]} {
    set parker_south [expr {double([$box yMax]) / $dbu + $halo}]
  } elseif {[string match *weight_lo* [$inst getName]]} {
    set parker_north [expr {double([$box yMin]) / $dbu - $halo}]
  } else {
    set zone_south [expr {max($zone_south, double([$box yMax]) / $dbu + $halo)}]
  }
}
set core_y1 [expr {double([$core yMax]) / $dbu}]
set west_x [expr {($core_x0 + $column_east) / 2}]
set west_taps [list parker [expr {($parker_south + $parker_north) / 2}] zone [expr {($zone_south + $core_y1) / 2}]]
if {!$west_column} {
  set west_taps {}
}
foreach {name west_y} $west_taps {
  set turn_net [add_run clock_west_${name} $trunk_cell $strip_x $trunk_y $strip_x $west_y $strip_net]
  set run_net [add_run clock_west_${name}_run $trunk_cell $strip_x $west_y $west_x $west_y $turn_net $tap_on_run]
  set tap_net [add_buffer clock_tap_$index $tap_cell $west_x $west_y $run_net]
  lappend tap_nets $tap_net
  puts [format "clock_tree: tap %d at x %.1f, y %.1f um (%s)" $index $west_x $west_y $name]
  incr index
}

# Tap of a point
# A point west of the band takes the west column's tap on its side of the trunk.
proc tap_of {x {y 0.0}} {
  if {$x < $::band_x0} {
    return [expr {$y < $::trunk_y ? $::tap_count : $::tap_count + 1}]
  }
  expr {max(0, min($::tap_count - 1, int(($x - $::band_x0) / $::tap_pitch)))}
}
proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc pin_y {iterm} {
  set box [$iterm getBBox]
  expr {double([$box yMin] + [$box yMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Give each SRAM its own clock buffer beside its clock pins
# The buffer joins its tap only once the tree is built, so that the builder does not balance the macro
# against the registers, and the macro can be clocked ahead of them.
set macro_pins {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_pins [$iterm getInst] $iterm
  }
}
set macro_index 0
dict for {macro pins} $macro_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set sum_x [expr {$sum_x + [pin_x $iterm]}]
    set sum_y [expr {$sum_y + [pin_y $iterm]}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set y [expr {[$macro getOrient] eq "MX" ? $y + 12.0 : $y - 12.0}]
  set tap [tap_of $x $y]
  set macro_net [add_buffer clock_macro_$macro_index $macro_cell $x $y $clock_net]
  [[$block findInst clock_macro_$macro_index] findITerm A] disconnect
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  dict set macro_pins $macro [list $tap {*}$pins]
  puts "clock_tree: [$macro getName] on tap $tap through [$macro_net getName]"
  incr macro_index
}

# Hang the free registers on their taps
set register_tap {}
set free_count 0
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
    set tap [tap_of [pin_x $iterm] [pin_y $iterm]]
    $iterm connect [lindex $tap_nets $tap]
    dict set register_tap $iterm $tap
    incr free_count
  }
}
puts "clock_tree: $free_count free registers on the taps"

# Copy each clock gate for the taps that hold its registers
# The gates stand near the middle of the strip while their registers spread over up to half of it, so a
# gate is copied for every eighth that holds at least least_group of its registers, and no gated tree is
# wider than a tap. A smaller group joins the nearest larger one. The original gate keeps the largest group,
# and every copy stands at the middle of its own registers.
set gated_nets {}
set copy_loads {}
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK"} {
      if {$load ne [$gate findITerm GCLK]} {
        dict lappend groups [tap_of [pin_x $load] [pin_y $load]] $load
      }
    }
  }

  # Fold small groups into the nearest large one
  set large [dict keys [dict filter $groups script {tap loads} {expr {[llength $loads] >= $least_group}}]]
  if {$large eq ""} {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[lmap {tap loads} $groups {list $tap [llength $loads]}]]] 0]
    set large [list $largest]
  }
  set merged {}
  dict for {tap loads} $groups {
    set nearest [lindex [lsort -real -index 1 [lmap candidate $large {list $candidate [expr {abs($candidate - $tap)}]}]] 0 0]
    dict lappend merged $nearest {*}$loads
  }

  # Keep the largest group on the original gate
  set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {tap loads} $merged {list $tap [llength $loads]}]]]
  set first 1
  foreach {tap count} $order {
    set loads [dict get $merged $tap]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [pin_x $load]}]
      set sum_y [expr {$sum_y + [pin_y $load]}]
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$first} {
      set copy $gate
      set copy_net $gated_net
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_tap$tap]
      set copy_net [odb::dbNet_create $block [$gated_net getName]_tap$tap]
      $copy_net setSigType CLOCK
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach load $loads {
        $load disconnect
        $load connect $copy_net
      }
    }
    dict set copy_loads [$copy getName] $loads
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm CLK] connect [lindex $tap_nets $tap]
    foreach load $loads {
      dict set register_tap $load $tap
    }
    lappend gated_nets $copy_net
    puts [format "clock_tree: %-45s tap %d, %3d registers" [$copy getName] $tap $count]
  }
}

# Legalize the new cells
detailed_placement
global_connect

# Build the leaf trees behind the gates, then on the taps
# Clusters of at most eight sinks keep every clock driver within the library's fanout limit. The gated trees
# come first, so that each tap's tree counts the delay behind its gates. The trunk is left as it stands.
# Left to itself, the builder aims at a slew of about 84 ps at the registers and mixes sg13g2_inv_16 with
# sg13g2_buf_16 and buf_8, which draw about twice an inverter's internal power. The low-power grade names
# inverters and aims at 0.15 ns at the slow corner, which keeps the typical clock pin slew well under
# sign-off's 150 ps. The builder still sizes each cluster driver by its load within the inverter family.
set tree_options {}
set tree_cells [grade_setting clock_tree tree_cells]
if {[llength $tree_cells]} {
  lappend tree_options -buf_list $tree_cells
}
set tree_slew [grade_setting clock_tree tree_slew]
if {$tree_slew ne ""} {
  lappend tree_options -max_slew $tree_slew
}
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -sink_clustering_size 8 -no_timing {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -sink_clustering_size 8 -no_timing {*}$tree_options

# Keep the tree in the grade's cells
# With FLOW_TREE_CELLS set to 1, every cell of the built trees that the grade's tree_cells do not name takes
# the largest that they name. The builder sizes cluster drivers beyond the list it is given: in release 1.7
# it made 818 of its 1,025 cells sg13g2_inv_16, 603 of them drivers of one to eight registers.
if {[info exists ::env(FLOW_TREE_CELLS)] && $::env(FLOW_TREE_CELLS) eq "1" && [llength $tree_cells]} {
  set largest [$db findMaster [lindex $tree_cells end]]
  set resized 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [lsearch -exact $tree_cells [[$inst getMaster] getName]] < 0} {
      $inst swapMaster $largest
      incr resized
    }
  }
  puts "clock_tree: $resized tree cells take [lindex $tree_cells end]"
}

# Join the SRAM buffers to their taps
# At 140 MHz they join ahead of the tap buffer, one buffer earlier, so that every SRAM can reach its lead.
# The low-power grade joins them there too, since its smaller tree can leave eight loads on a tap net.
# Fed from the chain, they join only once the taps are balanced, below.
set macro_feed [grade_setting clock_tree macro_feed]
set macro_index 0
dict for {macro entry} $macro_pins {
  if {$macro_feed eq "chain"} {
    break
  }
  set tap [lindex $entry 0]
  set feed_net [lindex $tap_nets $tap]
  if {$macro_feed eq "branch"} {
    set feed_net [[[$block findInst clock_tap_$tap] findITerm A] getNet]
  }
  [[$block findInst clock_macro_$macro_index] findITerm A] connect $feed_net
  incr macro_index
}

# Time the built tree
# The port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Late arrival of the rising clock at an instance pin at the slow corner
proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text "report_arrival -scene slow -digits 4 $pin"
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text - late]} {
    error "clock_tree: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Mean latency of the registers of each tap
proc tap_latencies {} {
  set sums {}
  set counts {}
  dict for {iterm tap} $::register_tap {
    if {![dict exists $sums $tap]} {
      dict set sums $tap 0.0
    }
    dict incr counts $tap
    dict set sums $tap [expr {[dict get $sums $tap] + [clock_arrival $iterm]}]
  }
  set means {}
  dict for {tap sum} $sums {
    dict set means $tap [expr {$sum / [dict get $counts $tap]}]
  }
  return $means
}

# Add one delay buffer between a net's driver and all of its loads but the SRAM buffers
proc add_delay {net master name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    } elseif {![string match clock_macro_* [[$iterm getInst] getName]]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.78}]]]
  if {[string match *Instance* $inst]} {
    set inst [sta::sta_to_db_inst $inst]
  }
  return $inst
}

# Take a delay buffer out again
proc remove_delay {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# Delay a group of sinks towards a target latency
# A buffer goes behind the group's driver and takes the size that brings the group nearest the target; it
# is taken out again when no size comes nearer than before.
set pad_sizes [grade_setting clock_tree pad_sizes]
proc pad_group {net_command latency_command target label} {
  set error [expr {abs($target - [{*}$latency_command])}]
  set pads 0
  while {$error > 0.025 && $pads < 8} {
    set inst [add_delay [{*}$net_command] sg13g2_buf_4 clock_pad_[incr ::pad_index]]
    set best {}
    foreach size $::pad_sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set trial [expr {abs($target - [{*}$latency_command])}]
      if {$best eq "" || $trial < [lindex $best 1]} {
        set best [list $size $trial]
      }
    }
    if {[lindex $best 1] >= $error} {
      remove_delay $inst
      estimate_parasitics -placement
      break
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    set error [lindex $best 1]
    incr pads
  }
  set latency [{*}$latency_command]
  puts [format "clock_tree: %s, %d delay buffers, %.3f ns against %.3f" $label $pads $latency $target]
}

# Balance the taps
# Each tap's tree differs in depth with its sinks and gates, so delay buffers go behind the earlier taps
# until every tap's register mean is near the latest one. The SRAM buffers stay ahead of these.
proc tap_mean {tap} {
  dict get [tap_latencies] $tap
}
set latest [tcl::mathfunc::max {*}[dict values [tap_latencies]]]
foreach tap [dict keys [tap_latencies]] {
  pad_group [list lindex $tap_nets $tap] [list tap_mean $tap] $latest "tap $tap registers"
}

# Balance the copies of a clock gate
# The copies of one gate drive trees of different depth, from about 20 to over 150 registers, on taps that
# the tap balancing pads by different amounts, and a register pair across two copies sees their difference
# as skew. For each gate that the grade names, delay buffers go behind the earlier copies, after the taps
# are balanced, until each copy's register mean is near the latest copy's.
proc loads_mean {loads} {
  set sum 0.0
  foreach load $loads {
    set sum [expr {$sum + [clock_arrival $load]}]
  }
  expr {$sum / [llength $loads]}
}
proc copy_means {gate} {
  set means {}
  dict for {copy loads} $::copy_loads {
    if {$copy eq $gate || [string match ${gate}_tap* $copy]} {
      dict set means $copy [loads_mean $loads]
    }
  }
  return $means
}
foreach gate [grade_setting clock_tree balanced_gates] {
  set means [copy_means $gate]
  if {[dict size $means] < 2} {
    error "clock_tree: gate $gate has [dict size $means] copies to balance"
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts [format "clock_tree: %s, %d copies, register means %.3f ns apart before balancing" $gate [dict size $means] $spread]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {copy mean} $means {
    set copy_inst [$block findInst $copy]
    pad_group [list apply {{inst} {[$inst findITerm GCLK] getNet}} $copy_inst] \
      [list loads_mean [dict get $copy_loads $copy]] $target "$copy registers"
  }
  set means [copy_means $gate]
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts [format "clock_tree: %s, register means %.3f ns apart after balancing" $gate $spread]
}

# Clock the SRAMs ahead of the registers
# The ring's read data leave the macro about 0.6 ns before the capture edge at the slow corner at 120 MHz,
# and every SRAM input needs a long hold. Both gain when a macro sees the clock sram_lead before the
# registers.
# The lead is the grade's: 0.30 ns at 120 MHz, and 0.80 ns at 140 MHz, where the ring and geometry reads
# miss by up to 0.21 ns with 0.30 and the SRAM inputs keep at least 1.6 ns of setup slack.
# A grade may give single SRAMs a lead of their own.
set sram_lead [grade_setting clock_tree sram_lead]
set sram_leads [grade_setting clock_tree sram_leads]
proc macro_mean {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  expr {$sum / [llength $pins]}
}
# The lead counts from the latest tap, or with the grade's lead_reference of capture from the earliest
# register that captures the macro's read data. The hi ring's capture registers of the wide derivative sit
# on a tap up to 0.34 ns earlier than the latest, which left its reads 0.35 ns of lead instead of 0.80
# (design review D2).
set lead_reference [grade_setting clock_tree lead_reference]
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return ""
}
proc capture_arrival {macro} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }

  # Follow the read data through buffers and inverters to the registers
  set earliest {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set clock [clock_pin_of $inst]
      if {$clock ne ""} {
        set arrival [clock_arrival $clock]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  if {$earliest eq ""} {
    error "clock_tree: no register captures the read data of [$macro getName]"
  }
  return $earliest
}
proc macro_target {macro} {
  set lead $::sram_lead
  if {[dict exists $::sram_leads [$macro getName]]} {
    set lead [dict get $::sram_leads [$macro getName]]
  }
  if {$::lead_reference eq "capture"} {
    return [expr {[capture_arrival $macro] - $lead}]
  }
  expr {$::latest - $lead}
}

# Nets of a tap's chain, from its input through the tap and its delay buffers to its tree's roots
proc input_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}
proc tap_chain {tap} {
  set inst [[ord::get_db_block] findInst clock_tap_$tap]
  set nets [list [[$inst findITerm A] getNet]]
  set net [[$inst findITerm X] getNet]
  while {1} {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match clock_macro_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match clock_pad_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $nets
}

# Join the SRAM buffers to their tap's chain
# Each SRAM buffer tries every net of the chain with fewer than three loads and joins the one that brings
# its SRAM latest without passing the target, or the earliest when none is early enough. The tap or delay
# buffer that then drives the branch's wire takes the grade's join cell: a small driver slowed its tap's
# registers by up to 0.14 ns under the branch's load (record Compact 04).
if {$macro_feed eq "chain"} {
  set join_cell [$db findMaster [grade_setting clock_tree join_cell]]
  set macro_index 0
  dict for {macro entry} $macro_pins {
    set tap [lindex $entry 0]
    set pins [lrange $entry 1 end]
    set input [[$block findInst clock_macro_$macro_index] findITerm A]
    set target [macro_target $macro]
    set best {}
    foreach net [tap_chain $tap] {
      if {[input_loads $net] >= 3} {
        continue
      }
      $input connect $net
      estimate_parasitics -placement
      set arrival [macro_mean $pins]
      $input disconnect
      if {$best eq "" || ($arrival <= $target && ([lindex $best 1] > $target || $arrival > [lindex $best 1]))} {
        set best [list $net $arrival]
      }
    }
    if {$best eq ""} {
      error "clock_tree: no net of tap $tap's chain can take [$macro getName]"
    }
    set net [lindex $best 0]
    $input connect $net
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^clock_(pad|tap)_} [$driver getName]]} {
        $driver swapMaster $join_cell
      }
    }
    estimate_parasitics -placement
    puts [format "clock_tree: %s joins %s on tap %d, %.3f ns against %.3f" [$macro getName] [$net getName] $tap \
      [macro_mean $pins] $target]
    incr macro_index
  }

  # Give the last delay buffer of each chain the size to drive its tree's roots
  # The balancing picks a delay buffer's size for its delay alone, and a sg13g2_buf_1 at the end of tap 9's
  # chain drove the Parker gate and two roots 350 um away with a slew of 0.41 ns at slow (record Compact 04).
  set root_cell [grade_setting clock_tree root_feed_cell]
  foreach tap [dict keys [tap_latencies]] {
    set net [lindex [tap_chain $tap] end]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match clock_pad_* [$driver getName]] &&
          [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        $driver swapMaster [$db findMaster $root_cell]
        puts "clock_tree: [$driver getName] before the roots of tap $tap takes $root_cell"
      }
    }
  }
  estimate_parasitics -placement

  # Balance the taps again, since a larger delay buffer makes its tap earlier
  foreach tap [dict keys [tap_latencies]] {
    pad_group [list lindex $tap_nets $tap] [list tap_mean $tap] $latest "tap $tap registers, again"
  }
  foreach tap [dict keys [tap_latencies]] {
    set loads [lmap net [tap_chain $tap] {input_loads $net}]
    puts [format "clock_tree: tap %d at %.3f ns, chain loads %s" $tap [tap_mean $tap] $loads]
  }
}

# Pad each SRAM to its target
dict for {macro entry} $macro_pins {
  set pins [lrange $entry 1 end]
  pad_group [list [lindex $pins 0] getNet] [list macro_mean $pins] [macro_target $macro] [$macro getName]
}

# Legalize the delay buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3
puts "clock_tree: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Rebuild the fanout of multiplier operands
# Placement and repair drive a wide operand, such as a Parker reciprocal bit that feeds a row of partial
# products, through chains of the smallest buffers and inverters, which cost up to 1.5 ns at the slow
# corner. For each register that the grade names, whose output reaches at least operand_least loads
# through two or more levels of buffers or inverters, those cells go. The loads that took the inverted
# value hang on one new inverter, and the loads of each polarity are split in halves across their longer
# spread until no group holds more than eight, each group behind one buffer at its centre. The register
# takes the stronger size. The timing repair below then sees the rebuilt trees.
set operand_least 12
proc operand_tree {net inverted depth} {
  set leaves {}
  set cells {}
  set deepest $depth
  set ports [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master - kind]} {
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      set flip [expr {$kind eq "inv" ? !$inverted : $inverted}]
      lassign [operand_tree [$output getNet] $flip [expr {$depth + 1}]] below_leaves below_cells below_depth below_ports
      lappend leaves {*}$below_leaves
      lappend cells $inst {*}$below_cells
      set deepest [expr {max($deepest, $below_depth)}]
      incr ports $below_ports
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  list $leaves $cells $deepest $ports
}
proc average {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  expr {$sum / [llength $values]}
}
proc split_loads {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {pin_x $iterm}]
  set ys [lmap iterm $iterms {pin_y $iterm}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "pin_x" : "pin_y"}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [$axis $iterm]}]]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]] \
    [split_loads [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]
}

# Put one buffer at the centre of each group of a net's loads
proc buffer_groups {net iterms} {
  set groups [split_loads $iterms]
  foreach group $groups {
    set x [average [lmap iterm $group {pin_x $iterm}]]
    set y [average [lmap iterm $group {pin_y $iterm}]]
    set name operand_[incr ::operand_index]
    insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name ${name}_net -location [list $x $y] \
      -load_pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  }
  llength $groups
}
set rebuilt 0
set operand_index 0
foreach pattern [grade_setting clock_tree operand_registers] {
  set registers [get_cells -quiet -filter "is_sequential" $pattern]
  if {![llength $registers]} {
    error "clock_tree: no register matches $pattern"
  }
  foreach register $registers {
    set inst [sta::sta_to_db_inst $register]
    set net [[$inst findITerm Q] getNet]
    lassign [operand_tree $net 0 0] leaves cells depth ports
    if {[llength $leaves] < $operand_least || $depth < 2 || $ports} {
      continue
    }

    # Take the old tree apart
    set direct {}
    set inverted {}
    foreach leaf $leaves {
      lassign $leaf iterm flip
      $iterm disconnect
      if {$flip} {
        lappend inverted $iterm
      } else {
        lappend direct $iterm
      }
    }
    foreach cell $cells {
      set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set output_net [$output getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
    }
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      $inst swapMaster [$db findMaster sg13g2_sdfrbpq_2]
    }

    # Hang the inverted loads on one inverter at their centre
    set added 0
    if {[llength $inverted]} {
      set name operand_[incr operand_index]
      set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] $name]
      $inverter setLocation [expr {round([average [lmap iterm $inverted {pin_x $iterm}]] * $dbu)}] \
        [expr {round([average [lmap iterm $inverted {pin_y $iterm}]] * $dbu)}]
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $net
      set inverted_net [odb::dbNet_create $block ${name}_net]
      [$inverter findITerm Y] connect $inverted_net
      foreach iterm $inverted {
        $iterm connect $inverted_net
      }
      if {[llength $inverted] > 8} {
        incr added [buffer_groups $inverted_net $inverted]
      }
      incr added
    }

    # Join the direct loads, behind buffers where the register would drive more than eight
    foreach iterm $direct {
      $iterm connect $net
    }
    if {[llength $direct] + [llength $inverted] > 0 && [llength $direct] + ([llength $inverted] > 0) > 8} {
      incr added [buffer_groups $net $direct]
    }
    puts [format "clock_tree: operand %s, %d loads (%d inverted), %d cells in %d levels replaced by %d" \
      [$inst getName] [llength $leaves] [llength $inverted] [llength $cells] $depth $added]
    incr rebuilt
  }
}
puts "clock_tree: $rebuilt operand fanouts rebuilt"
estimate_parasitics -placement

# Repair setup and hold at both corners
# The SRAM data inputs have the tightest hold at the fast corner, so hold is repaired with a margin.
repair_timing -setup_margin 0.0 -hold_margin [grade_setting repair hold_margin] {*}[hold_options] {*}[logic_options]
detailed_placement
check_placement
global_connect

# Report the repaired tree
estimate_parasitics -placement
report_clock_skew -digits 3
puts "clock_tree: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
write_stage 10_clock_tree
