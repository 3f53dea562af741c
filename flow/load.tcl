# Session settings for every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
  set macro_masters $::env(FLOW_MACROS)
}
set_thread_count $::env(THREADS)
source [file dirname [info script]]/grades.tcl

# Find a view of the kit
# The platform's copy comes first and the kit's SRAM folder second, as sign-off reads them.
proc kit_view {kind name} {
  foreach folder [list $::platform/$kind $::kit/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "load: no $kind view $name"
}

# Timing corners
define_corners slow fast
read_liberty -corner slow [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -corner fast [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib]

# Read the SRAM timing views from the kit
# The platform's copy of the 512x64 view quotes A_DOUT's max_capacitance as "6.4e-14" where the kit's says
# 0.064 pF. Read from the copy, that limit buffered every geometry data output, so the kit's views are read.
foreach master $macro_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Load a stage's database with its constraints and wire values
proc read_stage {name} {
  puts "flow: reading $::build/$name.odb"
  read_db $::build/$name.odb
  apply_settings
}

# Read constraints, wire values and barred cells into the session
# Layout adds no clock gates, latches, three-state drivers, decaps, fill or diodes of its own.
proc apply_settings {} {
  read_sdc $::sdc_file

  # Signal layers and the platform's wire values, which read the layers from the environment
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source $::platform/setRC.tcl

  # Hold back 30% of each signal layer for the detailed router
  set_global_routing_layer_adjustment Metal2-Metal5 0.3
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
}

# Save a stage's database
proc write_stage {name} {
  write_db $::build/$name.odb
  puts "flow: wrote $::build/$name.odb"
}
