# Scan flop replacement
# Each flop is rebuilt as its scan twin under the same name. This stage runs before the power grid, since
# the kit's flow crashes in scan replacement once the grid exists. SCE joins scan_en now, so that placement
# builds its buffer tree, and SCD holds the flop's own Q until the chains are stitched.
source [file dirname [info script]]/load.tcl
read_stage 1_setup

# Scan twins of the kit's flops
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find every flop and latch
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(df|dl[hl]|sdf)} $master]} {
    error "scan_replace: [$inst getName] is a $master, which has no scan twin"
  }
}
puts "scan_replace: [llength $flops] flops to replace"

# Rebuild each flop on its twin
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]

  # Give an unread flop a Q net for its chain
  if {![dict exists $pins Q]} {
    dict set pins Q [odb::dbNet_create $block "${name}_scan_q"]
  }
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $pins Q]
}

# Count the result
set replaced 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr replaced
  }
}
puts "scan_replace: $replaced scan flops in the netlist"
if {$replaced != [llength $flops]} {
  error "scan_replace: expected [llength $flops] scan flops, found $replaced"
}
report_design_area
write_stage 2_scan
