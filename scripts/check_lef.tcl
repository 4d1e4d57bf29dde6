# The written abstract against the routed database it was written from

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
read_lef -library $::env(CHECK_LEF)
set master [[ord::get_db] findMaster ssu]
if {$master eq "NULL"} {
  puts "LEF master ssu FAIL (no MACRO ssu in $::env(CHECK_LEF))"
  exit 1
}

set failed 0
# Each problem begins with the item's name
proc report {name problems total} {
  set bad [llength [lsort -unique [lmap problem $problems { lindex $problem 0 }]]]
  if {$bad} {
    set shown [join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? {; ...} : {}}]
    puts "LEF $name [expr {min($bad, $total)}] of $total FAIL ($shown)"
    incr ::failed
  } else {
    puts "LEF $name $total of $total PASS"
  }
}

proc shapes {boxes} {
  lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

# Outline
set problems {}
if {[$master getType] ne "BLOCK"} { lappend problems "ssu class [$master getType]" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems "ssu size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}
if {[$die xMin] != 0 || [$die yMin] != 0} { lappend problems "ssu die origin is not 0 0" }
report outline $problems 1

# Signal pins: name, direction and every shape as placed, on the die's edge
set problems {}
set total 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr total
  set name [$term getName]
  set pin [$master findMTerm $name]
  if {$pin eq "NULL"} {
    lappend problems "$name missing"
    continue
  }
  if {[$pin getIoType] ne [$term getIoType]} {
    lappend problems "$name [$pin getIoType] against [$term getIoType]"
  }
  set placed [shapes [concat {*}[lmap bpin [$term getBPins] { $bpin getBoxes }]]]
  set written [shapes [concat {*}[lmap mpin [$pin getMPins] { $mpin getGeometry }]]]
  if {$placed ne $written} {
    lappend problems "$name shapes $written against $placed"
  }
  foreach shape $written {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 != 0 && $y1 != 0 && $x2 != [$die dx] && $y2 != [$die dy]} {
      lappend problems "$name on $layer off the edge"
    }
  }
}
foreach pin [$master getMTerms] {
  if {[$pin getSigType] ni {POWER GROUND} && [$block findBTerm [$pin getName]] eq "NULL"} {
    lappend problems "[$pin getName] not in the database"
  }
}
report signal_pins $problems $total

# Supply pins: exactly the straps of each net on M8 and M9
set problems {}
foreach {name use} {VDD POWER VSS GROUND} {
  set pin [$master findMTerm $name]
  if {$pin eq "NULL" || [$pin getSigType] ne $use} {
    lappend problems "$name no $use pin"
    continue
  }
  set straps {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend straps $box
      }
    }
  }
  set grid [lsort -unique [shapes $straps]]
  set written [lsort -unique [shapes [concat {*}[lmap mpin [$pin getMPins] { $mpin getGeometry }]]]]
  foreach layer {M8 M9} {
    set have [llength [lsearch -all -index 0 $written $layer]]
    set want [llength [lsearch -all -index 0 $grid $layer]]
    if {$have != $want || !$want} {
      lappend problems "$name $have shapes on $layer against $want straps"
    }
  }
  if {$grid ne $written} {
    lappend problems "$name shapes differ from the straps"
  }
}
report supply_pins $problems 2

# Obstructions: every layer up to M7 covered over the die, nothing on M8 or M9
set problems {}
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    dict set covered $layer 1
  }
  if {$layer in {M8 V8 M9}} {
    lappend problems "$layer obstructed"
  }
}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  if {![dict exists $covered $layer]} {
    lappend problems "$layer not obstructed over the block"
  }
}
report obstructions $problems 13

exit [expr {$failed > 0}]
