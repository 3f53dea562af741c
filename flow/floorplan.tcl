# Floorplan
source [file dirname [info script]]/load.tcl
read_stage 2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each tied pin its own tie cell
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Find macros by name
# The masters differ between releases, so each macro is found by its instance name alone.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}
set ring_even_lo [find_macro *ring_even_lo*]
set ring_even_hi [find_macro *ring_even_hi*]
set ring_odd_lo [find_macro *ring_odd_lo*]
set ring_odd_hi [find_macro *ring_odd_hi*]
set weight_lo [find_macro *weight_lo*]
set weight_hi [find_macro *weight_hi*]
set geometry [find_macro *geometry*]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Outline parameters
# The core is sized once for the starting utilization and never grows. The margins are a whole row and
# whole sites, so that rows and cell pins stay on the routing grid.
set aspect 4.0
set row_height 3.78
set site_width 0.48
set margin_x [expr {9 * $site_width}]
set margin_y $row_height
set halo 10.0

# Frozen outline
# The outline of each release was sized once for 52% and never grows: 225 rows of 7,132 sites, a die of
# 3,432.24 x 858.06 um, for releases 1.0 to 1.5, and 263 rows of 8,329 sites, a die of 4,006.80 x
# 1,001.70 um, for the wide derivative. A netlist that no longer fits stops the flow instead of moving the
# outline.
set rows [grade_setting floorplan rows]
set sites [grade_setting floorplan sites]
lassign [grade_setting floorplan utilization_band] least_utilization most_utilization
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$aspect * $die_height}]
set ratio [expr {($cell_area + $macro_area) / ($sites * $site_width * $core_height)}]
if {$ratio > $most_utilization || $ratio < $least_utilization} {
  error [format "floorplan: utilization %.2f%% lies outside the frozen outline's %.1f%% to %.1f%%" \
    [expr {100 * $ratio}] [expr {100 * $least_utilization}] [expr {100 * $most_utilization}]]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows, utilization %.2f%%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows [expr {100 * $ratio}]]

# Die, core and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# Routing tracks
# Pitches of 0.48 in x and 0.42 in y match the cells' pin grid on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro sizes
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [size_of $ring_even_lo] ring_width ring_height
lassign [size_of $weight_lo] weight_width weight_height
lassign [size_of $geometry] geometry_width geometry_height

# Column positions
# The west zone holds the wider of the geometry table and the low weight buffer and two halos before the
# ring stack, and the east zone mirrors it. The lo and hi ring stacks frame the centre channel, which takes
# what is left of the width.
proc snap {value} {
  expr {round($value / 0.48) * 0.48}
}
set lo_x [snap [expr {$core_x0 + max($geometry_width, $weight_width) + 2 * $halo}]]
set channel [expr {($core_x1 - $core_x0) - 2 * ($lo_x - $core_x0) - 2 * $ring_width}]
set hi_x [snap [expr {$lo_x + $ring_width + $channel}]]
set weight_lo_x [snap [expr {$lo_x - 2 * $halo - $weight_width}]]
set weight_hi_x [snap [expr {$hi_x + $ring_width + 2 * $halo}]]

# Keep the high weight buffer inside the core
# Where it is the widest macro of the west zone, rounding can push it past the core's east edge.
set weight_hi_x [expr {min($weight_hi_x, floor(($core_x1 - $weight_width) / 0.48 + 1e-6) * 0.48)}]
puts [format "floorplan: centre channel %.1f um wide" [expr {$hi_x - $lo_x - $ring_width}]]
if {$channel < 100} {
  error "floorplan: centre channel of $channel um is too narrow"
}

# North row, pins facing south
set north_ring_y [expr {$core_y1 - $ring_height}]
set north_weight_y [expr {$core_y1 - $weight_height}]
place_macro -macro_name [$weight_lo getName] -location [list $weight_lo_x $north_weight_y] -orientation R0 -exact
place_macro -macro_name [$ring_even_lo getName] -location [list $lo_x $north_ring_y] -orientation R0 -exact
place_macro -macro_name [$ring_even_hi getName] -location [list $hi_x $north_ring_y] -orientation R0 -exact
place_macro -macro_name [$weight_hi getName] -location [list $weight_hi_x $north_weight_y] -orientation R0 -exact

# South row, mirrored so that pins face north
place_macro -macro_name [$geometry getName] -location [list $core_x0 $core_y0] -orientation MX -exact
place_macro -macro_name [$ring_odd_lo getName] -location [list $lo_x $core_y0] -orientation MX -exact
place_macro -macro_name [$ring_odd_hi getName] -location [list $hi_x $core_y0] -orientation MX -exact

# Macro keep-outs
# Each macro gets a hard placement blockage of one halo on every side inside the core.
foreach inst [list $weight_lo $ring_even_lo $ring_even_hi $weight_hi $geometry $ring_odd_lo $ring_odd_hi] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}]
  set y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $halo)}]
  set x1 [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}]
  set y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
  puts [format "floorplan: %-40s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Cut the rows around the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Signal layers
set_routing_layers -signal Metal2-Metal5

# Record the outline
set report [open $build/3_floorplan.outline w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * $ratio}]]
close $report
write_stage 3_floorplan
