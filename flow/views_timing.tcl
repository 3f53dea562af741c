# Timing views of one corner
source flow/views_kit.tcl
set final $::env(FLOW_BUILD)/final
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# Libraries and wire scale of each corner
# The wires are extracted with the flow's rules, which are nominal. Their capacitance is then scaled
# by 1.12 at the slow corner and by 0.88 at the fast one, as sign-off takes maximum and minimum RC.
switch $corner {
  slow {
    set cell_suffix slow_1p08V_125C
    set macro_suffix slow_1p08V_125C
    set capacitance_scale 1.12
  }
  typ {
    set cell_suffix typ_1p20V_25C
    set macro_suffix typ_1p20V_25C
    set capacitance_scale 1
  }
  fast {
    set cell_suffix fast_1p32V_m40C
    set macro_suffix fast_1p32V_m55C
    set capacitance_scale 0.88
  }
  default {
    error "views_timing: unknown corner $corner"
  }
}

# Read the corner's libraries and the final layout
# Only this corner is loaded. With several corners in one session every timing model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
read_corner_liberty $cell_suffix $macro_suffix
puts "views_timing: reading $final/tabby_pwu.odb at the $corner corner"
read_db $final/tabby_pwu.odb

# Extract the routed wires
set rules $platform/rcx_patterns.rules
puts "views_timing: extracting with [file tail $rules]"
extract_parasitics -ext_model_file $rules
set spef $views/tabby_pwu_$corner.spef
write_spef $spef.nominal

# Scale the capacitance unit of the corner
set source [open $spef.nominal]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
    set line "*C_UNIT $capacitance_scale PF"
    set scaled 1
    puts $target $line
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $spef.nominal
if {!$scaled} {
  error "views_timing: no *C_UNIT 1 PF line in the extracted SPEF"
}
puts "views_timing: wrote $spef with capacitance unit $capacitance_scale PF"

# Constraints without port drivers
# The views' copy of the constraints has no set_driving_cell, so the models carry no driver of this block's
# choosing into their arcs. scan_en stays free, so the models hold the functional and the shift arcs.
set ::clock_tree_built 1
read_sdc $views/tabby_pwu_views.sdc
read_spef $spef

# Report what the model is built from
report_checks -path_delay max -format end -group_path_count 5 -digits 3
report_checks -path_delay min -format end -group_path_count 5 -digits 3

# Write the timing model
set liberty $views/tabby_pwu_$corner.lib
write_timing_model -library_name tabby_pwu_$corner -cell_name tabby_pwu $liberty
puts "views_timing: wrote $liberty"
