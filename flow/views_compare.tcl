# Timing model against flat timing
source flow/views_kit.tcl

# Stop at the first fault
proc fail {message} {
  puts "views_compare: FAIL $message"
  exit 1
}

# Read the settings
foreach name {VIEWS_DIR COMPARE_SIDE COMPARE_OUT THREADS} {
  if {![info exists ::env($name)]} {
    fail "environment variable $name is not set"
  }
}
set views $::env(VIEWS_DIR)
set side $::env(COMPARE_SIDE)
set out $::env(COMPARE_OUT)
set out_dir [file dirname [file normalize $out]]
if {$side ni {flat model}} {
  fail "COMPARE_SIDE is $side, not flat or model"
}
file mkdir $out_dir
file delete -force $out
set_thread_count $::env(THREADS)

# Pick the corner's kit views
# The SRAMs have no fast view at -40 C, so the fast corner takes their -55 C view, as the timing views do.
set corner slow
if {[info exists ::env(COMPARE_CORNER)] && $::env(COMPARE_CORNER) ne ""} {
  set corner $::env(COMPARE_CORNER)
}
switch $corner {
  slow {
    set cell_suffix slow_1p08V_125C
    set macro_suffix slow_1p08V_125C
  }
  typ {
    set cell_suffix typ_1p20V_25C
    set macro_suffix typ_1p20V_25C
  }
  fast {
    set cell_suffix fast_1p32V_m40C
    set macro_suffix fast_1p32V_m55C
  }
  default {
    fail "COMPARE_CORNER is $corner, not slow, typ or fast"
  }
}

# Find a view of the block
proc block_view {name} {
  set path $::views/$name
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

# Read the block flat on the corner's cells
if {$side eq "flat"} {
  read_kit_abstracts
  read_corner_liberty $cell_suffix $macro_suffix
  set spef [block_view tabby_pwu_$corner.spef]
  puts "views_compare: reading [block_view tabby_pwu.v] with $spef"
  read_verilog [block_view tabby_pwu.v]
  link_design tabby_pwu
  read_spef $spef
}

# Read the model under a wrapper
# The wrapper brings every pin of the model out to a port of the same name, so the block's own
# constraints apply to it unchanged.
if {$side eq "model"} {
  read_lef [kit_view lef sg13g2_tech.lef]
  read_lef [block_view tabby_pwu.lef]
  set model tabby_pwu_$corner
  puts "views_compare: reading [block_view $model.lib]"
  read_liberty [block_view $model.lib]
  set cell [get_lib_cells -quiet $model/tabby_pwu]
  if {$cell eq ""} {
    fail "$model.lib has no cell tabby_pwu in library $model"
  }
  set bits {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name - base index]} {
      dict lappend bits $base $index
      dict set directions $base [get_property $pin direction]
    } elseif {[regexp {^\w+$} $name]} {
      dict set directions $name [get_property $pin direction]
    } else {
      fail "model pin $name has an unexpected name"
    }
  }
  set declarations {}
  set connections {}
  foreach name [lsort [dict keys $directions]] {
    set direction [dict get $directions $name]
    if {$direction ni {input output}} {
      fail "model pin $name has direction $direction"
    }
    if {[dict exists $bits $name]} {
      set indices [lsort -integer [dict get $bits $name]]
      lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend connections "    .$name\($name\)"
  }
  set wrapper $out_dir/compare_top.v
  set target [open $wrapper w]
  puts $target "module compare_top ([join [lsort [dict keys $directions]] {, }]);"
  puts $target [join $declarations "\n"]
  puts $target "  tabby_pwu u_block ("
  puts $target [join $connections ",\n"]
  puts $target "  );"
  puts $target "endmodule"
  close $target
  puts "views_compare: wrote $wrapper with [llength $connections] ports"
  read_verilog $wrapper
  link_design compare_top
}

# Apply the block's constraints
# The models were written in the flow's mode with the tree built, so the mode is cleared and the
# tree flag set as they were then. A constraint that matches nothing stops the run.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set sdc [block_view tabby_pwu_views.sdc]
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|matches no|no objects}]
if {[llength $unmatched]} {
  fail "[llength $unmatched] constraints match nothing: [lindex $unmatched 0]"
}
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  fail "$sdc creates no clock clk"
}
set period [get_property $clock period]
puts "views_compare: $side side constrained by [file tail $sdc], clk $period ns, propagated [get_property $clock is_propagated]"

# Check the compared ports
set compared_inputs {s_axis_tvalid s_axis_tdata[0] s_axis_tdata[63] s_axis_tuser[1] m_axis_tready rst_n scan_en scan_in[0]}
set compared_outputs {s_axis_tready m_axis_tvalid m_axis_tdata[0] m_axis_tdata[63] status_busy status_error scan_out[0]}
foreach name [concat $compared_inputs $compared_outputs] {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_full_name $port] ne $name} {
    fail "no port $name"
  }
}

# Time the ports from the clk pin
# Zero port delays against clk, with no reference pin, leave the block's own share of the cycle.
set_input_delay 0 -clock clk [get_ports $compared_inputs]
set_output_delay 0 -clock clk [get_ports $compared_outputs]

# List the settings in force
set settings $out_dir/compare_$side.sdc
write_sdc $settings
set source [open $settings]
set in_force {}
set port_settings {}
while {[gets $source line] >= 0} {
  if {[regexp {^((?:set_load|set_driving_cell|set_input_transition) .*)\[get_ports \{(\S+)\}\]$} $line - setting port]} {
    if {$port in $compared_inputs || $port in $compared_outputs} {
      dict lappend port_settings $setting $port
    }
  } elseif {[regexp {^(set_timing_derate|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_clock_latency)} $line]} {
    lappend in_force $line
  }
}
close $source
dict for {setting ports} $port_settings {
  lappend in_force "$setting\[get_ports {$ports}\]"
}
foreach line [lsort -unique $in_force] {
  puts "views_compare: in force on the $side side: $line"
}

# Read one path of report_checks -format full
# Every line must be known, so that a change of report layout fails here instead of giving a wrong figure.
proc path_figures {text what} {
  set figures {}
  set section launch
  set paths 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""
        || [regexp {^\s*-+$} $line]
        || [regexp {^\s*Delay\s+Time\s+Description$} $line]
        || [regexp {^\s+\(.*\)$} $line]
        || [regexp {^(Endpoint|Path Group|Path Type|Corner|Scene): } $line]} {
      continue
    }
    if {[regexp {^Startpoint: } $line]} {
      incr paths
      continue
    }
    if {[regexp {^No paths found\.$} $line]} {
      fail "no path $what"
    }
    if {![regexp {^\s*(-?[0-9]+\.[0-9]+)?\s+(-?[0-9]+\.[0-9]+)\s+(?:[\^v] )?\s*(\S.*)$} $line - delay time description]} {
      fail "unparsed report line for $what: '$line'"
    }
    switch -regexp -matchvar match -- $description {
      {^clock \S+ \((rise|fall) edge\)$} {
        dict set figures ${section}_edge $time
        dict set figures ${section}_edge_sense [lindex $match 1]
      }
      {^clock network delay \((propagated|ideal)\)$} {
        dict set figures ${section}_latency $delay
      }
      {^(input|output) external delay$} {
        dict set figures external_delay $delay
      }
      {^data arrival time$} {
        if {![dict exists $figures arrival]} {
          dict set figures arrival $time
        }
        set section capture
      }
      {^library (setup|hold) time$} {
        dict set figures check $delay
      }
      {^slack \((MET|VIOLATED)\)$} {
        dict set figures slack $time
      }
      {^clock uncertainty$} -
      {^clock reconvergence pessimism$} -
      {^data required time$} -
      {^\S+ \([^)]+\)$} {
        continue
      }
      default {
        fail "unparsed report line for $what: '$line'"
      }
    }
  }
  if {$paths != 1} {
    fail "$paths paths reported $what"
  }
  foreach key {launch_edge launch_latency arrival capture_edge slack} {
    if {![dict exists $figures $key]} {
      fail "no $key in the path $what"
    }
  }
  return $figures
}

# Report the worst path of one port
# Take the report through the logger, since with_output_to_variable comes back empty in openroad.
proc worst_path {port direction delay_type} {
  set what "[expr {$direction eq "input" ? "from" : "to"}] $port ($delay_type)"
  set pins [get_ports $port]
  utl::redirectStringBegin
  if {$direction eq "input"} {
    report_checks -from $pins -path_delay $delay_type -format full -digits 4
  } else {
    report_checks -to $pins -path_delay $delay_type -format full -digits 4
  }
  set text [utl::redirectStringEnd]
  set figures [path_figures $text $what]
  if {[dict get $figures launch_edge] != 0.0 || [dict get $figures launch_edge_sense] ne "rise"} {
    fail "path $what launches at [dict get $figures launch_edge] ns on a [dict get $figures launch_edge_sense] edge"
  }
  set capture [expr {$delay_type eq "max" ? $::period : 0.0}]
  if {abs([dict get $figures capture_edge] - $capture) > 0.0005 || [dict get $figures capture_edge_sense] ne "rise"} {
    fail "path $what is captured at [dict get $figures capture_edge] ns, not at $capture ns on a rise edge"
  }
  foreach key [expr {$direction eq "input" ? {external_delay check} : {external_delay}}] {
    if {![dict exists $figures $key]} {
      fail "no $key in the path $what"
    }
  }
  if {[dict get $figures external_delay] != 0.0} {
    fail "path $what has a port delay of [dict get $figures external_delay] ns"
  }
  return $figures
}

# Collect the figures of each port
set rows {}
foreach port [concat $compared_inputs $compared_outputs] {
  set direction [get_property [get_ports $port] direction]
  set late [worst_path $port $direction max]
  set early [worst_path $port $direction min]
  if {$direction eq "input"} {
    # Hold is the time the port must stay stable after the clk pin's edge, so a negative figure lets it
    # change before that edge. With a zero input delay it is the hold slack with its sign turned.
    set values [list setup [expr {$period - [dict get $late slack]}] hold [expr {-[dict get $early slack]}]]
    if {$side eq "flat"} {
      lappend values input_to_register [dict get $late arrival]
      lappend values capture_clock_latency [dict get $late capture_latency]
      lappend values register_setup_time [expr {-[dict get $late check]}]
    }
  } else {
    set values [list clock_to_output [dict get $late arrival] clock_to_output_min [dict get $early arrival]]
    if {$side eq "flat"} {
      lappend values launch_clock_latency [dict get $late launch_latency]
      lappend values register_to_output [expr {[dict get $late arrival] - [dict get $late launch_latency]}]
    }
  }
  foreach {figure value} $values {
    lappend rows [join [list $side $port $direction $figure [format %.4f $value]] "\t"]
  }
  puts [format "views_compare: %s %s %s" $side $port [join [lmap {figure value} $values {format "%s %.3f" $figure $value}] ", "]]
}

# Write the figures
set target [open $out w]
puts $target "# [file tail $sdc] on the $side side, port delays 0 against clk"
foreach line [lsort -unique $in_force] {
  puts $target "# $line"
}
puts $target [join {side port direction figure value_ns} "\t"]
puts $target [join $rows "\n"]
close $target
puts "views_compare: wrote [llength $rows] rows to $out"
