# Slack of every timing endpoint, and the SRAM clock and pin figures, in one timing view
# SLACKS_VIEW selects the view:
#   flow     a stage database of FLOW_BUILD (SLACKS_STAGE) with the flow's constraints and the wires
#            extracted as the routed ECO extracts them, at the flow's slow and fast corners
#   signoff  the database, SPEF, Liberty and effective constraints that a sign-off timing run of one corner
#            and mode read (SLACKS_TIMING is that run's folder)
# SLACKS_OUT names the output folder. The script writes hold.tsv and setup.tsv (endpoint pin, slack in ns,
# for every endpoint with a path), and in sign-off's view sram.tsv: for each SRAM, the clock arrival at its
# clock pins, the mean clock arrival at the registers, and the worst setup and hold slack of the paths from
# and to it.
set view $::env(SLACKS_VIEW)
set out $::env(SLACKS_OUT)
file mkdir $out

if {$view eq "flow"} {
  source [file dirname [file normalize [info script]]]/../flow/load.tcl
  set ::clock_tree_built 1
  read_stage $::env(SLACKS_STAGE)
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$view eq "signoff"} {
  set folder $::env(SLACKS_TIMING)
  set channel [open $folder/sta.tcl]
  set text [read $channel]
  close $channel
  foreach key {odb spef libs} {
    if {![regexp "\nset ::so::$key (\[^\n\]+)\n" $text - value]} {
      error "endpoint_slacks: $folder/sta.tcl names no $key"
    }
    set so($key) [regexp -all -inline {"[^"]+"} $value]
    set so($key) [lmap item $so($key) {string trim $item "\""}]
  }
  set so(odb) [lindex $so(odb) 0]
  set so(spef) [lindex $so(spef) 0]
  foreach lib $so(libs) {
    read_liberty $lib
  }
  read_db $so(odb)
  read_spef $so(spef)
  read_sdc $folder/effective.sdc
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
} else {
  error "endpoint_slacks: unknown view $view"
}

# Every endpoint's worst path of one kind
proc write_slacks {kind path} {
  set channel [open $path w]
  set count 0
  foreach found [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1] {
    puts $channel [format "%s\t%.4f" [get_full_name [get_property $found endpoint]] [get_property $found slack]]
    incr count
  }
  close $channel
  puts "endpoint_slacks: $count $kind endpoints in $path"
}
write_slacks min $out/hold.tsv
write_slacks max $out/setup.tsv

# The SRAM figures come from sign-off's view only
if {$view ne "signoff"} {
  puts "endpoint_slacks: wrote $out"
  exit
}

# Rising clock arrival at a pin, late and early, as report_arrival gives them
proc arrival {pin} {
  if {[catch {with_output_to_variable text "report_arrival -digits 4 $pin"} message]} {
    error "endpoint_slacks: no clock arrival at [get_full_name $pin]: $message"
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "endpoint_slacks: no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
proc worst {kind args} {
  set found [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {![llength $found]} {
    return NaN
  }
  format %.4f [get_property [lindex $found 0] slack]
}

# Registers' mean late clock arrival
set sum 0.0
set count 0
set registers [lmap cell [all_registers -edge_triggered] {expr {[string match RM_* [get_property $cell ref_name]] ? [continue] : $cell}}]
foreach pin [get_pins -of_objects $registers -filter "direction == input && is_clock"] {
  # Spare flip-flops have their clock pins tied and no arrival
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  set sum [expr {$sum + [lindex [arrival $pin] 1]}]
  incr count
}
set register_mean [expr {$sum / $count}]
puts [format "endpoint_slacks: %d register clock pins, mean late arrival %.4f ns" $count $register_mean]

# The pins of an SRAM without those of its self-test port, which are tied
proc functional {pins} {
  lmap pin $pins {expr {[string match *BIST* [get_full_name $pin]] ? [continue] : $pin}}
}

set channel [open $out/sram.tsv w]
puts $channel "sram\tclock_early_ns\tclock_late_ns\tregister_late_mean_ns\tread_setup_ns\tinput_setup_ns\tinput_hold_ns"
foreach macro [lmap cell [get_cells *] {expr {[string match RM_* [get_property $cell ref_name]] ? $cell : [continue]}}] {
  set name [get_full_name $macro]
  set clocks [functional [get_pins -of_objects $macro -filter "is_clock"]]
  set early 0.0
  set late 0.0
  foreach pin $clocks {
    lassign [arrival $pin] pin_early pin_late
    set early [expr {$early + $pin_early / [llength $clocks]}]
    set late [expr {$late + $pin_late / [llength $clocks]}]
  }
  set read [worst max -from $macro]
  set input_setup [worst max -to [functional [get_pins -of_objects $macro -filter "direction == input && !is_clock"]]]
  set input_hold [worst min -to [functional [get_pins -of_objects $macro -filter "direction == input && !is_clock"]]]
  puts $channel [format "%s\t%.4f\t%.4f\t%.4f\t%s\t%s\t%s" $name $early $late $register_mean $read $input_setup $input_hold]
}
close $channel
puts "endpoint_slacks: wrote $out"
