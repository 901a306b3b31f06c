read_db $::env(VT_SHARE_DB)

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  puts "MASTER $name $count $width $height [$master getType]"
}
