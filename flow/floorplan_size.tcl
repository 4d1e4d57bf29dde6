# Die and core sized from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Flops are counted at the size of the scan flop that replaces them after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [regsub {^DFF([HL])QN(x[123])_} [$master getName] {SDF\1\2_}]
  if {$twin ne [$master getName]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze (the specification, section Outline),
# where the frozen netlist filled this core to 46.7% at the 47% target. A
# later RTL change keeps it, so the core is set here, not sized from the
# cells: sizing it again moved the die to 287.712 x 181.440 um in runs r22
# to r24, off the locked outline.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_width $::env(FLOORPLAN_CORE_WIDTH)
set core_height $::env(FLOORPLAN_CORE_HEIGHT)
set margin 2.16

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2, target %.0f%%" \
  $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "Floorplan: core %.3f x %.3f um, utilization %.2f%%, die %s" \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $::env(DIE_AREA)]
