# After global placement

# The pass-through registers were held FIRM only for global placement, so
# that legalization and repair may still touch them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_passthru.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# The loop region has done its work once the cells are placed. The detailed
# placer crashed on it (signal 11 in its padding check, placeGroups), so it
# legalizes the loop like any other cells.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
