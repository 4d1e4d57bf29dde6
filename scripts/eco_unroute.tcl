# Every signal wire of the repaired database goes, and the flow's own
# detailed route starts again from the global route that the ECO passes
# kept. Runs r11, r14 and r20 routed over the old wires, and each stopped on
# a pin that had lost its access point (DRT-1231) at a cell that the ECO
# had not touched, or ended with hundreds of violations on untouched clock
# nets.
# Environment: ECO_DB, ECO_OUT
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "ECO: wires of $unrouted nets removed"

# A net without a guide would stop the router, so say which here
if {[llength $unguided] > 0} {
  puts "ECO: [llength $unguided] nets without a global route: [lrange $unguided 0 19]"
  exit 1
}
write_db $::env(ECO_OUT)
