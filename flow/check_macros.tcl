# Macro legality: fixed, inside the core, on grid, clear of each other's halo, pins on track

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M4]] getGridY]]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::error FLW 940 "Macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 941 "Macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 942 "Macro $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -sorted -integer $tracks $pin_y] < 0} {
      utl::error FLW 943 "Pin [[$iterm getMTerm] getName] of macro $name is off the M4 tracks"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach first $macros {
  foreach second $macros {
    lassign $first name x0 y0 x1 y1
    lassign $second other u0 v0 u1 v1
    if {$name eq $other} {
      continue
    }
    if {$x0 - $halo < $u1 && $u0 < $x1 + $halo && $y0 - $halo < $v1 && $v0 < $y1 + $halo} {
      utl::error FLW 944 "Macro $other lies inside the halo of $name"
    }
  }
}
puts "Macro check: [llength $macros] macros legal"
