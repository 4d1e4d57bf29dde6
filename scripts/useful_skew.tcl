# Useful skew on the setup endpoints, for the pre-route repair and the timing ECO
#
# On the release database (run r18) stage D's plan registers missed setup by
# 164 ps at D while every path out of them had 193 ps to spare, and their
# clock arrived 20 ps before the rename register's. A register whose D input
# has less than `threshold` of setup slack gets a chain of delay buffers in
# front of its clock pin, aiming at `aim`, as long as the paths out of it
# keep `margin` of setup slack and the data paths into it that much hold
# slack. Registers fed from a port, or feeding one, keep the clock that the
# port budgets assume. Returns the number of registers delayed.

proc skew_room {cell margin} {
  set room 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set room [expr {min($room, [get_property $pin slack_max])}]
  }
  set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name==D"]
  if {[llength $data] > 0} {
    set room [expr {min($room, [get_property $data slack_min])}]
  }
  return [expr {$room - $margin}]
}

proc useful_skew {label threshold aim margin step buffer} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set skew_groups [dict create]

  # The path objects go stale at the next timing query, so they are read first
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $threshold] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port] || [get_property [get_property $path startpoint] is_port]} {
      continue
    }
    lappend failing [list [get_full_name $endpoint] [get_property $path slack]]
  }
  foreach entry $failing {
    lassign $entry endpoint_name slack
    set endpoint [get_pins $endpoint_name]
    set cell [get_cells -of_objects $endpoint]
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]] || [get_property $endpoint lib_pin_name] ne "D"} {
      continue
    }
    set drives_port 0
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
        set drives_port 1
      }
    }
    if {$drives_port} {
      continue
    }
    set need [expr {$aim - $slack}]
    set room [skew_room $cell $margin]
    if {$room < 20.0} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend skew_groups [$clock_net getName] [list [get_full_name $cell]/CLK $need $room]
  }

  # A whole leaf is delayed where every register on it has the room, so that
  # the scan links inside the leaf keep their hold slack: its driver gets the
  # delay buffers in front of its input. Otherwise only the failing registers
  # move to a delayed net, whose last buffer takes the leaf driver's cell,
  # which the tree sized for such a load.
  set skew_buffers 0
  set skew_registers 0
  dict for {net_name members} $skew_groups {
    set need [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    set room [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    set pins [lmap member $members {lindex $member 0}]
    set leaf_net [$block findNet $net_name]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set leaf_master [[$leaf_driver getMaster] getName]
    set leaf_room 1e6
    set sinks 0
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      set sink [$iterm getInst]
      if {![string match SDF* [[$sink getMaster] getName]]} {
        set leaf_room -1e6
        continue
      }
      set leaf_room [expr {min($leaf_room, [skew_room [get_cells -of_objects [get_pins [$sink getName]/CLK]] $margin])}]
    }
    set whole [expr {[string match BUF* $leaf_master]
      && ($leaf_room >= min($need, $room) || ($leaf_room >= 20.0 && $leaf_room >= $room / 2))}]
    if {!$whole && [llength $pins] == $sinks} {
      continue
    }
    if {$whole} {
      set room $leaf_room
      set loads [list [$leaf_driver getName]/A]
      set location [$leaf_driver getLocation]
    } else {
      set loads $pins
      set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $pins 0]]]] getLocation]
    }
    set location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
    set target [expr {min($need, $room)}]
    set first_pin [lindex $pins 0]
    set start [get_property [get_pins $first_pin] arrival_max_rise]
    set added 0.0

    # One buffer at a time, while the next one still fits into the room
    while {$added + $step <= $target} {
      set before $added
      set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
      insert_buffer -buffer_cell $buffer -net $net -load_pins [get_pins $loads] \
        -location $location -buffer_name ${label}_skew_buf_$skew_buffers -net_name ${label}_skew_net_$skew_buffers
      incr skew_buffers
      set added [expr {[get_property [get_pins $first_pin] arrival_max_rise] - $start}]
      # A buffer that adds no delay would repeat for ever
      if {$added <= $before} {
        break
      }
    }
    if {$added > 0.0 && !$whole} {
      set last_buffer [[[$block findNet [get_full_name [get_nets -of_objects [get_pins $first_pin]]]] getFirstOutput] getInst]
      replace_cell [$last_buffer getName] $leaf_master
      set added [expr {[get_property [get_pins $first_pin] arrival_max_rise] - $start}]
    }
    if {$added > 0.0} {
      set moved [expr {$whole ? $sinks : [llength $pins]}]
      incr skew_registers $moved
      puts [format "Useful skew: %d registers on %s delayed by %.1f ps (needed %.1f, room %.1f)" \
        $moved $net_name $added $need $room]
    }
  }
  puts "Useful skew: $skew_buffers buffers in front of $skew_registers registers"
  return $skew_registers
}
