# Guides for the ECO's nets, keeping every other wire as routed. The ECO
# passes remove the wires of every net that they touch, so the nets without a
# wire are exactly the ECO's. The detailed router then routes only those in
# its first iteration (its incremental rip-up mode skips nets that arrive
# with wires) and touches an old net only to clear a violation. Run r24
# removed every wire after the ECO and lost the ECO's own repair.
# Environment: the flow's, CORNERS=WC with sign-off's slow libraries
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)

# Nets of the pins that the detailed router stopped on in an earlier try
# (DRT-1231, a pin without an access point) lose their wires as well and are
# routed again
set retry_pins {}
if {[info exists ::env(ECO_RETRY_PINS)] && [file exists $::env(ECO_RETRY_PINS)]} {
  set stream [open $::env(ECO_RETRY_PINS)]
  set retry_pins [split [string trim [read $stream]] "\n"]
  close $stream
}
set retry_nets 0
foreach name $retry_pins {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: no instance for pin $name"
  }
  set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr retry_nets
  }
}
puts "ECO: $retry_nets nets of [llength $retry_pins] pins from earlier detailed-route stops unrouted"

# The global router routes exactly the nets without wires, and the old nets
# keep their wires and guides. An incremental global route was tried first,
# but in a session loaded from the database it left the ECO's new nets
# without guides and kept the old guides of the nets that the ECO split (on
# r23's database 91 nets with guides over 50 um for pins a few um apart), and
# the detailed router refused the result.
set eco_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0} {
    continue
  }
  lappend eco_nets $net
}
puts "ECO: [llength $eco_nets] nets without wires"

# The old wires take their tracks out of the router's capacity (M2 keeps 52%
# of its tracks on r23's database), and there 23 gcells stayed one track over
# (GRT-0116). The detailed router clears that much, so congestion is allowed.
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose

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
