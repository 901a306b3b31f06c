source $::env(SCRIPTS_DIR)/load.tcl

# The connections of every signal net, to tell afterwards which nets the repair touched.
proc net_connections {block} {
  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# The number of corners, of slow and fast, in which some pin breaks a slew or capacitance limit.
# OpenSTA's violation counts read the slow corner alone, while the fast corner's larger pin
# capacitance can put a pin over its limit there: on the third development pass of release 1.2
# the counts read 0, a pin stood at 23.70 fF against 23.04 at the fast corner (this procedure
# read 1 corner on that database), and sign-off failed it at TT and FF.
proc electrical_violators {check} {
  set corners 0
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_check_types $check -verbose -scenes $scene
    incr corners [expr {[regexp -line {VIOLATED} [sta::redirect_string_end]] ? 1 : 0}]
  }
  return $corners
}

proc timing_summary {stage} {
  utl::info FLW 981 [format "%s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps, slew violated in %d corners, capacitance in %d" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min] [electrical_violators -max_slew] [electrical_violators -max_capacitance]]
}

# DESIGN
# The routed database of the variant named by ECO_FROM, written anew as this variant's filled
# database, from which the final report and the GDS are made.
load_design ../$::env(ECO_FROM)/6_final.odb ../$::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted per corner: the flow's own SPEF unless sign-off's are named.
proc read_parasitics {} {
  set source_spef $::env(RESULTS_DIR)/../$::env(ECO_FROM)/6_final.spef
  foreach corner {slow fast} {
    set name ECO_SPEF_[string toupper $corner]
    read_spef -corner $corner [expr {[env_var_exists_and_non_empty $name] ? $::env($name) : $source_spef}]
  }
}
read_parasitics
timing_summary "routed"

set clean [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
                 && [electrical_violators -max_slew] == 0 && [electrical_violators -max_capacitance] == 0}]

# MODE SHIFT
# Routing moves hold, so the routed database is judged in mode shift too.
source $::env(PROJECT_DIR)/flow/shift_hold.tcl
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
set func_sdc $::env(OBJECTS_DIR)/7_eco_routed_func.sdc
write_sdc -no_timestamp $func_sdc
read_shift_mode 7_eco_routed read_parasitics
shift_timing "routed"
set clean [expr {$clean && [sta::worst_slack -min -scene fast] >= 0}]
read_mode $func_sdc read_parasitics

if {$clean} {
  utl::info FLW 982 "nothing to repair, the routed database is kept as it is"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# REPAIR
# Pin swaps and buffer removal would leave routed wires on the wrong pins, so neither is used.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set connections [net_connections $block]

global_route -start_incremental
# The capacitance margin covers the fast corner's pin capacitance, some 4% above the slow
# corner's, which the repair does not judge.
with_scan_enable_free repair_design -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) \
  -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose
shift_hold_pass 7_eco read_parasitics \
  [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose]

# LEGALISATION
# Cells the repair left alone are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net whose pins changed or moved loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $placed $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
dict for {name pins} [net_connections $block] {
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    dict set rerouted $name 1
  }
}
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "[llength $changed] cells new, resized or moved,\
  [dict size $rerouted] nets lose their wires and are routed again"
global_route -end_incremental

# Only the changed nets are routed again, so the other wires stay as the routed database has
# them. A failed route stops the round, which never falls back to routing the whole design.
set drc_report $::env(REPORTS_DIR)/7_eco_route_drc.rpt
file delete $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set errors [regexp -all -inline -line {^\[ERROR .*$} $route_log]
  set cause [expr {[llength $errors] ? [join $errors {, }] : $message}]
  utl::error FLW 986 "the incremental route of [dict size $rerouted] nets failed: $cause"
}

# ROUTE CHECKS
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 984 "[llength $unrouted] nets are left unrouted after the ECO: [lrange $unrouted 0 19]"
}

if {![file exists $drc_report]} {
  utl::error FLW 987 "the router wrote no violation report to $drc_report"
}
set violations 0
set violating {}
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      dict set violating [regsub {^net:} $source {}] 1
    }
  }
}
close $report
if {$violations > 0} {
  utl::error FLW 988 "$violations routing violations are left after the ECO, on [lrange [dict keys $violating] 0 19]"
}
utl::info FLW 989 "[dict size $rerouted] nets routed again, no violations and no unrouted nets left"
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
