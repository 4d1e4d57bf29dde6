# Scan flops swapped in by odb, since scan_replace crashes on asap7

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# SI tie until the chains are stitched by placement. One TIELO drives every
# SI pin, and repair_design buffers that net during placement.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

# SDFH for rising-edge flops, SDFL for falling-edge ones. swapMaster refuses
# masters with other pins, so each flop is rebuilt under its own name.
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin [regsub {^DFF([HL])QN(x[123])_} $name {SDF\1\2_}]
  if {$twin eq $name} {
    continue
  }
  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr replaced
}
puts "Scan replace: $replaced flops"

# Anything left that is sequential and not a scan flop has no scan twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    utl::error FLW 903 "[$inst getName] ($name) has no scan twin"
  }
}
