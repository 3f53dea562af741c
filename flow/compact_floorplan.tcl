# Floorplan of the compact derivative
source [file dirname [info script]]/load.tcl
read_stage 2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each tied pin its own tie cell
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Find macros by master and name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}
set ring RM_IHPSG13_2P_512x32_c2_bm_bist
set ring_even_lo [find_macro $ring *ring_even_lo*]
set ring_even_hi [find_macro $ring *ring_even_hi*]
set ring_odd_lo [find_macro $ring *ring_odd_lo*]
set ring_odd_hi [find_macro $ring *ring_odd_hi*]
set weight_lo [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *weight_lo*]
set weight_hi [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *weight_hi*]
set geometry [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *geometry*]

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

# Outline
# The derivative keeps the channel's height of 858.06 um (225 rows) and takes at most 80% of the strip of
# releases 1.0 to 1.5, 2,356,054 um2. Margins are a whole row and nine sites, as in the full strip, so 5,702
# sites give a die of 2,745.60 x 858.06 um. A netlist above the planned utilization stops the flow instead
# of moving the outline.
set row_height 3.78
set site_width 0.48
set margin_x [expr {9 * $site_width}]
set margin_y $row_height
set halo 10.0
set rows 225
set sites 5702
set planned_utilization 0.66
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$sites * $site_width + 2 * $margin_x}]
if {$die_width * $die_height > 2356054.0 || $die_height > 858.06} {
  error [format "floorplan: die %.2f x %.2f um exceeds the derivative's outline" $die_width $die_height]
}
set ratio [expr {($cell_area + $macro_area) / ($sites * $site_width * $core_height)}]
if {$ratio > $planned_utilization} {
  error [format "floorplan: utilization %.2f%% exceeds the planned %.0f%%" [expr {100 * $ratio}] [expr {100 * $planned_utilization}]]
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
proc snap {value} {
  expr {floor($value / 0.48 + 1e-6) * 0.48}
}
proc on_row {value} {
  expr {3.78 + ceil(($value - 3.78) / 3.78 - 1e-6) * 3.78}
}

# West column
# The geometry table and both weight buffers stack at the west end. The geometry table's pins face north and
# the low weight buffer's face south, across the Parker channel, and the high weight buffer turns its back
# to the low one with pins facing north into the north-west zone.
set parker_channel 132.0
set geometry_y $core_y0
set weight_lo_y [on_row [expr {$geometry_y + $geometry_height + 2 * $halo + $parker_channel}]]
set weight_hi_y [on_row [expr {$weight_lo_y + $weight_height + 2 * $halo}]]
place_macro -macro_name [$geometry getName] -location [list $core_x0 $geometry_y] -orientation MX -exact
place_macro -macro_name [$weight_lo getName] -location [list $core_x0 $weight_lo_y] -orientation R0 -exact
place_macro -macro_name [$weight_hi getName] -location [list $core_x0 $weight_hi_y] -orientation MX -exact

# Ring stacks
# The lo stack stands one double halo east of the west column and the hi stack against the east core edge.
# The centre channel between them takes what is left of the width.
set lo_x [expr {ceil(($core_x0 + $geometry_width + 2 * $halo) / 0.48 - 1e-6) * 0.48}]
set hi_x [snap [expr {$core_x1 - $ring_width}]]
set channel [expr {$hi_x - $lo_x - $ring_width}]
puts [format "floorplan: centre channel %.1f um wide" $channel]
if {$channel < 400} {
  error "floorplan: centre channel of $channel um is too narrow"
}
set north_ring_y [expr {$core_y1 - $ring_height}]
place_macro -macro_name [$ring_even_lo getName] -location [list $lo_x $north_ring_y] -orientation R0 -exact
place_macro -macro_name [$ring_even_hi getName] -location [list $hi_x $north_ring_y] -orientation R0 -exact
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
