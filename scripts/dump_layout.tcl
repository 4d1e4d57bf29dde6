# Writes the die, core, macros, standard cells and pins of a database as text
# for scripts/layout_picture.py. Usage (environment):
#   LAYOUT_DB=<file.odb> LAYOUT_DUMP=<out.txt> openroad -exit -no_init scripts/dump_layout.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_DUMP) w]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    # Registers keep the top-level unit they came from in their names
    set name [$inst getName]
    set kind [lindex [split $name "./"] 0]
    if {![string match u_* $kind]} {
      # Synthesis names most logic cells by number: colour them by threshold
      if {[string match *_SL [$master getName]]} {
        set kind logic_slvt
      } else {
        set kind logic_lvt
      }
    }
  }
  puts $out "inst $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  # Supply pins are the power grid straps themselves
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
close $out
