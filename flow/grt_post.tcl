# Repair on the global route, in place of the flow's own incremental repair
#
# The constraints are read again on the global route's parasitics, so that
# the port budgets follow the clock arrival as sign-off measures it (the
# flow's own step kept those of the clock tree stage). The step repairs load
# and slew, then hold. With PREROUTE_SETUP_REPAIR=1 it repairs setup, gives
# useful skew, repairs setup and then load and slew again between those two;
# the specification's section on the flow gives why that is off by default.

proc report_grt {label} {
  foreach corner $::env(CORNERS) {
    puts [format "GRT %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts "GRT $label slew_violations [sta::max_slew_violation_count] cap_violations [sta::max_capacitance_violation_count]"
}

# Cells that repair moved or added are legalized and their nets routed again
proc reroute_changed {label} {
  global_route -start_incremental
  detailed_placement
  set resistance_aware {}
  if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    set resistance_aware -resistance_aware
  }
  global_route -end_incremental {*}$resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$label.rpt
  estimate_parasitics -global_routing
}

set ::clock_tree_built 1
source $::env(SSU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_grt before_repair

# Slew and load
repair_design_helper
reroute_changed repair_design
report_grt after_repair_design

# Setup repair and useful skew, off by default (PREROUTE_SETUP_REPAIR=0)
if {[env_var_equals PREROUTE_SETUP_REPAIR 1]} {
  # Setup
  repair_timing_helper -setup
  reroute_changed repair_setup
  report_grt after_repair_setup

  # Useful skew where setup repair fell short. The aim covers the difference
  # between this estimate and sign-off's routed extraction on the loop (62 ps
  # in runs r22 and r23), and the paths out of a delayed register keep as much.
  source [file join [file dirname [info script]] .. scripts useful_skew.tcl]
  set skew_aim $::env(PREROUTE_SKEW_AIM)
  if {[useful_skew grt [expr {$skew_aim - 10}] $skew_aim $skew_aim 25 BUFx4_ASAP7_75t_L] > 0} {
    reroute_changed skew
    report_grt after_skew
    repair_timing_helper -setup
    reroute_changed repair_setup_skew
    report_grt after_repair_setup_skew
  }

  # Timing repair resizes drivers down and adds buffers without a slew check,
  # so the load and slew repair runs again after it
  repair_design_helper
  reroute_changed repair_design_late
  report_grt after_repair_design_late
}

# Hold, with the constraints read again above. At a 20 ps margin (run r27's
# first global route) 6,716 endpoints were under it, every real miss was
# gone within 100 iterations, and the repair then went on at about one
# buffer per endpoint, so the margin is the flow's 10 ps. The repair has no
# stop of its own where a miss cannot be fixed: in runs r26 and r32 it held
# one endpoint's slack for hundreds of iterations while it went on adding
# buffers, so it is bounded here.
repair_timing -hold -hold_margin $::env(PREROUTE_HOLD_MARGIN) \
  -max_iterations $::env(PREROUTE_HOLD_ITERATIONS) -verbose
reroute_changed repair_hold
report_grt after_repair_hold

report_check_types -max_slew -max_capacitance -violators -format end
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_guides $::env(RESULTS_DIR)/route.guide
