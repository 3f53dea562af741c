# Cell census of the floorplan zones

set halo 10.0

# Read the views
source scripts/layout_views.tcl

# Find a macro's box in microns
proc macro_box {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "zone_census: no macro $name"
  }
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Count the cells whose centre lies in each zone
foreach path [split $::env(CENSUS_DEFS) " "] {
  puts "zone_census: reading $path"
  set block [read_layout $path]
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]
  lassign [macro_box $block u_ring.u_ring_odd_hi.u_macro] - - odd_hi_x1 odd_hi_y1
  lassign [macro_box $block u_ring.u_ring_even_hi.u_macro] - even_hi_y0 - -
  set zones [dict create \
    south_east_corner [list [expr {$odd_hi_x1 + $halo}] $core_y0 $core_x1 [expr {$odd_hi_y1 + $halo}]] \
    centre_band [list $core_x0 [expr {$odd_hi_y1 + $halo}] $core_x1 [expr {$even_hi_y0 - $halo}]]]
  dict for {zone box} $zones {
    lassign $box x0 y0 x1 y1
    set logic 0
    set logic_area 0.0
    set fill 0
    set fill_area 0.0
    set east_most $x0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set cell_box [$inst getBBox]
      set x [microns [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]]
      set y [microns [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]]
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        incr fill
        set fill_area [expr {$fill_area + $area}]
      } else {
        incr logic
        set logic_area [expr {$logic_area + $area}]
        set east_most [expr {max($east_most, [microns [$cell_box xMax]])}]
      }
    }
    set zone_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "zone_census: %s %s x %.2f..%.2f y %.2f..%.2f um, %.0f um2: %d cells of %.0f um2 (%.2f%%) up to x %.2f um, %d fill cells of %.0f um2 (%.2f%%)" \
      [file tail $path] $zone $x0 $x1 $y0 $y1 $zone_area $logic $logic_area [expr {100.0 * $logic_area / $zone_area}] $east_most \
      $fill $fill_area [expr {100.0 * $fill_area / $zone_area}]]
  }
}
