proc func_timing {when} {
  utl::info FLW 972 [format "func %s: setup WNS %.1f TNS %.1f ps at slow, hold WNS %.1f TNS %.1f ps at fast" $when \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}

proc shift_timing {when} {
  utl::info FLW 973 [format "shift %s: hold WNS %.1f TNS %.1f ps at fast, %d hold violations" $when \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast] \
    [sta::endpoint_violation_count min]]
}

# Removing an input delay that counts from a reference pin leaves the timer a dangling entry and
# crashes the next arrival search, so the timer is cleared between modes. That drops the
# parasitics. A propagated stand-in clock marks the clock nets for their estimate before the SDC
# measures its port budgets on the tree, and the estimate is made again after the SDC is read,
# since that of a net driven from a port follows the SDC's driving cell.
proc read_mode {sdc parasitics} {
  sta::clear_sta
  # Sign-off's port budget procedures refuse a second input delay on a port that had one with a
  # reference pin. Clearing the timer removed those delays, so their record goes too.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  set_dont_use $::env(DONT_USE_CELLS)
  create_clock -name parasitics -period 1000 [get_ports clk]
  set_propagated_clock [get_clocks parasitics]
  {*}$parasitics
  delete_clock [get_clocks parasitics]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  {*}$parasitics
}

# Registers clocked through a clock gate, as STA pins of the given name.
proc gated_register_pins {name} {
  set block [ord::get_db_block]
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set frontier [list [[$inst findITerm GCLK] getNet]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[string match BUF* [[$load getMaster] getName]]} {
            set output [[$load findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend next $output
            }
          } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set gated [$load getName] 1
          }
        }
      }
      set frontier $next
    }
  }
  set pins {}
  foreach cell [all_registers -cells] {
    if {[dict exists $gated [[sta::sta_to_db_inst $cell] getName]]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
          lappend pins $pin
        }
      }
    }
  }
  return [list [dict size $gated] $pins]
}

proc scan_enable_pins {} {
  set pins {}
  foreach cell [all_registers -cells] {
    set enable {}
    set scan_input 0
    foreach pin [get_pins -of_objects $cell] {
      switch [get_property $pin lib_pin_name] {
        SE { set enable $pin }
        SI { set scan_input 1 }
      }
    }
    if {$scan_input && $enable ne ""} {
      lappend pins $enable
    }
  }
  return $pins
}

# GATED REGISTERS
# Writes REPORTS_DIR/<stage>_shift_hold.rpt and returns the scan inputs of the registers behind
# clock gates. The stage stops if one of them is not timed for hold.
proc check_gated_registers {stage} {
  lassign [gated_register_pins SI] registers scan_inputs
  set timed 0
  foreach pin $scan_inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && abs($slack) < 1e6} {
      incr timed
    }
  }
  set report [open $::env(REPORTS_DIR)/${stage}_shift_hold.rpt w]
  puts $report "registers behind clock gates: $registers, scan inputs with a hold check: $timed"
  puts $report [format "hold at fast: WNS %.1f TNS %.1f ps" \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
  close $report
  if {$registers == 0 || $timed != $registers} {
    utl::error FLW 974 "shift: $timed of $registers registers behind clock gates have a hold check on SI"
  }
  utl::info FLW 975 "shift: $timed of $registers registers behind clock gates have a hold check on SI"
  return $scan_inputs
}

# MODE SHIFT
proc read_shift_mode {stage parasitics} {
  read_mode $::env(SHIFT_SDC_FILE) $parasitics

  # SCAN ENABLE
  # Mode shift holds scan_en at 1 at the port. The timer then lets no rising edge through a clock
  # gate whose SE is held at 1, and every register behind a gate goes untimed, where sign-off times
  # it. The flow holds the scan flops' SE pins at 1 instead and leaves the gates' SE free, so each
  # gate passes the clock as it does in shift. The port budgets stay as shift.sdc measured them
  # before the move.
  set enables [scan_enable_pins]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
  utl::info FLW 977 "shift: scan_en held at 1 on [llength $enables] scan flops' SE pins, clock gates' SE left free"

  return [check_gated_registers $stage]
}

# Runs a repair command with the flow's hold margin set to the shift pass's own.
proc with_shift_margin {args} {
  set func_margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_MARGIN)
  set failed [catch {uplevel 1 $args} message options]
  set ::env(HOLD_SLACK_MARGIN) $func_margin
  return -options $options $message
}

# SHIFT HOLD PASS
# Hold is repaired under mode shift's constraints, then the func constraints in force before the
# pass are read back. parasitics restores the stage's parasitics after each switch, and repair is
# the stage's hold repair.
proc shift_hold_pass {stage parasitics repair} {
  set block [ord::get_db_block]
  func_timing "before the shift pass"
  set func_sdc $::env(OBJECTS_DIR)/${stage}_func.sdc
  write_sdc -no_timestamp $func_sdc

  set scan_inputs [read_shift_mode $stage $parasitics]
  shift_timing "before repair"
  set cells [llength [$block getInsts]]
  {*}$repair
  set added [expr {[llength [$block getInsts]] - $cells}]
  shift_timing "after repair"
  utl::info FLW 976 "shift pass at $stage added $added hold buffers"

  set report_file $::env(REPORTS_DIR)/${stage}_shift_hold.rpt
  set report [open $report_file a]
  puts $report "hold buffers added: $added"
  puts $report [format "hold at fast after repair: WNS %.1f TNS %.1f ps" \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
  close $report
  report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $report_file
  report_checks -path_delay min -scenes fast -to $scan_inputs -format end -group_path_count 5 >> $report_file

  read_mode $func_sdc $parasitics
  func_timing "after the shift pass"
}
