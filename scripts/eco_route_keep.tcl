# Guides for the ECO's nets, keeping every other wire as routed. The ECO
# passes remove the wires of every net that they touch, so the nets without a
# wire are exactly the ECO's. The detailed router then routes only those in
# its first iteration (its incremental rip-up mode skips nets that arrive
# with wires) and touches an old net only to clear a violation. Run r24
# removed every wire after the ECO and lost the ECO's own repair.
# Environment: the flow's, CORNERS=WC with sign-off's slow libraries
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_nets.tcl]

# The ECO's nets take their guides from the global route of the whole design
# (scripts/eco_guides.tcl), and the old nets keep their wires and guides. An
# incremental global route was tried first, but in a session loaded from the
# database it left the ECO's new nets without guides and kept the old guides
# of the nets that the ECO split. A global route of the ECO's nets alone, with
# the old wires in place, sent them round the congested centre.
set tech [[ord::get_db] getTech]
foreach net $eco_nets {
  $net clearGuides
}
set stream [open $::env(ECO_GUIDES)]
set count 0
while {[gets $stream line] >= 0} {
  lassign $line name layer via x0 y0 x1 y1 term jumper
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "ECO: guide for $name, which is not one of the ECO's nets"
  }
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
    [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}] $box 0]
  $guide setIsConnectedToTerm $term
  $guide setIsJumper $jumper
  incr count
}
close $stream
set unguided 0
foreach net $eco_nets {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "ECO: $unguided of the ECO's nets have no guides"
}
puts "ECO: $count guides read"

# Detours: guide length against the pins' bounding box (run r21's incremental
# route sent one net 638 um round for loads within 80 um)
set dbu [$block getDbUnitsPerMicron]
set detours {}
set long 0
foreach net $eco_nets {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set guide_um [expr {double($length) / $dbu}]
  set span_um [expr {double($span) / $dbu}]
  if {$guide_um > 50.0 && $guide_um > 3.0 * $span_um} {
    incr long
  }
  lappend detours [list [$net getName] [expr {$guide_um - $span_um}] $guide_um $span_um]
}
puts "ECO: $long nets with guides over 50 um and three times their pins' span"
foreach entry [lrange [lsort -real -decreasing -index 1 $detours] 0 9] {
  puts [format "ECO detour %-50s extra %7.1f um guide %7.1f um span %7.1f um" {*}$entry]
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "ECO: global route done"
