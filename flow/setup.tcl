# Design setup
source [file dirname [info script]]/load.tcl

# Technology, cells and macros
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach master $macro_masters {
  read_lef [kit_view lef $master.lef]
}

# Synthesized netlist
read_verilog $::env(FLOW_NETLIST)
link_design tabby_pwu
apply_settings

# Report the netlist as read
report_design_area
write_stage 1_setup
