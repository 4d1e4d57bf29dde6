# Ahead of the global route

# Without the region the table spans the core, and the room would cover it all
if {$::env(LOOP_REGION) && $::env(TABLE_PAD_SITES) > 0} {
  source [file join [file dirname [info script]] grt_spread.tcl]
}
