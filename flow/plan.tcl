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
# outer edge inward. Every RAM stands upright with its pin edge west, toward the queues at the
# inside corner. The RAM pins are 0.024 um squares on M4 at a 0.096 um pitch, and each needs
# about 0.083 um of M4 along its track to meet the layer's minimum area: on a vertical edge every
# pin has a track of its own, but turned on a horizontal edge they share one track and cannot
# be reached without spacing errors (2,812 router markers on the turned RAMs after the fourth
# pass's second iteration, one on the upright ones). A multiple of 2.16 um in y keeps the pins on
# the M4 tracks and the RAM on a row boundary.
set ::ram_width 6.08
set ::ram_height 16.8
set ::ram_channel $::env(RAM_CHANNEL_UM)

# upper-left arm: queues 0 and 2, one column set back from the vertical notch edge
set ::upper_ram_x [expr {0.054 * ceil(($::plan_notch_x - $::plan_margin - $::ram_channel - $::ram_width) / 0.054)}]
set ::upper_ram_top [expr {2.16 * floor(($::plan_height - $::plan_margin - $::ram_height) / 2.16)}]
set ::upper_ram_pitch 17.28

# lower-right arm: queues 1 and 3, one row set back from the horizontal notch edge, with a gap of
# 10.8 um west of each RAM for its pins' wires
set ::lower_ram_y [expr {2.16 * floor(($::plan_notch_y - $::plan_margin - $::ram_channel - $::ram_height) / 2.16)}]
set ::lower_ram_right [expr {0.054 * floor(($::plan_width - $::plan_margin - $::ram_width) / 0.054)}]
set ::lower_ram_pitch 16.848

# arm and slot of each queue's first RAM, slot 0 at the arm's outer end
set ::ram_slots {0 {upper 2} 1 {lower 2} 2 {upper 0} 3 {lower 0}}

# Origin and orientation of the RAM in a slot.
proc ram_place {arm slot} {
  if {$arm eq "upper"} {
    return [list $::upper_ram_x [expr {$::upper_ram_top - $slot * $::upper_ram_pitch}] R0]
  }
  return [list [expr {$::lower_ram_right - $slot * $::lower_ram_pitch}] $::lower_ram_y R0]
}

# Span of a slot's issue pins along its notch edge, low end first: beside the RAM in the upper
# arm, and over the RAM and the gap west of it in the lower arm.
proc ram_span {arm slot} {
  lassign [ram_place $arm $slot] x y
  if {$arm eq "upper"} {
    return [list $y [expr {$y + $::ram_height}]]
  }
  return [list [expr {$x + $::ram_width - $::ram_height}] [expr {$x + $::ram_width}]]
}

proc plan_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
