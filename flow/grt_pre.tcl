# Ahead of the global route

# Without the region the table spans the core, and the room would cover it all
if {$::env(LOOP_REGION) && $::env(TABLE_PAD_SITES) > 0} {
  source [file join [file dirname [info script]] grt_spread.tcl]
}

# Less global-route room in named places, for the detailed router: groups of
# six in GRT_REGION_ADJUST, x0 y0 x1 y1 (um) layer adjustment. Run r27's
# detailed route stalled where the global route had loaded M4 and M5 about
# half as much again as in parts that routed clean (record r31). A box over
# a macro wraps the capacity round in this OpenROAD (M3 read 27.8 million
# tracks against 1.8 million), so a box that reaches a macro is refused.
if {[info exists ::env(GRT_REGION_ADJUST)] && [llength $::env(GRT_REGION_ADJUST)] > 0} {
  if {[llength $::env(GRT_REGION_ADJUST)] % 6 != 0} {
    utl::error FLW 983 "GRT_REGION_ADJUST needs groups of six: x0 y0 x1 y1 layer adjustment"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {x0 y0 x1 y1 layer adjustment} $::env(GRT_REGION_ADJUST) {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $x1 * $dbu && [$box xMax] > $x0 * $dbu
          && [$box yMin] < $y1 * $dbu && [$box yMax] > $y0 * $dbu} {
        utl::error FLW 984 "GRT_REGION_ADJUST box ($x0 $y0 $x1 $y1) reaches macro [$inst getName]"
      }
    }
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
    puts "Global route: $layer adjusted to $adjustment in ($x0 $y0) to ($x1 $y1)"
  }
}
