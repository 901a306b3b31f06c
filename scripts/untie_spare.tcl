read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# BAD CASE
# Pin A of the first spare NAND2 leaves its tie cell for the output net of a scan flop, as a fix
# left half done would.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
# The spare is dont_touch, which odb enforces on its connections too (ODB-0370).
$spare setDoNotTouch 0
set pin [$spare findITerm A]
$pin disconnect
$pin connect [[$flop findITerm QN] getNet]
write_db $::env(OBJECTS_DIR)/3_place_untied_spare.odb
