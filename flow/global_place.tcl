# Global placement
source [file dirname [info script]]/load.tcl
read_stage 5_grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record utilization at the start
# Standard-cell and macro area over the core, on the scan-replaced netlist, before placement adds buffers.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set start_utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "global_place: utilization at start %.2f%% (%.0f of %.0f um2)" $start_utilization $cell_area $core_area]
set report [open $build/6_global.utilization w]
puts $report [format "utilization_pct %.2f" $start_utilization]
puts $report [format "area_um2 %.1f" $cell_area]
puts $report [format "core_area_um2 %.1f" $core_area]
close $report

# Place
# The density target keeps related logic close in a core that is mostly free of cells.
global_placement -timing_driven -density 0.60

# Report placement timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
write_stage 6_global
write_def $build/6_global.def
write_verilog $build/6_global.v
