source $::env(PROJECT_DIR)/flow/plan.tcl

# Returns the issue port whose payload bit the RAM's read data bit 0 drives, through buffers.
proc ram_issue_port {inst} {
  set net [[$inst findITerm "rdata_out\[0\]"] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^iss_payload\[(\d+)\]$} [$bterm getName] -> bit]} {
        return [expr {$bit / 46}]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  utl::error FLW 911 "RAM [$inst getName] drives no iss_payload bit"
}

# RAMS
# Queue q's RAMs stand along its issue pins, upright with the pin edge west (R0).
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend rams $inst
  }
}
if {[llength $rams] != 8} {
  utl::error FLW 912 "expected 8 payload RAMs, found [llength $rams]"
}

set placed {}
foreach inst $rams {
  set port [ram_issue_port $inst]
  if {[dict exists $placed $port]} {
    utl::error FLW 913 "RAMs [dict get $placed $port] and [$inst getName] both drive issue port $port"
  }
  dict set placed $port [$inst getName]
  lassign [dict get $::ram_slots [expr {$port / 2}]] arm first
  lassign [ram_place $arm [expr {$first + $port % 2}]] x y orientation
  $inst setOrient $orientation
  $inst setLocation [plan_um $x] [plan_um $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 914 "RAM [$inst getName] of issue port $port at ($x, $y) $orientation"
}

# PIN TRACKS
# Every RAM signal pin's centre must lie on a track of its layer, across the layer's direction,
# or the router finds no access to it (DRT-0419) and leaves violations at the pin edge.
proc ram_pins_off_track {block inst} {
  set off {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict set layers [$layer getName] $layer
        }
      }
    }
    if {[dict size $layers] != 1} {
      lappend off "[[$iterm getMTerm] getName] (pins on [dict size $layers] routing layers)"
      continue
    }
    set layer [lindex [dict values $layers] 0]
    set rect [$iterm getBBox]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      lappend off "[[$iterm getMTerm] getName] ([$layer getName] at $centre)"
    }
  }
  return $off
}

foreach inst $rams {
  set off [ram_pins_off_track $block $inst]
  if {[llength $off] > 0} {
    utl::error FLW 915 "RAM [$inst getName]: [llength $off] pins off their tracks, first [lindex $off 0]"
  }
}
utl::info FLW 916 "all signal pins of the [llength $rams] RAMs lie on their tracks"
