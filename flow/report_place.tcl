# DESIGN
# Timed in mode func as sign-off reads it: scan_en held at 0, slow corner, ideal clocks.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set scene slow
set report [open $::env(REPORTS_DIR)/3_place_paths.rpt w]

proc section {title} {
  puts $::report "\n==== $title"
}

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  puts $::report [sta::redirect_string_end]
}

proc checks {args} {
  captured report_checks -path_delay max -scenes $::scene -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 {*}$args
}

proc pins_of {cells pattern} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc register_cells {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[llength [pins_of [list $cell] CLK]] > 0 && [llength [pins_of [list $cell] SI]] > 0} {
      lappend found $cell
    }
  }
  return [lsort -unique $found]
}

# SUMMARY
section "summary"
captured report_worst_slack -max -digits 1
captured report_tns -max -digits 1
captured report_worst_slack -min -digits 1
captured report_check_types -max_slew -max_capacitance -max_fanout -violators

section "worst path"
checks -group_path_count 1

# ENDPOINT SLACK
# Each endpoint's worst setup slack, counted below 0, 25, 50 and 75 ps.
section "endpoint slack histogram"
sta::redirect_string_begin
report_checks -path_delay max -scenes $scene -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 75 -digits 1
set lines [split [sta::redirect_string_end] "\n"]
set slacks {}
set verdicts 0
foreach line $lines {
  if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
    incr verdicts
  }
  if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> slack]} {
    lappend slacks $slack
  }
}
# A line that is not parsed, a worst slack that is not finite or one that the list does not hold
# stops the report rather than printing a short count.
set worst [worst_slack -max]
if {$worst > 1e6} {
  utl::error FLW 943 "no constrained endpoint (worst setup slack $worst)"
}
if {$verdicts != [llength $slacks]} {
  utl::error FLW 942 "[llength $slacks] of $verdicts endpoint lines parsed from report_checks -format end"
}
if {$worst < 75 && ([llength $slacks] == 0 || abs([tcl::mathfunc::min {*}$slacks] - $worst) > 0.1)} {
  utl::error FLW 944 "lowest parsed endpoint slack differs from the worst slack [format %.1f $worst]"
}
puts $report "endpoints with setup slack below (ps), of [llength $slacks] below 75"
foreach bound {0 25 50 75} {
  set count 0
  foreach slack $slacks {
    if {$slack < $bound} {
      incr count
    }
  }
  puts $report [format "  %3d %6d" $bound $count]
}

# RAM ADDRESS
section "worst paths to the RAM read addresses"
set rams [get_cells -filter "ref_name == fakeregfile_32x46" *]
checks -to [pins_of $rams raddr_in*] -group_path_count 3
section "worst paths to the RAM write ports"
checks -to [concat [pins_of $rams waddr_in*] [pins_of $rams wdata_in*] [pins_of $rams wen_in]] -group_path_count 1

# READ REQUEST REGISTERS
section "worst paths to the rfr_* registers"
set starts [get_fanin -to [get_ports rfr_*] -startpoints_only -flat]
set request_registers [register_cells $starts]
checks -to [pins_of $request_registers D] -group_path_count 3

# WAKEUP TREE
# The registered wakeup and kill tags fan out to every source of their own queue, or to
# dispatch's snoop. Each register's tree is measured through buffers and inverters down to its
# loads, and the register's place is given beside the centre of those loads (um).
section "wakeup and kill registers and their trees"
set wake_ends [get_fanout -from [get_ports {wk_* kill_*}] -endpoints_only -flat]
set wake_registers [register_cells $wake_ends]
set micron [$block getDbUnitsPerMicron]
puts $report "register buffers levels loads x y loads_x loads_y distance"
foreach cell $wake_registers {
  set inst [sta::sta_to_db_inst $cell]
  set net [[$inst findITerm QN] getNet]
  set frontier [list $net]
  set buffers 0
  set levels 0
  set loads 0
  set sum_x 0.0
  set sum_y 0.0
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
          incr buffers
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr loads
          lassign [$load getLocation] load_x load_y
          set sum_x [expr {$sum_x + $load_x}]
          set sum_y [expr {$sum_y + $load_y}]
        }
      }
    }
    if {[llength $next] > 0} {
      incr levels
    }
    set frontier $next
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $micron}]
  set y [expr {double($y) / $micron}]
  set centre_x [expr {$loads > 0 ? $sum_x / $loads / $micron : $x}]
  set centre_y [expr {$loads > 0 ? $sum_y / $loads / $micron : $y}]
  puts $report [format "%s %d %d %d %.1f %.1f %.1f %.1f %.1f" [get_full_name $cell] $buffers $levels $loads \
    $x $y $centre_x $centre_y [expr {hypot($x - $centre_x, $y - $centre_y)}]]
}
section "worst paths from the wakeup and kill registers"
checks -from [pins_of $wake_registers CLK] -group_path_count 3

# PATH CLASSES
section "worst paths to the clock-gate enables"
set gates [get_cells -filter "ref_name =~ ICG*" *]
checks -to [pins_of $gates ENA] -group_path_count 2
section "worst paths from the dispatch inputs"
checks -from [get_ports {disp_valid* disp_uop*}] -group_path_count 2
section "worst paths from the wakeup, notice and kill inputs"
checks -from [get_ports {wk_* dvn_* kill_*}] -group_path_count 2
section "worst paths from the reset input"
checks -from [get_ports rst_n] -group_path_count 2
section "worst paths from the read grants"
checks -from [get_ports rfg_*] -group_path_count 1
section "worst paths to the calendars"
checks -to [get_pins -hierarchical *calendar.*/D] -group_path_count 2
section "worst paths to the port outputs"
checks -to [get_ports {iss_* rfr_* disp_ready}] -group_path_count 2

close $report
utl::info FLW 941 "placed paths written to $::env(REPORTS_DIR)/3_place_paths.rpt"
