# Constraints view of one mode
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set final $::env(FLOW_BUILD)/final
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)
if {$mode ni {func shift}} {
  error "views_constraints: unknown mode $mode"
}

# Read the final layout
puts "views_constraints: reading $final/tabby_pwu.odb"
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $final/tabby_pwu.odb

# Write the constraints of the mode
# Each mode is written in a session of its own, since a second read_sdc would add to the first. The tree is
# not marked as built, so port budgets refer to the clock port and not to a register inside.
set ::SIGNOFF_MODE $mode
read_sdc $views/tabby_pwu_views.sdc
write_sdc -digits 4 $views/tabby_pwu_$mode.sdc
puts "views_constraints: wrote $views/tabby_pwu_$mode.sdc"
