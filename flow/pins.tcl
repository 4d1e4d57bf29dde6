# Pin placement by edge and layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Bits of a port in index order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(?:\\\[(\\d+)\\\])?\$" [$bterm getName] -> index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 910 "No port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# A row of pins along one edge, from a start coordinate at a fixed pitch
proc place_row {names layer edge start pitch} {
  set width [dict get {M4 0.024 M5 0.024 M7 0.032} $layer]
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $::die_height]; set size [list $width 0.192] }
      south { set location [list $position 0]; set size [list $width 0.192] }
      west  { set location [list 0 $position]; set size [list 0.192 $width] }
      east  { set location [list $::die_width $position]; set size [list 0.192 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Rename, north centre on M5
set names [concat [port_bits rn_valid] [port_bits rn_ready] [port_bits rn_uop]]
set pitch 0.096
place_row $names M5 north [expr {($::die_width - [llength $names] * $pitch) / 2}] $pitch

# Clusters, south centre on M5: cluster 0 to 3 from west to east, each with
# its micro-op lanes, copy lanes, credits and empty bits together
set lane_width [expr {[llength [port_bits cl_uop]] / 16}]
set uop_bits [port_bits cl_uop]
set uop_valid [port_bits cl_uop_valid]
set copy_bits [port_bits cl_copy]
set copy_valid [port_bits cl_copy_valid]
set uop_credit [port_bits cl_uop_credit]
set copy_credit [port_bits cl_copy_credit]
set empty [port_bits cl_empty]
set queues [expr {[llength $empty] / 4}]
set names {}
for {set k 0} {$k < 4} {incr k} {
  for {set lane [expr {4 * $k}]} {$lane < 4 * $k + 4} {incr lane} {
    lappend names [lindex $uop_valid $lane]
    lappend names {*}[lrange $uop_bits [expr {$lane * $lane_width}] [expr {($lane + 1) * $lane_width - 1}]]
  }
  for {set lane [expr {2 * $k}]} {$lane < 2 * $k + 2} {incr lane} {
    lappend names [lindex $copy_valid $lane]
    lappend names {*}[lrange $copy_bits [expr {$lane * 11}] [expr {$lane * 11 + 10}]]
  }
  lappend names {*}[lrange $uop_credit [expr {3 * $k}] [expr {3 * $k + 2}]]
  lappend names {*}[lrange $copy_credit [expr {2 * $k}] [expr {2 * $k + 1}]]
  lappend names {*}[lrange $empty [expr {$queues * $k}] [expr {$queues * ($k + 1) - 1}]]
}
place_row $names M5 south [expr {($::die_width - [llength $names] * $pitch) / 2}] $pitch

# Pass-through on M7 across the whole width, pt_in[i] straight above pt_out[i]
set inputs [port_bits pt_in]
set pitch [expr {$core_width / [llength $inputs]}]
set start [expr {$core_left + $pitch / 2}]
place_row $inputs M7 north $start $pitch
place_row [port_bits pt_out] M7 south $start $pitch

# Reorder buffer, east edge at mid-height on M4
set names [concat [port_bits rob_recover_valid] [port_bits rob_recover_tag] [port_bits rob_recover_slot]]
set pitch 0.192
place_row $names M4 east [expr {($::die_height - [llength $names] * $pitch) / 2}] $pitch

# Ring, clocks, resets and scan, west edge at mid-height on M4
set names [concat [port_bits ring_in_valid] [port_bits ring_in_data] \
  [port_bits ring_out_valid] [port_bits ring_out_data] \
  [port_bits rst_ring_n] [port_bits ring_clk] [port_bits core_clk] [port_bits rst_core_n] \
  [port_bits scan_en] [port_bits scan_in] [port_bits scan_out]]
place_row $names M4 west [expr {($::die_height - [llength $names] * $pitch) / 2}] $pitch

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    utl::error FLW 911 "Port [$bterm getName] has no place"
  }
}
