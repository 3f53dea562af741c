# Input setup paths of the final layout
source flow/views_kit.tcl

# Stop at the first fault
proc fail {message} {
  puts "trace_input: FAIL $message"
  exit 1
}

# Read the settings
foreach name {TRACE_LAYOUT TRACE_SDC TRACE_OUT TRACE_RELEASE THREADS} {
  if {![info exists ::env($name)]} {
    fail "environment variable $name is not set"
  }
}
set layout $::env(TRACE_LAYOUT)
set sdc $::env(TRACE_SDC)
set out $::env(TRACE_OUT)
set release $::env(TRACE_RELEASE)
set ports {s_axis_tvalid m_axis_tready}
if {[info exists ::env(TRACE_PORTS)]} {
  set ports $::env(TRACE_PORTS)
}
set path_count 5
foreach file [list $layout $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner and the layout
# One corner per session, as the timing views are written.
read_corner_liberty slow_1p08V_125C slow_1p08V_125C
puts "trace_input: reading $layout at the slow corner"
read_db $layout

# Extract the routed wires
# The capacitance is scaled by 1.12 at the slow corner, as for the slow timing view.
set spef $out/tabby_pwu_${release}_slow.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef.nominal
set source [open $spef.nominal]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
    puts $target "*C_UNIT 1.12 PF"
    set scaled 1
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $spef.nominal
if {!$scaled} {
  fail "no *C_UNIT 1 PF line in the extracted SPEF"
}
puts "trace_input: wrote $spef with capacitance unit 1.12 PF"

# Apply the views' constraints as the timing view does
# With no mode set the functional clock is used and scan_en stays free. TRACE_MODE sets a mode instead.
unset -nocomplain ::env(SIGNOFF_MODE)
if {[info exists ::env(TRACE_MODE)] && $::env(TRACE_MODE) ne ""} {
  set ::env(SIGNOFF_MODE) $::env(TRACE_MODE)
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set period [get_property [get_clocks clk] period]
puts "trace_input: release $release, [file tail $sdc] in the $mode mode, clk $period ns"

# Mean register arrival that the port budgets count from
set mean [mean_clock_arrival clk]
puts [format "trace_input: mean register arrival %.4f ns" $mean]

# Read the paths of report_checks -format full
# Every line must be known, so that a change of report layout fails here instead of giving a wrong figure.
proc read_paths {text what} {
  set paths {}
  set figures {}
  set section launch
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""
        || [regexp {^\s*-+$} $line]
        || [regexp {^\s*Delay\s+Time\s+Description$} $line]
        || [regexp {^\s+\(.*\)$} $line]
        || [regexp {^(Path Group|Path Type|Corner|Scene): } $line]} {
      continue
    }
    if {[regexp {^No paths found\.$} $line]} {
      fail "no path $what"
    }
    if {[regexp {^Startpoint: (\S+)} $line - start]} {
      if {[dict size $figures]} {
        lappend paths $figures
      }
      set figures [dict create startpoint $start cells {}]
      set section launch
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line - end]} {
      dict set figures endpoint $end
      continue
    }
    if {![regexp {^\s*(-?[0-9]+\.[0-9]+)?\s+(-?[0-9]+\.[0-9]+)\s+(?:[\^v] )?\s*(\S.*)$} $line - delay time description]} {
      fail "unparsed report line $what: '$line'"
    }
    switch -regexp -matchvar match -- $description {
      {^clock \S+ \((rise|fall) edge\)$} {
        dict set figures ${section}_edge $time
      }
      {^clock network delay \((propagated|ideal)\)$} {
        dict set figures ${section}_latency $delay
      }
      {^input external delay$} {
        dict set figures external_delay $delay
        dict set figures port_time $time
      }
      {^data arrival time$} {
        if {![dict exists $figures arrival]} {
          dict set figures arrival $time
        }
        set section capture
      }
      {^clock uncertainty$} {
        dict set figures uncertainty $delay
      }
      {^clock reconvergence pessimism$} {
        dict set figures pessimism $delay
      }
      {^(library|clock gating) setup time$} {
        dict set figures setup $delay
      }
      {^data required time$} {
        dict set figures required $time
      }
      {^slack \((MET|VIOLATED)\)$} {
        dict set figures slack $time
      }
      {^(\S+) \(([^)]+)\)$} {
        if {$section eq "launch" && [dict exists $figures external_delay]} {
          dict lappend figures cells "[lindex $match 1] [lindex $match 2] $time"
        }
      }
      default {
        fail "unparsed report line $what: '$line'"
      }
    }
  }
  if {[dict size $figures]} {
    lappend paths $figures
  }
  foreach figures $paths {
    foreach key {endpoint launch_edge launch_latency external_delay port_time arrival capture_edge capture_latency uncertainty setup required slack} {
      if {![dict exists $figures $key]} {
        fail "no $key in a path $what"
      }
    }
  }
  return $paths
}

# Kind of an endpoint pin
proc endpoint_kind {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return other
  }
  set cell [get_property [get_property $pin instance] ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {$cell eq "sg13g2_slgcp_1" && $pin_name eq "GATE"} {
    return clock_gate_enable
  }
  if {[string match RM_IHPSG13_* $cell]} {
    return sram
  }
  if {[get_property [get_property $pin instance] is_sequential]} {
    return register_$pin_name
  }
  return other
}

# Clock arrival at the clock pin of an endpoint's cell, midway between early and late
# This is how the constraints' helper counts the mean, so the two compare directly.
proc clock_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set inst [get_property $pin instance]
  set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
  if {$clock_pin eq ""} {
    set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
  }
  if {[llength $clock_pin] != 1} {
    return ""
  }
  with_output_to_variable text "report_arrival -digits 4 [list [get_full_name $clock_pin]]"
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    fail "no clock arrival at [get_full_name $clock_pin]"
  }
  expr {($early + $late) / 2}
}

# Delay of a path by kind of cell
# The layout names its port buffers input*, its hold buffers hold* and the buffers of its fanout and
# timing repairs rebuffer*, fanout* or split*. Everything else is logic from synthesis.
proc cell_groups {cells} {
  set groups [dict create port_buffer 0.0 logic 0.0 repair_buffers 0.0 hold_buffers 0.0]
  set counts [dict create port_buffer 0 logic 0 repair_buffers 0 hold_buffers 0]
  set previous [lindex [lindex $cells 0] 2]
  set last [expr {[llength $cells] - 1}]
  for {set index 1} {$index <= $last} {incr index} {
    lassign [lindex $cells $index] pin cell time
    set inst [file dirname $pin]
    switch -glob -- $inst {
      input* { set group port_buffer }
      hold* { set group hold_buffers }
      rebuffer* - fanout* - split* { set group repair_buffers }
      default { set group logic }
    }

    # Add the wire into the endpoint to the logic without counting a cell
    if {$index == $last} {
      set group logic
    } else {
      dict incr counts $group
    }
    dict set groups $group [expr {[dict get $groups $group] + $time - $previous}]
    set previous $time
  }
  list $groups $counts
}

# Buffers and inverters of the fan-out tree behind a cell, with its depth and other sinks
# Hold buffers count as sinks, since they belong to one endpoint each.
proc fanout_tree {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the layout"
  }
  set buffers 0
  set depth 0
  set sinks 0
  set level [list $inst]
  while {[llength $level]} {
    set next {}
    foreach driver $level {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set load [$sink getInst]
          if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] && ![string match hold* [$load getName]]} {
            lappend next $load
          } else {
            incr sinks
          }
        }
      }
    }
    if {[llength $next]} {
      incr depth
      incr buffers [llength $next]
    }
    set level $next
  }
  list $buffers $depth $sinks
}

# Report the worst paths of each port
set table [open $out/$release.tsv w]
puts $table "# Setup paths from input ports, release $release, [file tail $layout], slow corner, scaled extracted wires, [file tail $sdc] in the $mode mode"
puts $table [join {release port rank endpoint kind cell port_time_ns port_to_endpoint_ns arrival_ns clock_at_endpoint_ns clock_midway_ns reference_latency_ns mean_register_arrival_ns setup_ns required_ns slack_ns pin_setup_ns port_buffer_ns logic_ns repair_buffers_ns hold_buffers_ns cells} "\t"]
set reports $out/${release}_paths.rpt
file delete -force $reports
foreach port $ports {
  set pins [get_ports -quiet $port]
  if {[llength $pins] != 1 || [get_full_name $pins] ne $port} {
    fail "no port $port"
  }
  if {[get_property $pins direction] ne "input"} {
    fail "$port is not an input"
  }
  puts "trace_input: tracing the $path_count worst setup paths from $port"
  utl::redirectStringBegin
  report_checks -from $pins -path_delay max -format full -digits 4 -group_path_count $path_count -endpoint_path_count 1
  set text [utl::redirectStringEnd]
  set target [open $reports a]
  puts $target "# $port\n$text"
  close $target
  set paths [read_paths $text "from $port"]
  if {![llength $paths]} {
    fail "no path from $port"
  }
  set rank 0
  foreach figures $paths {
    incr rank
    set cells [dict get $figures cells]
    if {[llength $cells] < 2} {
      fail "path $rank from $port lists [llength $cells] pins"
    }
    set end_pin [lindex [lindex $cells end] 0]
    set end_cell [lindex [lindex $cells end] 1]
    set kind [endpoint_kind $end_pin]

    # Time the pin from its own edge
    # With no input delay the pin needs its data this long before the edge at clk, as the timing model gives it.
    set port_delay [expr {[dict get $figures arrival] - [dict get $figures port_time]}]
    set clock_at_end [dict get $figures capture_latency]
    set pin_setup [expr {$port_delay - ([dict get $figures required] - [dict get $figures capture_edge])}]
    set midway [clock_arrival $end_pin]
    lassign [cell_groups $cells] groups counts
    set cell_list [lmap entry [lrange $cells 1 end-1] { lindex $entry 1 }]
    set values [list $release $port $rank $end_pin $kind $end_cell \
      [format %.4f [dict get $figures port_time]] [format %.4f $port_delay] [format %.4f [dict get $figures arrival]] \
      [format %.4f $clock_at_end] [expr {$midway eq "" ? "-" : [format %.4f $midway]}] \
      [format %.4f [dict get $figures launch_latency]] [format %.4f $mean] \
      [format %.4f [expr {-[dict get $figures setup]}]] [format %.4f [dict get $figures required]] \
      [format %.4f [dict get $figures slack]] [format %.4f $pin_setup] \
      {*}[lmap group {port_buffer logic repair_buffers hold_buffers} { format %.4f [dict get $groups $group] }] [join $cell_list ,]]
    puts $table [join $values "\t"]
    puts [format "trace_input: %s %s #%d %s (%s) arrival %.3f, port to endpoint %.3f, clock at endpoint %.3f, setup %.3f, required %.3f, slack %.3f, pin setup %.3f, %d cells" \
      $release $port $rank $end_pin $kind [dict get $figures arrival] $port_delay $clock_at_end [expr {-[dict get $figures setup]}] \
      [dict get $figures required] [dict get $figures slack] $pin_setup [llength $cell_list]]
    puts [format "trace_input: %s %s #%d clock at the cell %s against the mean %.3f, delay by cells: %s" $release $port $rank \
      [expr {$midway eq "" ? "-" : [format %.3f $midway]}] $mean \
      [join [lmap group {port_buffer logic repair_buffers hold_buffers} { format "%s %.3f (%d)" $group [dict get $groups $group] [dict get $counts $group] }] ", "]]
  }

  # Trace the fan-out tree of the worst path
  # The tree starts at the cell that drives the path's first repair buffer.
  set cells [dict get [lindex $paths 0] cells]
  set root ""
  for {set index 1} {$index < [llength $cells]} {incr index} {
    if {[regexp {^(rebuffer|fanout|split)} [file dirname [lindex [lindex $cells $index] 0]]]} {
      set root [file dirname [lindex [lindex $cells [expr {$index - 1}]] 0]]
      break
    }
  }
  if {$root eq ""} {
    puts "trace_input: $release $port worst path has no repair buffer"
  } else {
    lassign [fanout_tree $root] buffers depth sinks
    puts $table [join [list "# fanout tree" $release $port $root $buffers $depth $sinks] "\t"]
    puts "trace_input: $release $port fan-out tree behind $root: $buffers buffers and inverters in $depth levels, $sinks other sinks"
  }

  # Count every endpoint of the port by kind
  set census [dict create]
  foreach path [find_timing_paths -from $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set kind [endpoint_kind [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    dict incr census $kind
    if {![dict exists $census worst_$kind] || $slack < [dict get $census worst_$kind]} {
      dict set census worst_$kind $slack
    }
  }
  if {![dict size $census]} {
    fail "no endpoint from $port"
  }
  set kinds [lsort [lsearch -all -inline -not [dict keys $census] worst_*]]
  foreach kind $kinds {
    puts $table [join [list "# endpoints" $release $port $kind [dict get $census $kind] [format %.4f [dict get $census worst_$kind]]] "\t"]
  }
  puts "trace_input: $release $port endpoints: [join [lmap kind $kinds { format "%d %s (worst slack %.3f)" [dict get $census $kind] $kind [dict get $census worst_$kind] }] ", "]"
}
close $table
puts "trace_input: wrote $out/$release.tsv and $reports"
