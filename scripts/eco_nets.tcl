# The ECO's nets: the passes remove the wires of every net that they touch,
# and the nets of pins that the detailed router stopped on in an earlier try
# (DRT-1231, a pin without an access point) lose theirs here. Sets eco_nets.
set block [ord::get_db_block]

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
