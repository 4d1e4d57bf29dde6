# Placed database with one fault: scan_in[3] also drives a functional D pin

set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_INPUT)
set block [[$db getChip] getBlock]

set net [[$block findBTerm "scan_in\[3\]"] getNet]
if {$net eq "NULL"} {
  puts "scan_in\[3\] has no net"
  exit 1
}
# Any scan flop off this chain's head: its D pin joins the scan input's net
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set d [$inst findITerm D]
  if {[$d getNet] eq $net} {
    continue
  }
  $d disconnect
  $d connect $net
  puts "[$inst getName]/D now on [$net getName]"
  odb::write_db $db $::env(FAULT_OUTPUT)
  exit 0
}
puts "no scan flop found"
exit 1
