source $::env(PROJECT_DIR)/flow/plan.tcl

# Pins on a vertical edge are on M4, on a horizontal edge on M5, each centred on a track and
# reaching into the die from its edge. place_pin -force_to_die_boundary is not used: it moves
# a pin on a notch edge out to the bounding box of the L.
set ::pin_track_pitch 0.048
set ::pin_track_offset 0.012
set ::pin_length 0.24
set ::pin_width 0.024

proc snap_to_track {value} {
  return [expr {$::pin_track_offset + $::pin_track_pitch * round(($value - $::pin_track_offset) / $::pin_track_pitch)}]
}

proc bus_slice {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Spreads the pins evenly along one edge between two positions, in the given order.
proc place_along {edge position from to names} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $::pin_track_pitch} {
    utl::error FLW 901 "[llength $names] pins do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 902 "no port $name"
    }
    set along [snap_to_track [expr {$from + ($index + 0.5) * $step}]]
    set inward [expr {$edge in {left bottom} ? $::pin_length / 2 : -$::pin_length / 2}]
    if {$edge in {left notch_vertical}} {
      set layer M4
      set location [list [expr {$position + $inward}] $along]
      set size [list $::pin_length $::pin_width]
    } else {
      set layer M5
      set location [list $along [expr {$position + $inward}]]
      set size [list $::pin_width $::pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc issue_port_pins {port} {
  set names [list "iss_valid\[$port\]"]
  lappend names {*}[bus_slice iss_payload [expr {46 * $port}] 46]
  lappend names {*}[bus_slice iss_lane [expr {15 * $port}] 15]
  return $names
}

proc lane_pins {first count} {
  set names {}
  for {set lane $first} {$lane < $first + $count} {incr lane} {
    lappend names "rfg_avail\[$lane\]" "rfr_valid\[$lane\]"
    lappend names {*}[bus_slice rfr_tag [expr {8 * $lane}] 8]
  }
  return $names
}

set left 0.0
set bottom 0.0
set edge_gap 2.0

# LEFT EDGE
# Dispatch fills the lower half, the clock and reset sit at its top, scan takes the upper half.
set dispatch {}
for {set slot 0} {$slot < 4} {incr slot} {
  lappend dispatch "disp_valid\[$slot\]"
  lappend dispatch {*}[bus_slice disp_uop [expr {77 * $slot}] 77]
}
lappend dispatch disp_ready
place_along left $left $edge_gap [expr {$::plan_notch_y - 4.0}] $dispatch
place_along left $left [expr {$::plan_notch_y - 3.0}] [expr {$::plan_notch_y - 1.0}] {rst_n clk}

set scan [list scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along left $left [expr {$::plan_notch_y + 2.0}] [expr {$::plan_notch_y + 2.0 + 33 * 0.48}] $scan

# BOTTOM EDGE
# Wakeups, divider notices and the kill arrive under the inside corner, wakeups in the middle.
set execution {}
for {set queue 0} {$queue < 2} {incr queue} {
  lappend execution "dvn_valid\[$queue\]" {*}[bus_slice dvn_cycles [expr {6 * $queue}] 6]
}
for {set wakeup 0} {$wakeup < 6} {incr wakeup} {
  lappend execution "wk_valid\[$wakeup\]" {*}[bus_slice wk_tag [expr {8 * $wakeup}] 8]
  if {$wakeup == 2} {
    lappend execution kill_valid {*}[bus_slice kill_tag 0 8]
  }
}
for {set queue 2} {$queue < 4} {incr queue} {
  lappend execution "dvn_valid\[$queue\]" {*}[bus_slice dvn_cycles [expr {6 * $queue}] 6]
}
set execution_span [expr {[llength $execution] * 0.192}]
place_along bottom $bottom [expr {$::plan_notch_x - $execution_span / 2}] [expr {$::plan_notch_x + $execution_span / 2}] $execution

# NOTCH EDGES
# Read lanes 0 to 7 take the vertical edge and 8 to 15 the horizontal one, both at the inside
# corner. Each issue port lies along its own RAM, which stands behind the channel. The lanes
# take at least 0.12 um a pin, so on a small L they reach along the corner's RAM, and that RAM's
# port starts 1 um beyond them.
set lane_step 0.12
set lane_count [llength [lane_pins 0 8]]
set lane_end(upper) [expr {max([lindex [ram_span upper 3] 0] - 1.0, $::plan_notch_y + $edge_gap + $lane_count * $lane_step)}]
set lane_end(lower) [expr {max([lindex [ram_span lower 3] 0] - 1.0, $::plan_notch_x + $edge_gap + $lane_count * $lane_step)}]
place_along notch_vertical $::plan_notch_x [expr {$::plan_notch_y + $edge_gap}] $lane_end(upper) [lane_pins 0 8]
place_along notch_horizontal $::plan_notch_y [expr {$::plan_notch_x + $edge_gap}] $lane_end(lower) [lane_pins 8 8]

foreach {queue slot} $::ram_slots {
  lassign $slot arm first
  for {set side 0} {$side < 2} {incr side} {
    set port [expr {2 * $queue + $side}]
    lassign [ram_span $arm [expr {$first + $side}]] low high
    set low [expr {max($low, $lane_end($arm) + 1.0)}]
    if {$arm eq "upper"} {
      place_along notch_vertical $::plan_notch_x $low $high [issue_port_pins $port]
    } else {
      place_along notch_horizontal $::plan_notch_y $low $high [issue_port_pins $port]
    }
  }
}

# every port placed
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 903 "port [$bterm getName] has no place in the plan"
  }
}
