# Placed database with one fault: an inner west macro turned to face the die edge

set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_INPUT)
set block [[$db getChip] getBlock]

set core_left [[$block getCoreArea] xMin]
set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY" && [[$inst getBBox] xMin] > $core_left} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "no mirrored inner macro to turn"
  exit 1
}
$victim setPlacementStatus PLACED
$victim setOrient R0
$victim setPlacementStatus LOCKED
puts "turned [$victim getName] to R0"
odb::write_db $db $::env(FAULT_OUTPUT)
exit 0
