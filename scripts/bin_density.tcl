# Local cell density of a placed database, in square bins
#
#   BIN_DB=path.odb [BIN_UM=10] openroad -exit -no_init -no_splash scripts/bin_density.tcl
#
# Cell area (standard cells, taps and buffers; no fill) over the free area of
# each bin, where macros and their halos are not free. Prints a histogram, the
# worst bins and the figures bins_over_60 and max_bin_pct that the run records
# quote. Detailed routing of run r08 failed in the bins of 60 to 76%.
# Signal pins are counted in the bin of their cell's centre, per square
# micron of free area: detailed routing of run r27 stalled in bins of the
# loop region that were not the fullest by area.
read_db $::env(BIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {int([expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 10}] * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]; set y0 [$core yMin]
set nx [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
set ny [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]

# Area of box a inside bin (i, j)
proc overlap {xa ya xb yb i j} {
  global x0 y0 bin
  set bx [expr {$x0 + $i * $bin}]; set by [expr {$y0 + $j * $bin}]
  set w [expr {min($xb, $bx + $bin) - max($xa, $bx)}]
  set h [expr {min($yb, $by + $bin) - max($ya, $by)}]
  if {$w <= 0 || $h <= 0} { return 0.0 }
  return [expr {double($w) * $h}]
}
proc spread {array_name xa ya xb yb} {
  upvar $array_name acc
  global x0 y0 bin nx ny
  set i0 [expr {max(0, ($xa - $x0) / $bin)}]; set i1 [expr {min($nx - 1, ($xb - 1 - $x0) / $bin)}]
  set j0 [expr {max(0, ($ya - $y0) / $bin)}]; set j1 [expr {min($ny - 1, ($yb - 1 - $y0) / $bin)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      set a [overlap $xa $ya $xb $yb $i $j]
      if {$a > 0} { set acc($i,$j) [expr {[info exists acc($i,$j)] ? $acc($i,$j) + $a : $a}] }
    }
  }
}

array set cells {}
array set blocked {}
array set pins {}
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    # the macro and the halo that keeps rows away from it
    set halo 2000
    spread blocked [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { continue }
  if {![$inst isPlaced]} { continue }
  incr counted
  spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set i [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $bin}]
  set j [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $bin}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr pins($i,$j)
    }
  }
}

set full [expr {double($bin) * $bin}]
set rows {}
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set free [expr {$full - ([info exists blocked($i,$j)] ? min($blocked($i,$j), $full) : 0)}]
    if {$free < 0.25 * $full} { continue }
    set used [expr {[info exists cells($i,$j)] ? $cells($i,$j) : 0.0}]
    set count [expr {[info exists pins($i,$j)] ? $pins($i,$j) : 0}]
    lappend rows [list [expr {100.0 * $used / $free}] $i $j [expr {$count * double($dbu) * $dbu / $free}]]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
set hist [dict create]
foreach row $rows {
  set band [expr {min(9, int([lindex $row 0] / 10))}]
  dict incr hist $band
}
puts "bin_um [expr {$bin / $dbu}] cells $counted bins [llength $rows]"
foreach band {0 1 2 3 4 5 6 7 8 9} {
  puts [format "  %3d-%3d%%  %5d" [expr {$band * 10}] [expr {$band * 10 + 10}] [expr {[dict exists $hist $band] ? [dict get $hist $band] : 0}]]
}
set over 0
foreach row $rows { if {[lindex $row 0] > 60} { incr over } }
puts "worst bins (percent, x um, y um):"
foreach row [lrange $rows 0 9] {
  lassign $row pct i j
  puts [format "  %5.1f  %6.1f %6.1f" $pct [expr {($x0 + $i * $bin) / double($dbu)}] [expr {($y0 + $j * $bin) / double($dbu)}]]
}
puts [format "bins_over_60 %d" $over]
puts [format "max_bin_pct %.1f" [lindex $rows 0 0]]

# Signal pin density
set by_pins [lsort -real -decreasing -index 3 $rows]
puts "densest bins by signal pins (pins per um2, x um, y um, percent):"
foreach row [lrange $by_pins 0 9] {
  lassign $row pct i j density
  puts [format "  %5.2f  %6.1f %6.1f  %5.1f" $density [expr {($x0 + $i * $bin) / double($dbu)}] \
    [expr {($y0 + $j * $bin) / double($dbu)}] $pct]
}
# Run r23 routed clean with 18.6 pins per um2 at most in 10 um bins
set dense 0
foreach row $rows { if {[lindex $row 3] > 19.0} { incr dense } }
puts [format "bins_over_19_pins_per_um2 %d" $dense]
puts [format "max_pins_per_um2 %.2f" [lindex $by_pins 0 3]]
