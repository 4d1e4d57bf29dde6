# After the clock tree: macros back on the tree, constraints again, repair

set block [ord::get_db_block]

# Net above a clock pin, through the tree's buffers only
proc clock_source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Wide leaves split
#
# The tree builder gave the small gated trees (hold-off counters, replay
# records) leaf nets up to 97 um across with the driver, and their pins
# reached 102 ps of slew at SS with placement parasitics. A leaf net wider
# than 40 um, driver included, has its sinks split in halves along the
# longer side until each group spans 20 um, and each group gets a buffer at
# its centre. Where the leaf's driver is a tree buffer, the group buffers are
# its siblings on the net above, so the split adds no level: a level more in
# front of the pass-through registers put them 93 ps after the port
# registers' mean arrival at SS in run r13.
proc leaf_groups {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [leaf_groups [lrange $sorted $half end] $limit]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set dbu [$block getDbUnitsPerMicron]
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set leaf_nets [$net getName] $net
    }
  }
}
set split_nets 0
set split_buffers 0
set split_groups {}
set driver_moves {}
dict for {name net} $leaf_nets {
  set sinks {}
  set driver {}
  set driver_iterm {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_centre $iterm]
      set driver_iterm $iterm
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lappend sinks [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] {*}[pin_centre $iterm] $iterm]
  }
  if {!$leaf || $driver eq "" || [llength $sinks] < 2} {
    continue
  }
  set xs [concat [lmap sink $sinks {lindex $sink 1}] [lindex $driver 0]]
  set ys [concat [lmap sink $sinks {lindex $sink 2}] [lindex $driver 1]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 40.0} {
    continue
  }
  set driver_inst [$driver_iterm getInst]
  set driver_master [$driver_inst getMaster]
  set parent_net "NULL"
  if {[string match BUF* [$driver_master getName]]} {
    set parent_net [[$driver_inst findITerm A] getNet]
  }
  set groups [leaf_groups $sinks 20.0]
  if {$parent_net ne "NULL"} {
    # The first group stays on the leaf's own driver, which moves to that
    # group's centre. Left where the tree builder put it, one such driver in
    # runs r30 and r34 stood 53 um east of its four registers (x = 36 to
    # 38 um), and sign-off read their clock pins at up to 366 ps of slew at
    # TT against 60 ps.
    set first [lindex $groups 0]
    lappend driver_moves [list $driver_inst \
      [expr {[tcl::mathop::+ {*}[lmap sink $first {lindex $sink 1}]] / [llength $first]}] \
      [expr {[tcl::mathop::+ {*}[lmap sink $first {lindex $sink 2}]] / [llength $first]}]]
  }
  foreach group [lrange $groups [expr {$parent_net eq "NULL" ? 0 : 1}] end] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set pins [lmap sink $group {lindex $sink 0}]
    set target $name
    if {$parent_net ne "NULL"} {
      # The group moves to the net above and gets its buffer there
      set target [$parent_net getName]
      foreach pin $pins {
        disconnect_pin $name $pin
        connect_pin $target $pin
      }
    }
    lappend split_groups [list $target $pins $x $y]
  }
  incr split_nets
}

# Leaf drivers to their groups' centres; detailed placement legalizes them
# after the repair below
set moved_far 0.0
foreach move $driver_moves {
  lassign $move inst x y
  set master [$inst getMaster]
  set old_box [$inst getBBox]
  set old_x [expr {([$old_box xMin] + [$old_box xMax]) / 2.0 / $dbu}]
  set old_y [expr {([$old_box yMin] + [$old_box yMax]) / 2.0 / $dbu}]
  set distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
  if {$distance > $moved_far} {
    set moved_far $distance
  }
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
puts [format "Clock tree: %d leaf drivers moved to their first group's centre, the farthest by %.1f um" \
  [llength $driver_moves] $moved_far]

# The pin moves leave the estimate stale, which insert_buffer refuses (EST-0104)
estimate_parasitics -placement
foreach group $split_groups {
  lassign $group target pins x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets $target] -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_split_$split_buffers -net_name clknet_split_$split_buffers
  incr split_buffers
}
puts "Clock tree: $split_nets wide leaf nets split with $split_buffers buffers"

# Each macro joins the leaf net of the nearest register on its own clock
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set box [$inst getBBox]
  lappend leaves [list [[clock_source_net $net] getName] [$net getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set macro_count 0
set ::ssu_clock_buffer BUFx12_ASAP7_75t_SL
dict for {name source} $::ssu_macro_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_source leaf_net leaf_x leaf_y
    if {$leaf_source ne $source} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "No register leaf of $source for macro $name"
  }
  $pin connect [$block findNet $best]
  puts [format "Clock tree: %s clk on %s, %.1f um from its register" $name $best \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]

  # A macro's clock pin on the leaf itself slowed the leaf's other pins to
  # 91 ps at SS, so the macro gets a buffer of its own at its pin
  set macro_pin [get_pins "[$inst getName]/clk"]
  insert_buffer -buffer_cell $::ssu_clock_buffer -net [get_nets -of_objects $macro_pin] \
    -load_pins $macro_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_$macro_count -net_name clknet_macro_$macro_count
  incr macro_count
}


# Port budgets count from the registers' mean clock arrival now
set ::clock_tree_built 1
source $::env(SSU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at SS and FF together, each with its margin. The setup
# repair is bounded: in run r37 and the runs after it the worst slack stopped
# moving within 400 iterations while the repair went on for most of an hour,
# and the full repair follows on the global route's parasitics. The bound
# passes one more iteration for each endpoint still failing, and the hold
# repair in the same call ran to its own end in run r41 (2,277 endpoints).
repair_timing_helper -max_iterations $::env(CTS_REPAIR_ITERATIONS)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
global_connect
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
