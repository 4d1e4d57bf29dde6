# Placed database with one fault: the head of the ring_clk chain swapped onto a core_clk chain

set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_INPUT)
set block [[$db getChip] getBlock]

# The flop right after each of two chain heads takes the other's scan input
set flops {}
foreach chain {0 15} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  # Through the port buffer
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set head [$iterm getInst]
    }
  }
  if {$head eq ""} {
    puts "chain $chain has no head on its scan input"
    exit 1
  }
  lappend flops $head
}
set first [[lindex $flops 0] findITerm SI]
set second [[lindex $flops 1] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[lindex $flops 0] getName] and [[lindex $flops 1] getName]"
odb::write_db $db $::env(FAULT_OUTPUT)
exit 0
