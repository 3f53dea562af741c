# Synthesis of tabby_pwu

# Arguments: netlist, SDC, RTL files
lassign $argv netlist sdc_file
set rtl_files [lrange $argv 2 end]
set report_dir [file dirname $netlist]
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
puts "synth: [llength $rtl_files] RTL files, $threads threads, netlist $netlist"

# Find a view of the kit, the platform's copy first, as layout and sign-off read them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc kit_view {kind name} {
  foreach folder [list $::platform/$kind $::kit/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "synth: no $kind view $name"
}

# Slow corner libraries, macros last
# A derivative with other macros names them in FLOW_MACROS.
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
  set macros $::env(FLOW_MACROS)
}
read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Process wires
read_lef -tech [kit_view lef sg13g2_tech.lef]
read_lef -library [kit_view lef sg13g2_stdcell.lef]

# Cells left to layout or never wanted
# Scan flops are swapped in by the layout flow, decaps, fill and diodes are placed by it, and the plain
# clock gate, latches, delay cells and three-state drivers have no place in this design. The scan clock
# gate sg13g2_slgcp_1 stays free because the RTL instantiates it.
set_dont_use {
  sg13g2_sdf*
  sg13g2_decap_*
  sg13g2_fill_*
  sg13g2_antennanp
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Register policy
# Registers keep their RTL names and polarity, and constant or equal ones stay, so that the equivalence
# check and the sign-off register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top tabby_pwu {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $report_dir/stages
write_hints $report_dir/hints

# Reports
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
report_memories > $report_dir/synth_memories.rpt

# Netlist
write_netlist $netlist
puts "synth: wrote $netlist"
