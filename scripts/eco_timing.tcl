# Timing ECO on the routed database: repair with the routed parasitics, then
# legalize and reroute only what changed. Run through the flow on the ECO
# variant (make flow-eco), whose 6_1_fill.odb is a copy of the routed
# variant's and whose 6_1_fill.sdc reads the functional SDC as sign-off does.
# One pass repairs at the corner that CORNERS loads, each in a session of its
# own as sign-off times them: the slow corner for slew and setup, the fast
# one for hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set corners $::env(CORNERS)

proc report_slack {label} {
  foreach corner $::corners {
    puts [format "ECO %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# The routed extraction with the kit's rules and cut resistances, as sign-off
# extracts, made by scripts/eco_extract.tcl before this session. Runs r14
# and r16 extracted here and timed without it, since the timer sees an
# extraction only through a SPEF read back (r16 read hold at FF as -44.1 ps
# on 1,465 endpoints, where sign-off's SPEF gives -18.7 ps on 23).
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# Port budgets count from the mean clock arrival, which the SDC measures when
# it is read. load_design read it before any parasitics, so it is read again
# here, as sign-off reads it after its SPEF. Run r17's first hold pass did
# not, and read -10.1 ps where sign-off read -18.7 ps on the same database.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source constraints/ssu_func.sdc
set_propagated_clock [all_clocks]
report_slack before

# Where every cell stands, to find what repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# The flow's routing layers and adjustments. The incremental global route of
# run r16 ran without them and stopped on congestion (GRT-0116).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Setup first, then hold with the flow's margin. Pin swaps, clones and
# removed buffers would move pins between nets of cells that stay put, which
# the wire clean-up below cannot see, so repair only resizes and adds buffers.
set_dont_use $::env(DONT_USE_CELLS)
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
# Slew and capacitance first: r10 had 544 pins over Liberty's 320 ps at SS
# with sign-off's parasitics
repair_design -verbose
report_slack after_repair_design
if {"WC" in $corners} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$moves -verbose
}
if {"BC" in $corners} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$moves -verbose
}
# Only new and resized cells may move: the rest are locked while legalizing
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The flow's padding, so that new cells leave the neighbours' pins reachable
set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $pad -right $pad
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of new, resized or moved cells lose their wires and are routed again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: $touched cells new, resized or moved"
report_slack after_repair

global_route -end_incremental
set_propagated_clock [all_clocks]

# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a net that repair did not touch (run r11's first try). Its cell's nets
# then lose their wires too, and the route runs again, at most four times.
proc destroy_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
for {set attempt 1} {1} {incr attempt} {
  # The router's messages go to a log of their own, where the error's text is
  set route_log $::env(LOG_DIR)/6_0_eco_route_$attempt.log
  puts "ECO: route attempt $attempt, messages in $route_log"
  utl::redirectFileBegin $route_log
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
  utl::redirectFileEnd
  if {!$failed} {
    puts "ECO: route attempt $attempt done"
    break
  }
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    utl::error FLW 971 "ECO: detailed route failed ($message), see $route_log"
  }
  # The message gives the database's own name, brackets escaped
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "ECO: no instance $inst_name after DRT-1231"
  }
  puts "ECO: route attempt $attempt stopped at $inst_name/$pin_name; its nets are routed again"
  destroy_wires $inst
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
