# Global route of the whole ECO result, for the guides of the ECO's own nets
#
# A global route with the old wires in place counts them against its
# capacity, and the ECO's nets went round the congested centre (run r30's
# first route: net38926, split from a net of 164 um, was routed over 574 um,
# and sign-off read 2.04 ns of slew on its pins). Here every wire is removed
# in this session only, the whole design is global-routed as the flow does
# it, and the guides of the ECO's nets are written to ECO_GUIDES for
# scripts/eco_route_keep.tcl. The database is not written.
# Environment: the flow's, CORNERS=WC with sign-off's slow libraries
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_nets.tcl]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose

set stream [open $::env(ECO_GUIDES) w]
set count 0
foreach net $eco_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $stream [list [$net getName] [[$guide getLayer] getName] \
      [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm] [$guide isJumper]]
    incr count
  }
}
close $stream
puts "ECO: $count guides of [llength $eco_nets] nets written"
