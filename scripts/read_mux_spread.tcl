# Spread of the strand table's read multiplexers in a placed database
#
#   SPREAD_DB=path.odb [SPREAD_BITS=11] openroad -exit -no_init -no_splash scripts/read_mux_spread.tcl
#
# Stage D reads one strand table entry for each source of each slot into
# u_alloc.a_source_entries, SPREAD_BITS register bits per source. For each
# source this prints the logic cells within SPREAD_DEPTH cells (6 by
# default) of its register bits, which take in its multiplexer tree (the
# whole fan-in reaches most of stage D), their bounding box and the share of
# it that they fill, and the largest number of them in one 5 um bin. Run
# r45's detailed route stalled where one such tree sat in about 8 x 12 um.
read_db $::env(SPREAD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bits [expr {[info exists ::env(SPREAD_BITS)] ? $::env(SPREAD_BITS) : 11}]
set depth [expr {[info exists ::env(SPREAD_DEPTH)] ? $::env(SPREAD_DEPTH) : 6}]

proc is_sequential {master} {
  if {[$master isBlock]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} { return 1 }
  }
  return 0
}

# Source entry registers by bit
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_alloc\.a_source_entries\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict lappend registers [expr {$bit / $bits}] $inst
  }
}
if {[dict size $registers] == 0} {
  utl::error FLW 990 "No u_alloc.a_source_entries register found"
}

set bin [expr {5 * $dbu}]
set rows {}
foreach group [lsort -integer [dict keys $registers]] {
  set pins {}
  foreach inst [dict get $registers $group] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend pins $iterm
      }
    }
  }
  set cells 0
  set area 0.0
  set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
  array unset bins
  array unset seen
  # Walk back from the D pins through the drivers, up to SPREAD_DEPTH cells
  # deep, stopping at registers
  set queue {}
  foreach pin $pins { lappend queue [list $pin 1] }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] iterm level
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[info exists seen($name)]} { continue }
      set seen($name) 1
      if {[is_sequential [$inst getMaster]]} { continue }
      set box [$inst getBBox]
      incr cells
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
      set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
      incr bins($key)
      if {$level < $depth} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend queue [list $input [expr {$level + 1}]] }
        }
      }
    }
  }
  if {$cells == 0} {
    utl::error FLW 991 "Source $group has no logic in its fan-in"
  }
  set most 0
  foreach key [array names bins] { set most [expr {max($most, $bins($key))}] }
  set box_area [expr {max(1.0, double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu)}]
  lappend rows [list $group $cells $area [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {100.0 * $area / $box_area}] $most]
}
puts "source cells cell_um2 box_um fill_pct most_in_5um_bin"
set fills {}
set mosts {}
foreach row $rows {
  lassign $row group cells area bx0 by0 bx1 by1 fill most
  puts [format "%6d %5d %8.1f (%.1f %.1f)-(%.1f %.1f) %5.1f %4d" $group $cells $area $bx0 $by0 $bx1 $by1 $fill $most]
  lappend fills $fill
  lappend mosts $most
}
puts [format "max_fill_pct %.1f" [tcl::mathfunc::max {*}$fills]]
puts [format "max_cone_cells_in_5um_bin %d" [tcl::mathfunc::max {*}$mosts]]
