# Read back the hand-off views
source flow/views_kit.tcl
set views $::env(VIEWS_DIR)
set corners {slow typ fast}
set failures {}

# Record a fault and go on, so that one run lists them all
proc fail {message} {
  lappend ::failures $message
  puts "views_check: FAIL $message"
}

# Read the netlist on the slow cells
read_kit_abstracts
read_corner_liberty slow_1p08V_125C slow_1p08V_125C
read_verilog $views/tabby_pwu.v
link_design tabby_pwu
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set instances [get_cells *]
set fill [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
puts "views_check: netlist has [llength $ports] ports, [llength $instances] instances, [llength $macros] SRAMs, [llength $fill] fill cells"
if {[llength $fill]} {
  fail "netlist holds [llength $fill] fill cells"
}
if {[llength $macros] != 7} {
  fail "netlist holds [llength $macros] SRAMs, not 7"
}

# Read the abstract
read_lef $views/tabby_pwu.lef
set master [[ord::get_db] findMaster tabby_pwu]
if {$master eq "NULL"} {
  error "views_check: the abstract has no macro tabby_pwu"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set signal_pins {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts "views_check: supply pin [$mterm getName] ([$mterm getSigType]) on $layers, [llength [[lindex [$mterm getMPins] 0] getGeometry]] shapes"
    if {$layers ne "TopMetal1"} {
      fail "supply pin [$mterm getName] is on $layers"
    }
  } else {
    lappend signal_pins [$mterm getName]
    set pin_layers([$mterm getName]) $layers
  }
}
set signal_pins [lsort $signal_pins]
puts [format "views_check: abstract is %.2f by %.2f um with %d signal pins" $width $height [llength $signal_pins]]
if {$signal_pins ne $ports} {
  fail "abstract pins differ from the netlist's ports"
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
puts "views_check: abstract blocks [lsort -unique $obstructed]"
if {"TopMetal2" in $obstructed} {
  fail "abstract blocks TopMetal2, which belongs to the top"
}

# Check the pin order files against the abstract
foreach edge {north south} {
  set source [open $views/$edge.order]
  set listed {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
      continue
    }
    lappend listed [lindex $line 0]
  }
  close $source
  set missing [lmap pin $listed {expr {$pin in $signal_pins ? [continue] : $pin}}]
  puts "views_check: $edge.order lists [llength $listed] pins"
  if {[llength $missing]} {
    fail "$edge.order names pins the abstract lacks: $missing"
  }
}

# Read each timing model
foreach corner $corners {
  read_liberty $views/tabby_pwu_$corner.lib
  set cell [get_lib_cells tabby_pwu_$corner/tabby_pwu]
  set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
  set lib_signals [lmap pin $lib_pins {expr {$pin in {VDD VSS} ? [continue] : $pin}}]
  with_output_to_variable text {report_lib_cell tabby_pwu_$corner/tabby_pwu}
  set arc_sets 0
  set timed {}
  foreach line [split $text "\n"] {
    if {[regexp {^ ([^ ^v]\S*) -> (\S+)$} $line - from to]} {
      incr arc_sets
      lappend timed $to
    }
  }
  set timed [lsort -unique $timed]
  set untimed [lmap pin $ports {expr {$pin in $timed || $pin eq "clk" ? [continue] : $pin}}]
  puts "views_check: $corner model has [llength $lib_signals] signal pins, $arc_sets arc sets, [llength $untimed] ports without an arc"
  if {$lib_signals ne $ports} {
    fail "$corner model pins differ from the netlist's ports"
  }
  if {[llength $untimed]} {
    fail "$corner model has no arc to [join $untimed {, }]"
  }
}

# Compare the clock-to-output across corners
# A fast model with the slow corner's delay is the fault that one corner a session avoids.
foreach corner $corners {
  set source [open $views/tabby_pwu_$corner.lib]
  set text [read $source]
  close $source
  # Find the arc first, then read its number, since a lazy pattern makes every quantifier in it lazy
  if {![regexp -indices {pin\("m_axis_tvalid"\).*?related_pin : "clk";.*?cell_rise\(\S+\) \{\s*values\("} $text arc]
      || ![regexp {^[0-9]+\.[0-9]+} [string range $text [expr {[lindex $arc 1] + 1}] end] delay]} {
    fail "$corner model has no clock-to-output arc on m_axis_tvalid"
    continue
  }
  set clock_to_output($corner) $delay
  puts "views_check: $corner clock to m_axis_tvalid, smallest entry $delay ns"
}
if {[info exists clock_to_output(slow)] && [info exists clock_to_output(fast)]} {
  if {$clock_to_output(fast) >= 0.8 * $clock_to_output(slow)} {
    fail "fast clock-to-output $clock_to_output(fast) ns is within 20% of the slow one"
  }
}

# Read each corner's parasitics
foreach corner $corners {
  read_spef $views/tabby_pwu_$corner.spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set loaded 0
  set dangling 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    } else {
      incr dangling
    }
  }
  puts "views_check: $corner parasitics leave $dangling drivers without loads and $loaded with loads unannotated"
  if {$loaded} {
    fail "$corner parasitics miss $loaded loaded nets"
  }
}

# Verdict
if {[llength $failures]} {
  puts "views_check: FAIL, [llength $failures] faults"
  exit 1
}
puts "views_check: PASS"
