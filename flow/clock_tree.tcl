# Clock tree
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
set macro_cell [$db findMaster sg13g2_buf_8]
set pad_index 0
set longest_hop 440.0
set least_group 16

# Find the band between the macro rows
# The trunk runs halfway between the top of the south row and the bottom of the north row.
set south_top 0.0
set north_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set south_top [expr {max($south_top, double([$box yMax]) / $dbu)}]
    } else {
      set north_bottom [expr {min($north_bottom, double([$box yMin]) / $dbu)}]
    }
  }
}
set trunk_y [expr {($south_top + $north_bottom) / 2}]
set tap_pitch [expr {($core_x1 - $core_x0) / $tap_count}]
puts [format "clock_tree: trunk at y %.1f um, %d taps %.1f um apart" $trunk_y $tap_count $tap_pitch]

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
proc add_run {name master x0 x1 y input_net} {
  set hops [expr {max(1, int(ceil(abs($x1 - $x0) / $::longest_hop)))}]
  set net $input_net
  for {set i 1} {$i <= $hops} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $hops}]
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

# Run the trunk from the pin to the middle of the strip
set pin_box [[[$block findBTerm clk] getBPins] getBBox]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set root_net [add_buffer clock_root $trunk_cell [expr {$core_x0 + 2.0}] $pin_y $clock_net]
set middle [expr {($core_x0 + $core_x1) / 2}]
set spine_net [add_run clock_spine $trunk_cell [expr {$core_x0 + 2.0}] $middle $trunk_y $root_net]

# Split the trunk into a balanced binary tree of taps
# The taps stand evenly along the band, one for each eighth of the strip. Each branch is a run of buffers
# of equal length on both sides, so every tap sees the same number of buffers and the same wire from the pin.
set level_nets [list $spine_net]
set level_xs [list $middle]
set span [expr {$core_x1 - $core_x0}]
set level 0
while {[llength $level_nets] < $tap_count} {
  incr level
  set offset [expr {$span / pow(2, $level + 1)}]
  set next_nets {}
  set next_xs {}
  foreach net $level_nets x $level_xs {
    foreach side {west east} sign {-1 1} {
      set branch_x [expr {$x + $sign * $offset}]
      lappend next_nets [add_run clock_branch_${level}_[llength $next_nets] $trunk_cell $x $branch_x $trunk_y $net]
      lappend next_xs $branch_x
    }
  }
  set level_nets $next_nets
  set level_xs $next_xs
}
set tap_nets {}
set index 0
foreach net $level_nets x $level_xs {
  set tap_net [add_buffer clock_tap_$index $trunk_cell $x $trunk_y $net]
  lappend tap_nets $tap_net
  puts [format "clock_tree: tap %d at x %.1f um" $index $x]
  incr index
}

# Tap of a point along the strip
proc tap_of {x} {
  expr {max(0, min($::tap_count - 1, int(($x - $::core_x0) / $::tap_pitch)))}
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
  set y [expr {$y < $trunk_y ? $y + 12.0 : $y - 12.0}]
  set tap [tap_of $x]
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
    set tap [tap_of [pin_x $iterm]]
    $iterm connect [lindex $tap_nets $tap]
    dict set register_tap $iterm $tap
    incr free_count
  }
}
puts "clock_tree: $free_count free registers on the taps"

# Hang large groups of free registers behind their own buffer
# With FLOW_FREE_TREES set to 1, each group of at least least_group free registers on one tap and one side
# of the trunk moves behind a buffer at the centre of its span, whose net the builder clusters with the
# gated nets, so that the tap's tree sees one sink in its place. Left on the tap net, such a group can take
# one leaf cell per register where the tree is balanced against deep gated branches: in release 1.3 the
# builder gave 130 free registers of tap 3, the input skid and the output register and skid entry among
# them, a leaf each.
set free_nets {}
if {[info exists ::env(FLOW_FREE_TREES)] && $::env(FLOW_FREE_TREES) eq "1"} {
  set free_groups {}
  dict for {iterm tap} $register_tap {
    set side [expr {[pin_y $iterm] < $trunk_y ? "south" : "north"}]
    dict lappend free_groups [list $tap $side] $iterm
  }
  dict for {key loads} $free_groups {
    lassign $key tap side
    if {[llength $loads] < $least_group} {
      continue
    }
    set x [expr {[tcl::mathfunc::min {*}[lmap load $loads {pin_x $load}]] / 2 + [tcl::mathfunc::max {*}[lmap load $loads {pin_x $load}]] / 2}]
    set y [expr {[tcl::mathfunc::min {*}[lmap load $loads {pin_y $load}]] / 2 + [tcl::mathfunc::max {*}[lmap load $loads {pin_y $load}]] / 2}]
    set free_net [add_buffer clock_free_${tap}_$side [$db findMaster sg13g2_buf_4] $x $y [lindex $tap_nets $tap]]
    foreach load $loads {
      $load disconnect
      $load connect $free_net
    }
    lappend free_nets $free_net
    puts [format "clock_tree: %-45s tap %d, %3d registers" clock_free_${tap}_$side $tap [llength $loads]]
  }
}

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
        dict lappend groups [tap_of [pin_x $load]] $load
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
clock_tree_synthesis -clk_nets [lmap net [concat $gated_nets $free_nets] {$net getName}] -sink_clustering_size 8 -no_timing {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -sink_clustering_size 8 -no_timing {*}$tree_options

# Join the SRAM buffers to their taps
# At 140 MHz they join ahead of the tap buffer, one buffer earlier, so that every SRAM can reach its lead.
# The low-power grade joins them there too, since its smaller tree can leave eight loads on a tap net.
set macro_feed [grade_setting clock_tree macro_feed]
set macro_index 0
dict for {macro entry} $macro_pins {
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
set sram_lead [grade_setting clock_tree sram_lead]
proc macro_mean {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  expr {$sum / [llength $pins]}
}
dict for {macro entry} $macro_pins {
  set pins [lrange $entry 1 end]
  pad_group [list [lindex $pins 0] getNet] [list macro_mean $pins] [expr {$latest - $sram_lead}] [$macro getName]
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
repair_timing -setup_margin 0.0 -hold_margin 0.08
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
