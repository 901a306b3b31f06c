read_db $::env(VT_SHARE_DB)

# Spare cells (flow/spare_cells.tcl) are listed apart from the logic.
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set kind [expr {[string match $::env(VT_SHARE_SPARE_PREFIX)* [$inst getName]] ? "SPARE" : "MASTER"}]
  dict incr counts [list $kind [[$inst getMaster] getName]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {key count} $counts {
  lassign $key kind name
  set master [[ord::get_db] findMaster $name]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  puts "$kind $name $count $width $height [$master getType]"
}
