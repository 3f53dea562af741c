# Routed legs and slow delays of the claimed spares
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
read_db $build/final/tabby_pwu.odb
apply_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(TRIAL_OUT)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Claimed spares and named nets from the claims
set spares {}
set named {}
set handle [open $::env(FIX_CLAIMS)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] in {claim rewire}} {
    lappend named [lindex $fields 3]
  }
  if {[lindex $fields 0] eq "claim"} {
    lappend spares [lindex $fields 1]
  }
}
close $handle
set spares [lsort -unique $spares]
if {[llength $spares] == 0} {
  error "fix_trial: no claims in $::env(FIX_CLAIMS)"
}

# Routed length of a net in um
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "fix_trial: [$net getName] has no routed wire"
  }
  return [expr {double([$wire getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lengths of the named nets that exist, for the start layout, and stop
if {[info exists ::env(TRIAL_NETS_ONLY)]} {
  set table [open $out.nets w]
  foreach name [lsort -unique $named] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      puts $table [format "%s %.1f" $name [routed_length $net]]
    }
  }
  close $table
  puts "fix_trial: wrote $out.nets"
  exit
}

# Each pin of each claimed spare with its net, the net's length, driver and loads
set table [open $out.pins w]
puts $table "# spare pin direction net routed_um driver|cell load_cells"
foreach name $spares {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set driver -
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver "[[$other getInst] getName]|[[[$other getInst] getMaster] getName]"
      } elseif {[$other getInst] ne $inst} {
        lappend loads [[[$other getInst] getMaster] getName]
      }
    }
    puts $table [format "%s %s %s %s %.1f %s %s" $name [[$iterm getMTerm] getName] \
      [expr {[$iterm isOutputSignal] ? "out" : "in"}] [$net getName] [routed_length $net] $driver [join [lsort -unique $loads] ,]]
  }
}
close $table

# The slowest path through each spare's output at the slow corner
file delete $out.paths
foreach name $spares {
  set inst [$block findInst $name]
  set output [expr {[string match *sdfrbpq* [[$inst getMaster] getName]] ? "Q" : "Y"}]
  set paths [open $out.paths a]
  puts $paths "spare $name $output"
  close $paths
  report_checks -path_delay max -scenes slow -through [get_pins $name/$output] -format full \
    -fields {capacitance slew} -digits 4 -no_line_splits >> $out.paths
}
puts "fix_trial: wrote $out.pins and $out.paths"
