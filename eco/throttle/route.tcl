source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The ECO round's final database, written anew as this variant's filled database. No cell is added,
# removed, moved or resized here.
load_design ../eco/6_final.odb ../eco/6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set cells_before [cell_state $block]

# EDITS
# Written by eco/throttle/map_spares.py: new nets, then each spare pin and the disp_ready
# register's D pin moved onto its net. Spare inputs leave their group's tie net.
global_route -start_incremental
set touched [dict create]
set edits [open $::env(THROTTLE_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 990 "edit names no instance $inst_name or no net $net_name"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
      }
      # OpenROAD refuses to rewire a dont_touch instance (ODB-0370), so the flag is cleared for the
      # move and set again after it.
      set untouchable [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $untouchable
      dict set touched $net_name 1
    }
    default {
      utl::error FLW 991 "unknown edit: $line"
    }
  }
}
close $edits

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 992 "[dict size $touched] nets lose their wires and are routed again"
global_route -end_incremental

# ROUTING
set drc_report $::env(REPORTS_DIR)/7_throttle_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 993 "[llength $unrouted] nets are left unrouted: [lrange $unrouted 0 19]"
}
if {![file exists $drc_report]} {
  utl::error FLW 994 "the router wrote no violation report to $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  utl::error FLW 995 "$violations routing violations are left after the ECO"
}
check_antennas -report_file $::env(REPORTS_DIR)/7_throttle_antennas.log

# CELLS
# Every cell keeps its master, place and orientation.
set changed 0
dict for {name state} [cell_state $block] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed
  }
}
if {$changed > 0 || [dict size $cells_before] != [llength [$block getInsts]]} {
  utl::error FLW 996 "$changed cells changed master, place or orientation, or the cell count changed"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 997 "ECO routed: [dict size $touched] nets routed again, no violations, no cell changed"
