# Kit views of the hand-off scripts
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
  set macro_masters $::env(FLOW_MACROS)
}

# Find a view of the kit, the platform's copy first
proc kit_view {kind name} {
  foreach folder [list $::platform/$kind $::kit/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "views: no $kind view $name"
}

# Read the technology, cell and SRAM abstracts
proc read_kit_abstracts {} {
  read_lef [kit_view lef sg13g2_tech.lef]
  read_lef [kit_view lef sg13g2_stdcell.lef]
  foreach master $::macro_masters {
    read_lef [kit_view lef $master.lef]
  }
}

# Read the cell and SRAM Liberty of one corner
proc read_corner_liberty {cell_suffix macro_suffix} {
  read_liberty [kit_view lib sg13g2_stdcell_$cell_suffix.lib]
  foreach master $::macro_masters {
    read_liberty [kit_view lib ${master}_$macro_suffix.lib]
  }
}
