# Speed grades
# The same stage scripts build every grade. A stage asks for a setting by its own name, and gets the value
# of the grade that FLOW_GRADE names: 120 (120 MHz, releases 1.0 and 1.1, the default), 140 (140 MHz,
# release 1.2), lp (120 MHz at low power, releases 1.3 and 1.6), lp2 (lp with the power recovery of
# release 1.7) or wide (lp2 for the wide derivative of release 1.8, with its outline and SRAM leads). The
# functional period itself comes from the constraints' FUNC_PERIOD, not from here.

set grade 120
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set grade $::env(FLOW_GRADE)
}

# Settings by stage: stage, setting, then the value of each grade
# An empty tree_cells or tree_slew leaves the choice of clock cells or the slew aim to the tree builder.
set grade_settings {
  clock_tree sram_lead {120 0.30 140 0.90 lp 0.30 lp2 0.30 wide 0.80}
  clock_tree sram_leads {120 {} 140 {} lp {} lp2 {u_geometry.u_macro 0.80 u_weight_lo.u_macro 0.80 u_weight_hi.u_macro 0.80} wide {}}
  clock_tree macro_feed {120 tap 140 branch lp branch lp2 chain wide chain}
  clock_tree balanced_gates {120 {} 140 {u_lane0.u_weight_gate.u_cell} lp {} lp2 {} wide {}}
  clock_tree operand_registers {120 {} 140 {
    u_parker.rise_reciprocal* u_parker.fall_reciprocal* u_parker.difference* u_parker.beta*
    u_lane*.fraction_7* u_lane*.interpolated* u_lane*.u_rsqrt.u_segment.product* u_lane*.u_magnitude_q*
  } lp {} lp2 {} wide {}}
  clock_tree tree_cells {120 {} 140 {} lp {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8} lp2 {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8} wide {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}}
  clock_tree tree_slew {120 {} 140 {} lp 0.15 lp2 0.15 wide 0.15}
  clock_tree pad_sizes {
    120 {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    140 {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    lp {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    lp2 {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    wide {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
  }
  clock_tree tap_cell {120 sg13g2_buf_8 140 sg13g2_buf_8 lp sg13g2_buf_8 lp2 sg13g2_buf_4 wide sg13g2_buf_4}
  clock_tree macro_cell {120 sg13g2_buf_8 140 sg13g2_buf_8 lp sg13g2_buf_8 lp2 sg13g2_buf_4 wide sg13g2_buf_4}
  clock_tree tap_on_run {120 0 140 0 lp 0 lp2 1 wide 1}
  clock_tree join_cell {120 sg13g2_buf_8 140 sg13g2_buf_8 lp sg13g2_buf_8 lp2 sg13g2_buf_8 wide sg13g2_buf_8}
  clock_tree root_feed_cell {120 sg13g2_buf_4 140 sg13g2_buf_4 lp sg13g2_buf_4 lp2 sg13g2_buf_4 wide sg13g2_buf_4}
  clock_tree west_column {120 1 140 1 lp 1 lp2 1 wide 0}
  clock_tree lead_reference {120 latest 140 latest lp latest lp2 latest wide capture}
  detail spare_options {120 {} 140 {} lp {} lp2 {} wide {--max-groups 320}}
  floorplan rows {120 225 140 225 lp 225 lp2 225 wide 263}
  floorplan sites {120 7132 140 7132 lp 7132 lp2 7132 wide 8329}
  floorplan utilization_band {120 {0.0 0.53} 140 {0.0 0.53} lp {0.0 0.53} lp2 {0.0 0.53} wide {0.515 0.525}}
  repair hold_padding {120 1 140 1 lp 1 lp2 0 wide 0}
  repair hold_margin {120 0.08 140 0.08 lp 0.08 lp2 0.11 wide 0.11}
  eco hold_margin {120 0.03 140 0.08 lp 0.09 lp2 0.09 wide 0.09}
}

# Value of a setting for the grade of this run
proc grade_setting {stage name} {
  foreach {entry_stage entry_name values} $::grade_settings {
    if {$entry_stage eq $stage && $entry_name eq $name} {
      if {![dict exists $values $::grade]} {
        error "grades: no value of $stage $name for grade $::grade"
      }
      return [dict get $values $::grade]
    }
  }
  error "grades: no setting $stage $name"
}

# Options of a hold repair
# Unpadded, a repair adds cells only at ends that miss its margin. The layout tool's option for it comes
# from the tool settings in FLOW_HOLD_UNPADDED.
proc hold_options {} {
  if {[grade_setting repair hold_padding]} {
    return {}
  }
  if {![info exists ::env(FLOW_HOLD_UNPADDED)] || $::env(FLOW_HOLD_UNPADDED) eq ""} {
    error "grades: grade $::grade repairs hold without padding, but FLOW_HOLD_UNPADDED is not set"
  }
  return $::env(FLOW_HOLD_UNPADDED)
}

# Options of a repair that must keep the logic
# A release whose logic is frozen against another built from the same placement rebuilds no cone of logic in
# its repairs, since the two repairs see different trees and would rebuild different cones. Skipping pin swaps
# keeps the cones as placed; sizes and buffers still change.
proc logic_options {} {
  if {[info exists ::env(FLOW_KEEP_LOGIC)] && $::env(FLOW_KEEP_LOGIC) eq "1"} {
    return {-skip_pin_swap}
  }
  return {}
}

if {![dict exists {120 1 140 1 lp 1 lp2 1 wide 1} $grade]} {
  error "grades: unknown grade $grade"
}
puts "flow: speed grade $grade"
