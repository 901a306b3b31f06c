read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]

# BAD CASE
# wk_valid[0] leaves the bottom edge for the upper half of the left edge.
place_pin -pin_name {wk_valid[0]} -layer M4 -location [list 0 [expr {0.75 * $height}]] -pin_size {0.24 0.024} -force_to_die_boundary
write_db $::env(OBJECTS_DIR)/3_place_moved_pin.odb
