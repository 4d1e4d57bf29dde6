# Placement regions, ahead of global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc is_loop_cell {name} {
  foreach pattern $::env(LOOP_REGION_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Registers whose fan-in stays out of the region: every register outside it
# when LOOP_REGION_FREE is empty, otherwise those that it names
proc is_free_cell {name} {
  if {$::env(LOOP_REGION_FREE) eq ""} {
    return 1
  }
  foreach pattern $::env(LOOP_REGION_FREE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

# Allocation loop
#
# Left free, the placer spreads the loop: in run r13 the strand table's
# registers went from the west channel to the east one, and in run r39 stage
# A's registers sat at the east edge beside the rob pins while the steer
# register sat at the south beside the packing logic. The loop's registers
# and the logic that feeds only them are kept in a region in the centre
# column, between the inner macros. LOOP_REGION_CELLS names the loop's
# registers (stage A's by default; the strand table alone in run r27). A
# cell in the fan-in of a register that LOOP_REGION_FREE names stays free
# (the stage D register and the strand table, whose cones would take in the
# table reads), or of any register outside the loop when it is empty, and
# so do the tree and repair buffers that come later; the region is INCLUSIVE
# so that they can still go inside. LOOP_REGION_MIDDLE sets the height of
# the region's centre as a share of the core's.
if {$::env(LOOP_REGION)} {
  set loop_starts {}
  set other_starts [all_outputs]
  set sequential [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_sequential $master]} {
      continue
    }
    set name [$inst getName]
    dict set sequential $name 1
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"
          && [[$iterm getMTerm] getName] ni {CLK clk}} {
        lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
    if {[is_loop_cell $name] && ![$master isBlock]} {
      lappend loop_starts {*}$pins
    } elseif {[is_free_cell $name]} {
      lappend other_starts {*}$pins
    }
  }

  # Fan-in cones through logic; at a register the trace runs into its clock
  # only, and sequential cells are dropped afterwards
  set loop_cells [dict create]
  foreach cell [get_fanin -to $loop_starts -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set loop_cells [$inst getName] 1
    }
  }
  set other_cells [dict create]
  foreach cell [get_fanin -to $other_starts -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set other_cells [$inst getName] 1
    }
  }

  # Global placement counts each cell with its padding, so the region does too
  set pad 0
  if {[info exists ::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]} {
    set pad $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $sequential $name]} {
      if {![is_loop_cell $name] || [$master isBlock]} {
        continue
      }
    } elseif {![dict exists $loop_cells $name] || [dict exists $other_cells $name]} {
      continue
    }
    lappend members $inst
    set member_area [expr {$member_area + double([$master getWidth] + 2 * $pad * $site_width) * [$master getHeight] / $dbu / $dbu}]
  }

  # Centre column between the inner macros, as tall as the loop needs at the
  # region's density, centred at mid-height
  set inner_west 0.0
  set inner_east $core_right
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {double([$box xMin]) / $dbu}]
    set x_max [expr {double([$box xMax]) / $dbu}]
    if {$x_min > $core_left + 1.0 && $x_max < ($core_left + $core_right) / 2} {
      set inner_west [expr {max($inner_west, $x_max)}]
    }
    if {$x_max < $core_right - 1.0 && $x_min > ($core_left + $core_right) / 2} {
      set inner_east [expr {min($inner_east, $x_min)}]
    }
  }
  set loop_density $::env(LOOP_REGION_DENSITY)
  set left [expr {$inner_west + 2.0}]
  set right [expr {$inner_east - 2.0}]
  set height [expr {$member_area / $loop_density / ($right - $left)}]
  set middle [expr {$core_bottom + $::env(LOOP_REGION_MIDDLE) * ($core_top - $core_bottom)}]
  set bottom [expr {max($core_bottom, $middle - $height / 2)}]
  set top [expr {min($core_top, $middle + $height / 2)}]

  set region [odb::dbRegion_create $block loop]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region loop]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Regions: loop %d cells, %.0f um2, in %.1f x %.1f um at (%.1f %.1f) (%d shared cells left free)" \
    [llength $members] $member_area [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom \
    [llength [lmap name [dict keys $loop_cells] {expr {[dict exists $other_cells $name] ? $name : [continue]}}]]]
}

# Pass-through registers
#
# In run r13 the pass-through registers under the corner macros were pulled
# across them and legalized up to 60 um away, into the channels at
# mid-height, and their leaves were clocked up to 93 ps after the port
# registers' mean. They are placed here in a band along the south edge
# between the lower corner macros, next to pt_out and in the order of its
# pins, and held FIRM through global placement (a region band this thin
# left global placement oscillating). The long wire from pt_in is then on
# the input side, which also gives their hold paths some delay.
set pass_members {}
foreach inst [$block getInsts] {
  if {[string match u_passthru.* [$inst getName]]} {
    set bit -1
    regexp {pt_out\[(\d+)\]} [$inst getName] -> bit
    lappend pass_members [list $bit $inst]
  }
}
set pass_members [lmap entry [lsort -integer -index 0 $pass_members] {lindex $entry 1}]
set corner_west $core_left
set corner_east $core_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + $dbu} {
    continue
  }
  set x_min [expr {double([$box xMin]) / $dbu}]
  set x_max [expr {double([$box xMax]) / $dbu}]
  if {$x_max < ($core_left + $core_right) / 2} {
    set corner_west [expr {max($corner_west, $x_max)}]
  } else {
    set corner_east [expr {min($corner_east, $x_min)}]
  }
}
set band_left [expr {round(($corner_west + 2.0) * $dbu)}]
set band_right [expr {round(($corner_east - 2.0) * $dbu)}]
set band_rows $::env(PASS_BAND_ROWS)

# Free sites of the band's rows, taps and other fixed cells taken out
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $band_left + 5 * $dbu && [$box xMax] > $band_right - 5 * $dbu} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set rows [lrange $rows 0 [expr {$band_rows - 1}]]
if {[llength $rows] < $band_rows} {
  utl::error FLW 977 "Only [llength $rows] rows span the pass-through band"
}
foreach entry $rows {
  set box [[lindex $entry 1] getBBox]
  set band_left [expr {max($band_left, [$box xMin])}]
  set band_right [expr {min($band_right, [$box xMax])}]
}
set row_bottom [lindex $rows 0 0]
set row_top [expr {[lindex $rows end 0] + [[[lindex $rows end 1] getSite] getHeight]}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > $row_bottom && [$box yMin] < $row_top} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set width [[[lindex $pass_members 0] getMaster] getWidth]
set per_row [expr {int(ceil(double([llength $pass_members]) / $band_rows))}]
set pitch [expr {($band_right - $band_left) / $per_row}]
set slots {}
foreach entry $rows {
  lassign $entry y row
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set orient [$row getOrient]
  set height [[$row getSite] getHeight]
  for {set slot 0} {$slot < $per_row} {incr slot} {
    set x [expr {$origin + $site * int(round(double($band_left + $slot * $pitch - $origin) / $site))}]
    # Step right past any obstacle, one site at a time
    for {set step 0} {$step < 40} {incr step} {
      set clear 1
      foreach box $obstacles {
        lassign $box ox0 oy0 ox1 oy1
        if {$oy1 > $y && $oy0 < $y + $height && $ox1 > $x - $site && $ox0 < $x + $width + $site} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      incr x $site
    }
    if {!$clear} {
      utl::error FLW 976 "No free slot for a pass-through register near x [expr {$x / $dbu}] in the band"
    }
    lappend slots [list $x $y $orient]
    lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
}

# Slots by x, bit i to the i-th, so each register sits near its pins
set slots [lsort -integer -index 0 $slots]
foreach inst $pass_members slot [lrange $slots 0 [expr {[llength $pass_members] - 1}]] {
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts [format "Regions: %d pass-through registers FIRM in %d rows from x %.1f to %.1f um, pitch %.2f um" \
  [llength $pass_members] $band_rows [expr {double($band_left) / $dbu}] [expr {double($band_right) / $dbu}] \
  [expr {double($pitch) / $dbu}]]
