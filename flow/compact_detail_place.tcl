# Detailed placement with spare groups
source [file dirname [info script]]/load.tcl
set scripts [file normalize [file dirname [info script]]/../scripts]
read_stage 7_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Plan the groups on the global placement
set spares $build/spares
file mkdir $spares
write_def $spares/7_stitch.def
set lefs [list $platform/lef/sg13g2_stdcell.lef]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lefs [kit_view lef [[$inst getMaster] getName].lef]
  }
}
set plan $spares/groups.tsv
file delete $plan
# The grade's options come first, and SPARE_PLAN_OPTIONS passes extra ones, such as --density-limit
set options [grade_setting detail spare_options]
if {[info exists ::env(SPARE_PLAN_OPTIONS)]} {
  lappend options {*}$::env(SPARE_PLAN_OPTIONS)
}
if {[catch {exec python3 $scripts/compact_spare_plan.py --def $spares/7_stitch.def --lef {*}[lsort -unique $lefs] \
               --out $plan {*}$options >@ stdout 2>@ stderr}]} {
  error "spare: the spare plan failed, so the stage stops"
}

# Read the plan
set groups {}
set cells {}
set handle [open $plan]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    group { lappend groups [lindex $fields 1] }
    cell { lappend cells [lrange $fields 1 end] }
  }
}
close $handle
if {[llength $groups] == 0 || [llength $cells] == 0} {
  error "spare: no groups or cells in $plan"
}
puts "spare: [llength $groups] groups, [llength $cells] cells planned"

# Place the spares and ties
set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90}
set added {}
set area 0
foreach cell $cells {
  lassign $cell group name master_name x y orient ties
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spare: could not create $name"
  }
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend added $inst
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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
    set net [$block findNet ${tie_cell}_net]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${tie_cell}_net]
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
puts "spare: [llength $added] cells placed and fixed, [llength $tie_nets] tie nets"

# Connect the supplies and keep repair off the spares
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Note where each function cell stands, and whether on a blocked site
set blocked {}
foreach box [concat [lmap blockage [$block getBlockages] {$blockage getBBox}] \
               [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]] {
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set start {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach rectangle $blocked {
    lassign $rectangle x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  lappend start [list $inst $x $y $inside]
}

# Legalize
detailed_placement
optimize_mirroring
check_placement
global_connect

# Check that the spares kept their sites
foreach cell $cells {
  lassign $cell group name master_name x y orient ties
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne [dict get $orients $orient]
      || ![$inst isFixed]} {
    error "spare: $name left its planned site ($x $y) $orient"
  }
}

# Measure how far legalization moved the function cells
set total 0
set far 0
set largest {0 0}
set farthest {none none}
foreach entry $start {
  lassign $entry inst x y inside
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  if {$distance > 10} {
    incr far
  }
  if {$distance > [lindex $largest $inside]} {
    lset largest $inside $distance
    lset farthest $inside [$inst getName]
  }
}
puts [format "spare: %d groups, %d cells and %.0f um2 added" [llength $groups] [llength $added] $area]
puts [format "spare: function cells moved %.2f um on average, %d of %d by more than 10 um" \
        [expr {$total / [llength $start]}] $far [llength $start]]
puts [format "spare: largest move %.1f um (%s) of a cell that started on a free site, %.1f um (%s) of one in a macro or blockage" \
        [lindex $largest 0] [lindex $farthest 0] [lindex $largest 1] [lindex $farthest 1]]

# Save for the next stages, sign-off's early checks and the picture
write_stage 8_detail
write_def $build/8_detail.def
