# Scan chain stitching
# Eight chains are cut from the placed scan flops by height, so chain 0 lies furthest south. Each runs east
# along the lower half of its stripe and back west along the upper half, so that it starts and ends near
# its pins on the west edge.
source [file dirname [info script]]/load.tcl
read_stage 6_global
set block [ord::get_db_block]
set chain_count 8

# Net of a port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

# Collect the placed scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
puts "scan_stitch: $total scan flops in $chain_count chains"

# Cut the chains by height, balanced within one flop
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set chains {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {$total / $chain_count + ($i < $total % $chain_count ? 1 : 0)}]
  set stripe [lrange $by_height $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set east [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  lappend chains [concat $east $west]
  incr start $length
}

# Drop the tie-off that drives a scan output
proc free_scan_output {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![info exists driver] || [[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_tielo}} {
    error "scan_stitch: $name is not driven by a tie-off"
  }
  return $driver
}

# Stitch each chain
set report [open $build/7_stitch.chains w]
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  set previous [port_net "scan_in\[$i\]"]
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      error "scan_stitch: [$inst getName] has no Q net"
    }
  }

  # Hang the scan output on the last flop through a buffer
  set driver [free_scan_output "scan_out\[$i\]"]
  set out_net [port_net "scan_out\[$i\]"]
  if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
    [$driver findITerm L_LO] disconnect
    odb::dbInst_destroy $driver
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$i"]
    [$driver findITerm X] connect $out_net
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  lassign [[lindex $chain end 0] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts $report "chain $i length [llength $chain] first [[lindex $chain 0 0] getName] last [[lindex $chain end 0] getName]"
  puts "scan_stitch: chain $i has [llength $chain] flops"

  # Remove the tie cell left without loads
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
close $report

# Port buffers, the scan enable's buffer tree and repairs of the placed netlist
buffer_ports
global_connect
estimate_parasitics -placement
repair_design
report_design_area
write_stage 7_stitch
