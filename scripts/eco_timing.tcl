# Timing ECO on the routed database: repair with the routed parasitics, then
# legalize what changed. Run through the flow on the ECO variant (make
# flow-eco), whose 6_1_fill.odb starts as a copy of the routed variant's and
# whose 6_1_fill.sdc reads the SDC of the pass's mode (ECO_MODE) as sign-off
# does. One pass repairs at the corner that CORNERS loads, each in a session
# of its own as sign-off times them: the slow corner in func for slew, useful
# skew and setup, the fast one in each mode for hold. Detailed routing runs
# once after the last pass, after a global route of the whole design
# (scripts/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set corners $::env(CORNERS)

proc report_slack {label} {
  foreach corner $::corners {
    puts [format "ECO %s corner %s mode $::env(ECO_MODE) setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Placement estimate first, then the routed extraction over it. The SPEF
# replaces the estimate on every net that it holds, and repair estimates
# again only the nets that it makes or changes. Without an estimate, run r20
# timed its new nets with no wire at all (EST-0027).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The routed extraction with the kit's rules and cut resistances, as sign-off
# extracts, made by scripts/eco_extract.tcl before this session. Runs r14
# and r16 extracted here and timed without it, since the timer sees an
# extraction only through a SPEF read back (r16 read hold at FF as -44.1 ps
# on 1,465 endpoints, where sign-off's SPEF gives -18.7 ps on 23).
read_spef $::env(ECO_SPEF)

# Port budgets count from the mean clock arrival, which the SDC measures when
# it is read. load_design read it before any parasitics, so it is read again
# here, as sign-off reads it after its SPEF. Run r17's first hold pass did
# not, and read -10.1 ps where sign-off read -18.7 ps on the same database.
set ::SIGNOFF_MODE $::env(ECO_MODE)
set ::clock_tree_built 1
source constraints/ssu_$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
report_slack before

# Where every cell stands and what every net connects, to find what repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

remove_fillers

# Buffers stay, since removal could take the buffer off a port, which the
# electrical check requires
set_dont_use $::env(DONT_USE_CELLS)
if {"WC" in $corners && $::env(ECO_MODE) eq "func"} {
  # Slew and capacitance first, on the long nets that sign-off's extraction
  # reads slow (152 pins over Liberty's 320 ps at SS in run r18)
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  report_slack after_repair_design

  # Useful skew on the endpoints still failing, aiming at 10 ps of slack.
  # The scan link into a delayed register loses the same hold slack, and the
  # fast-corner passes buffer it (sign-off times SI hold in both modes).
  source [file join [file dirname [info script]] useful_skew.tcl]
  useful_skew eco -10 10 $::env(ECO_SKEW_MARGIN) $::env(ECO_SKEW_STEP) $::env(ECO_SKEW_BUFFER)
  report_slack after_skew

  # The margin covers the placement estimate of the nets that repair makes,
  # which reads fast against the routed extraction
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
}
if {"BC" in $corners} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
}
report_slack after_repair

# Only new and resized cells may move: the rest are locked while legalizing
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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

# Nets that gained or lost a pin, and nets of new, resized or moved cells,
# lose their wires, so that the next pass's extraction does not read them
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed_nets] nets of $changed_cells cells new, resized or moved"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: pass done"
