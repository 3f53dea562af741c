# Clock tree reports
source [file dirname [info script]]/load.tcl

# Choose the stage
# FLOW_REPORT_STAGE names the database, the clock tree stage by default.
set stage 10_clock_tree
if {[info exists ::env(FLOW_REPORT_STAGE)]} {
  set stage $::env(FLOW_REPORT_STAGE)
}
set ::clock_tree_built 1
read_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Choose the parasitics of the stage
# FLOW_PARASITICS is placement (the default), global for global routes or extracted for detailed routes.
set parasitics placement
if {[info exists ::env(FLOW_PARASITICS)]} {
  set parasitics $::env(FLOW_PARASITICS)
}
switch $parasitics {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  extracted { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
  default { error "clock_reports: unknown parasitics $parasitics" }
}

# Late arrival of the rising clock at a pin in one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text "report_arrival -scene $corner -digits 4 $pin"
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "clock_reports: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Sort the clock sinks
# Spare flip-flops of release 1.4 have their clock tied off, so they are left out
set register_pins [get_pins -of_objects [get_cells -filter "is_sequential && ref_name !~ RM_IHPSG13_* && full_name !~ spare_*"] -filter "is_register_clock"]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name =~ *_CLK && lib_pin_name !~ *BIST*"]
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == CLK"]
set clock_buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}

# Latency, spread and SRAM offset at each corner
set summary [open $reports/${stage}_clock.rpt w]
puts $summary "# Clock tree of $stage with $parasitics parasitics: latency from the clk pin, late rising arrival, in ns"
puts $summary [format "registers %d" [llength $register_pins]]
puts $summary [format "sram_clock_pins %d" [llength $macro_pins]]
puts $summary [format "clock_gates %d" [llength $gate_pins]]
puts $summary [format "clock_buffers %d" $clock_buffers]
foreach corner {slow fast} {
  set latencies {}
  foreach pin $register_pins {
    lappend latencies [clock_arrival $pin $corner]
  }
  set latencies [lsort -real $latencies]
  set sum 0.0
  foreach value $latencies {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $latencies]}]
  set low [lindex $latencies 0]
  set high [lindex $latencies end]
  puts "clock_reports: $corner registers [format {%.3f to %.3f ns, mean %.3f}  $low $high $mean]"
  puts $summary [format "%s_register_latency_min %.3f" $corner $low]
  puts $summary [format "%s_register_latency_mean %.3f" $corner $mean]
  puts $summary [format "%s_register_latency_max %.3f" $corner $high]
  puts $summary [format "%s_register_skew %.3f" $corner [expr {$high - $low}]]
  set macro_low 1e9
  set macro_high -1e9
  foreach pin $macro_pins {
    set value [clock_arrival $pin $corner]
    set macro_low [expr {min($macro_low, $value)}]
    set macro_high [expr {max($macro_high, $value)}]
    puts $summary [format "%s_sram %-40s %.3f (%+.3f from the register mean)" $corner [get_full_name $pin] $value [expr {$value - $mean}]]
  }
  puts $summary [format "%s_sram_latency_min %.3f" $corner $macro_low]
  puts $summary [format "%s_sram_latency_max %.3f" $corner $macro_high]
}

# Registers on port paths
# Each register that captures from an input port or launches to an output port, with its clock arrival at
# each corner. Sign-off's port skew counts the registers of one level; this counts every one.
set port_registers {}
foreach port [get_ports {s_axis_t* m_axis_t* rst_n status_*}] {
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths -path_delay max -scenes slow $option $port -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    set inst [get_property $pin instance]
    if {[get_property $inst is_sequential] && ![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
      dict set port_registers [get_full_name $inst] $inst
    }
  }
}
if {![dict size $port_registers]} {
  error "clock_reports: no register on a port path"
}
puts $summary [format "port_registers %d" [dict size $port_registers]]
foreach corner {slow fast} {
  set latencies {}
  dict for {name inst} $port_registers {
    lappend latencies [clock_arrival [get_pins -of_objects $inst -filter "is_register_clock"] $corner]
  }
  set latencies [lsort -real $latencies]
  set sum 0.0
  foreach value $latencies {
    set sum [expr {$sum + $value}]
  }
  puts $summary [format "%s_port_register_latency_min %.3f" $corner [lindex $latencies 0]]
  puts $summary [format "%s_port_register_latency_mean %.3f" $corner [expr {$sum / [llength $latencies]}]]
  puts $summary [format "%s_port_register_latency_max %.3f" $corner [lindex $latencies end]]
  puts $summary [format "%s_port_register_skew %.3f" $corner [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}

# Slew at the clock pins, the worst over the corners
# The constraints set no clock slew limit, so this is a figure to read, not a check.
set worst_slew 0.0
set worst_pin ""
foreach pin [concat $register_pins $macro_pins $gate_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $summary [format "clock_pin_slew_max %.3f %s" $worst_slew $worst_pin]

# Skew as the timer counts it, with CRPR
puts $summary ""
with_output_to_variable text { report_clock_skew -digits 3 }
puts $summary $text
close $summary

# Ring read paths into their capture registers
set ring_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_* && full_name =~ *ring_*"] -filter "direction == output"]
report_checks -path_delay max -scenes slow -through $ring_outputs -group_path_count 1 -format full_clock_expanded -digits 3 > $reports/${stage}_ring_read.rpt

# Enable reach of advance at the slow corner, with OCV
# The output stage registers the advance enable as advance_q at the south port.
set advance [get_cells -filter "is_sequential" *outbuf*advance_q*]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
set macro_enables [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_MEN || lib_pin_name == B_MEN"]
proc pin_place {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set origin [pin_place [get_pins -of_objects $advance -filter "lib_pin_name == Q"]]
set table [open $reports/${stage}_advance_reach.rpt w]
puts $table "# Slack at the slow corner with OCV from [get_full_name $advance] to each clock gate and SRAM enable, $stage, $parasitics parasitics"
puts $table [format "%-60s %10s %10s" endpoint reach_um slack_ns]
set worst 1e9
set count 0
foreach pin [concat $gate_enables $macro_enables] {
  set place [pin_place $pin]
  set reach [expr {(abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) / double($dbu)}]
  set path [find_timing_paths -from $advance -to $pin -path_delay max -scenes slow -group_path_count 1]
  if {![llength $path]} {
    error "clock_reports: no timed path from advance to [get_full_name $pin]"
  }
  set slack [get_property [lindex $path 0] slack]
  set worst [expr {min($worst, $slack)}]
  incr count
  puts $table [format "%-60s %10.1f %10.3f" [get_full_name $pin] $reach $slack]
}
puts $table [format "endpoints %d, worst slack %.3f ns" $count $worst]
close $table
report_checks -path_delay max -scenes slow -from $advance -to [concat $gate_enables $macro_enables] -group_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_advance.rpt
puts [format "clock_reports: %d enables of advance, worst slack %.3f ns" $count $worst]
puts "clock_reports: written to $reports"
