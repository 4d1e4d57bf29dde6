# Setup repair on the legal placement, at SS and FF together

# The stage has just read the platform's RC again
source $::env(LAYER_PARASITICS_FILE)

# Bounded effort: with ideal clocks the worst paths are only an estimate, and
# the full repair comes after the clock tree
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 1500
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement

# Repair buffers need their supplies
global_connect

# Figures at SS
estimate_parasitics -placement
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
utl::teeFileBegin $::env(REPORTS_DIR)/3_place_figures.rpt
puts "cells $cells"
puts [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner WC]]
puts [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner WC]]
utl::teeFileEnd
