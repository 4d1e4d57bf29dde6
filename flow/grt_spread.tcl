# Pin access room around the strand table
#
# Detailed routing of run r27 stalled in two places: the table's write logic
# in the middle of the region, and the read multiplexers of the source
# entries just above it. Most of the violations were end-of-line keep-out
# and spacing on M2 and M3 between the pins of neighbouring cells, and the
# places were no fuller by area or by pins than others that routed. Two sites
# on each side of every cell there, instead of one, keep the neighbours' pin
# access apart. This runs ahead of the global route: moved after it, every
# net of the moved cells was routed again around the wires still in place, and
# setup at the global-route estimate went from -34.0 to -117.3 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left inf
set bottom inf
set right -inf
set top -inf
foreach inst [$block getInsts] {
  if {[string match u_alloc.u_strand_table.* [$inst getName]]} {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
}
if {$left == inf} {
  utl::error FLW 982 "No strand table cell found for the pin access room"
}
set margin [expr {$::env(TABLE_PAD_MARGIN) * $dbu}]
set left [expr {$left - $margin}]
set bottom [expr {$bottom - $margin}]
set right [expr {$right + $margin}]
set top [expr {$top + $margin}]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set padded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
    continue
  }
  set_placement_padding -instances [$inst getName] \
    -left $::env(TABLE_PAD_SITES) -right $::env(TABLE_PAD_SITES)
  incr padded
}
puts [format "Pin access: %d cells padded by %d sites in (%.1f %.1f) to (%.1f %.1f)" $padded \
  $::env(TABLE_PAD_SITES) [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
  [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
