source $::env(SCRIPTS_DIR)/load.tcl

# The new logic's paths on the ECO's final database, with sign-off's extracted parasitics of the
# slow and fast corners.
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
foreach {corner spef} [list slow $::env(THROTTLE_SPEF_SLOW) fast $::env(THROTTLE_SPEF_FAST)] {
  if {![file exists $spef]} {
    utl::error FLW 998 "no sign-off parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

set new_pins [get_pins -of_objects [get_nets throttle_eco_*]]
if {[llength $new_pins] == 0} {
  utl::error FLW 999 "the database has no throttle_eco_* net"
}
set report $::env(REPORTS_DIR)/7_throttle_paths.rpt
set ready_d [get_pins {dispatch.disp_ready$_SDFF_PP0_/D}]
set flop_d {}
foreach pin $new_pins {
  if {[get_full_name $pin] ne "" && [string match */D [get_full_name $pin]]} {
    lappend flop_d $pin
  }
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 1000 "no timed path for: $args"
  }
  return [get_property [lindex $ends 0] slack]
}

report_checks -path_delay max -through $new_pins -scenes slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -to $ready_d -scenes slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -to $flop_d -scenes slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -through $new_pins -scenes fast -fields {slew cap} -digits 1 >> $report
utl::info FLW 1001 [format "new logic: worst setup slack %.1f ps at the slow corner, worst hold slack %.1f ps at the fast corner; disp_ready's D %.1f ps, the new flops' D %.1f ps" \
  [worst_slack -path_delay max -through $new_pins -scenes slow] \
  [worst_slack -path_delay min -through $new_pins -scenes fast] \
  [worst_slack -path_delay max -to $ready_d -scenes slow] \
  [worst_slack -path_delay max -to $flop_d -scenes slow]]
