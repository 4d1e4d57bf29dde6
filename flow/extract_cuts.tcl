# Cut resistances for the post-route extraction, in ohms per cut as sign-off sets them

# set_layer_rc -via in the stages leaves V1 to V8 at these values in the odb
# already, but the extraction would otherwise read whatever the last RC file
# put there. V9 only carries the power grid.
foreach {name ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set cut [[ord::get_db_tech] findLayer $name]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    utl::error FLW 975 "no cut layer $name in the technology"
  }
  $cut setResistance $ohms
}
