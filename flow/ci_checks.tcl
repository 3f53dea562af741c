# Flow checks on the global placement
source [file dirname [info script]]/load.tcl
read_stage 6_global
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# Report one fault
proc fault {text} {
  puts "ci_checks: FAIL $text"
  incr ::faults
}

# Every endpoint and port constrained
puts "ci_checks: constraints"
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops }
foreach line [split $setup_text "\n"] {
  if {[string match "Warning:*" $line]} {
    fault "constraints: [string range $line 9 end]"
  }
}

# Macros inside the core, on the grid, fixed and apart
puts "ci_checks: macros"
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fault "macros: [llength $macros] found, 7 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macros: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macros: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      fault "macros: $name overlaps [$other getName]"
    }
  }
}

# Every supply pin on its net
# Cells are not legal yet at this stage, so the grid is checked as at the floorplan.
puts "ci_checks: supply pins"
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      fault "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "ci_checks: $supply_pins supply pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault "supply: $net grid is not connected ($message)"
  }
}

# Verdict
if {$faults} {
  error "ci_checks: $faults faults"
}
puts "ci_checks: PASS"
