# Checkpoint macros, four a side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 920 "Expected 8 fakeram7_64x256 macros, found [llength $macros]"
}
set macros [lmap entry [lsort -dictionary -index 0 $macros] {lindex $entry 0}]

set master [[ord::get_db] findMaster fakeram7_64x256]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_ROWS_HALO_Y)

# x steps by 0.432 um (8 sites, 9 M5 tracks). y steps by 2.16 um (8 rows):
# an upright macro's M4 pins then sit on track, and a flipped one needs 1.08 more.
proc snap {value step offset} {
  return [expr {$step * floor(($value - $offset) / $step + 1e-6) + $offset}]
}

# Columns, with the channel for the corner macros' registers and clock buffers
set west_outer $left
set west_inner [snap [expr {$left + $width + $channel}] 0.432 0]
set east_outer [snap [expr {$right - $width}] 0.432 0]
set east_inner [snap [expr {$right - 2 * $width - $channel}] 0.432 0]

# Inner pair stacked across mid-height, corner macros flush with the core
set middle [expr {($bottom + $top) / 2}]
set inner_low [snap [expr {$middle - $halo - $height}] 2.16 0]
set inner_high [snap [expr {$inner_low + $height + 2 * $halo + 2.16 - 1e-6}] 2.16 0]
set corner_high [snap [expr {$top - $height}] 2.16 1.08]

# fakeram7_64x256 has every signal pin on its west edge (M4), so the west
# macros are mirrored to face the centre. The top corner macros are also
# flipped upside down, so that each corner macro keeps its data pins at its
# outer end, facing the strip above or below the inner pair.
# name x y orientation, west side first, bottom to top
set plan [list \
  [lindex $macros 0] $west_outer $bottom      MY \
  [lindex $macros 1] $west_inner $inner_low   MY \
  [lindex $macros 2] $west_inner $inner_high  MY \
  [lindex $macros 3] $west_outer $corner_high R180 \
  [lindex $macros 4] $east_outer $bottom      R0 \
  [lindex $macros 5] $east_inner $inner_low   R0 \
  [lindex $macros 6] $east_inner $inner_high  R0 \
  [lindex $macros 7] $east_outer $corner_high MX]

foreach {name x y orientation} $plan {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "Macro %s at %.3f %.3f %s" $name $x $y $orientation]
}
