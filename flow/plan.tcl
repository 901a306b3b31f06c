# OUTLINE
# The die is a box without its upper-right quarter. Every figure below is in microns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::plan_width [expr {[$die dx] / double($dbu)}]
set ::plan_height [expr {[$die dy] / double($dbu)}]
set ::plan_notch_x [expr {$::plan_width / 2}]
set ::plan_notch_y [expr {$::plan_height / 2}]
set ::plan_margin $::env(CORE_MARGIN_UM)

# RAM LINES
# Each arm holds its two queues' four RAMs in one line along its notch edge, from the core's
# outer edge inward, set back from the notch edge by a channel that takes the pins' wires.
# The channel equals the row halo, so no sliver of row is left beside a RAM. Origins keep the
# RAM pins, small squares on M4 in every orientation, on the tracks of M4 (horizontal, pitch
# 0.048) and of M5 above them (vertical, pitch 0.048): in R0 a multiple of 2.16 in y; in R90 a
# multiple of 0.048 in y and 0.216 plus a multiple of 0.432 in x. So the RAMs of a line stand
# 17.28 and 16.848 apart. flow/macros.tcl stops the floorplan if a pin is off its track.
set ::ram_width 6.08
set ::ram_height 16.8
set ::ram_channel $::env(RAM_CHANNEL_UM)

# upper-left arm: queues 0 and 2, pin edge west
set ::upper_ram_x [expr {0.054 * ceil(($::plan_notch_x - $::plan_margin - $::ram_channel - $::ram_width) / 0.054)}]
set ::upper_ram_top [expr {2.16 * floor(($::plan_height - $::plan_margin - $::ram_height) / 2.16)}]
set ::upper_ram_pitch 17.28

# lower-right arm: queues 1 and 3, pin edge south
set ::lower_ram_y [expr {0.048 * ceil(($::plan_notch_y - $::plan_margin - $::ram_channel - $::ram_width) / 0.048)}]
set ::lower_ram_right [expr {0.216 + 0.432 * floor(($::plan_width - $::plan_margin - $::ram_height - 0.216) / 0.432)}]
set ::lower_ram_pitch 16.848

# arm and slot of each queue's first RAM, slot 0 at the arm's outer end
set ::ram_slots {0 {upper 2} 1 {lower 2} 2 {upper 0} 3 {lower 0}}

# Origin and orientation of the RAM in a slot.
proc ram_place {arm slot} {
  if {$arm eq "upper"} {
    return [list $::upper_ram_x [expr {$::upper_ram_top - $slot * $::upper_ram_pitch}] R0]
  }
  return [list [expr {$::lower_ram_right - $slot * $::lower_ram_pitch}] $::lower_ram_y R90]
}

# Span of a slot along its notch edge, low end first.
proc ram_span {arm slot} {
  lassign [ram_place $arm $slot] x y
  if {$arm eq "upper"} {
    return [list $y [expr {$y + $::ram_height}]]
  }
  return [list $x [expr {$x + $::ram_height}]]
}

proc plan_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
