# Global route of a placed database, to judge congestion before the clock tree.
# Run through the flow: make orfs-run RUN_SCRIPT=scripts/probe_grt.tcl \
#   PROBE_DB=3_place.odb PROBE_SDC=3_place.sdc PROBE_OUT=<dir>
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/fastroute.tcl

# Congestion is allowed here so that the report shows where it lies
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(PROBE_OUT)/congestion.rpt

estimate_parasitics -global_routing
utl::teeFileBegin $::env(PROBE_OUT)/grt_timing.txt
foreach corner {WC BC} {
  puts [format "corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner WC -path_group core_clk -group_path_count 8 -endpoint_path_count 1 -format end
utl::teeFileEnd
