# Supply checks on the finished grid

source [file join [file dirname [info script]] layer_rc.tcl]

set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 930 "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 9]"
}

# Cells are not placed yet, so only the grid and the macros are judged here
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
