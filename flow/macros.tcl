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
# Queue q's RAMs stand along its issue pins: in the upper-left arm with the pin edge west (R0),
# in the lower-right arm with the pin edge south (R90).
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
