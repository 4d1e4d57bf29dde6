# Global route of the repaired database from scratch, ahead of the flow's own
# detailed route. Every signal wire goes: runs r11, r14 and r20 routed over
# the old wires, and each stopped on a pin that had lost its access point
# (DRT-1231) at a cell that the ECO had not touched, or ended with hundreds of
# violations on untouched clock nets. Run r21 kept the old global route and
# added the ECO's nets incrementally, and those went around the congested
# centre (one guide of 638 um for loads within 80 um), so its setup came out
# 200 ps worse than the ECO's own reading. A full global route shares the
# tracks among all nets again.
# Environment: the flow's, CORNERS=WC with sign-off's slow libraries
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: wires of $unrouted nets removed"

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose

# The estimate from this route, read as the passes read theirs (SDC again
# after the parasitics, for the mean clock arrival at the ports)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source constraints/ssu_func.sdc
set_propagated_clock [all_clocks]
puts [format "ECO global route corner WC setup_wns_ps %.1f setup_tns_ps %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "ECO: global route done"
