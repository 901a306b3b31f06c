set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 956 "clock net [$net getName] has no driver"
}

# REGISTER LEAVES
# Nets of the tree below the clock port, through buffers only, that clock flops directly.
# Branches behind a clock gate are left out, since the RAM clocks are not gated. A net that
# clocks flops and also drives buffers belongs to the trunk: the builder leaves a flop there
# when it makes a cluster of one.
set leaves {}
set trunk_flops {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set driver "NULL"
    set flops {}
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master]} {
        # the builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
          incr buffers
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend flops $iterm
      }
    }
    if {[llength $flops] == 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {$buffers == 0} {
      lappend leaves $driver
    } else {
      lappend trunk_flops {*}$flops
    }
  }
  set frontier $next
}
if {[llength $leaves] == 0} {
  utl::error FLW 953 "the clock tree has no buffered register leaf"
}

proc nearest_leaf {leaves x y} {
  set nearest "NULL"
  set best 0
  foreach leaf $leaves {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  return [list $nearest $best]
}

# TRUNK FLOPS
# A flop on a trunk net is clocked a level or more before the leaves' flops: in the fifth pass
# two such flops came 22 ps before every other flop and set the skew (runs/clock_skew_fifth_pass.rst).
# Each is hung on the nearest leaf net instead.
foreach iterm $trunk_flops {
  lassign [center [$iterm getBBox]] x y
  lassign [nearest_leaf $leaves $x $y] leaf distance
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [[$leaf findITerm Y] getNet]
  utl::info FLW 958 "[[$iterm getInst] getName] moved from trunk net $from to [[[$leaf findITerm Y] getNet] getName], [expr {$distance / $dbu}] um away"
}

# RAM CLOCKS
# Each RAM clock pin gets a buffer of its own, a copy of the nearest register leaf's buffer, so
# the RAM is clocked near the flops' mean arrival. A pin's 25 fF is about the load of a leaf. Fed
# at the leaves' own level, the RAMs at the far end of the upper arm came 56 ps after the mean,
# close to the 5% of the period allowed for a register on a port path, so they are fed one level
# higher, from the tree buffer above that leaf's parent.
# That buffer's own net is not loaded with them: hung on it, eight RAM buffers spread along the
# lower arm made its flops 20 ps later than the rest. They hang on a feed buffer instead, a copy
# of that tree buffer beside it on the same input net.
set feeds [dict create]
set index 0
foreach entry $::ram_clock_pins {
  lassign $entry name pin
  set ram [$block findInst $name]
  set iterm [$ram findITerm $pin]
  lassign [center [$iterm getBBox]] pin_x pin_y

  lassign [nearest_leaf $leaves $pin_x $pin_y] nearest best

  set parent [[net_driver [[$nearest findITerm A] getNet]] getInst]
  set trunk [[net_driver [[$parent findITerm A] getNet]] getInst]
  if {![dict exists $feeds [$trunk getName]]} {
    set feed [odb::dbInst_create $block [$trunk getMaster] "clkbuf_ram_feed_[dict size $feeds]"]
    set feed_net [odb::dbNet_create $block "clknet_ram_feed_[dict size $feeds]"]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$trunk findITerm A] getNet]
    [$feed findITerm Y] connect $feed_net
    $feed setLocation {*}[$trunk getLocation]
    $feed setPlacementStatus PLACED
    dict set feeds [$trunk getName] $feed_net
    utl::info FLW 957 "[$feed getName] feeds RAM clock buffers beside [$trunk getName]"
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_ram_$index"]
  set net [odb::dbNet_create $block "clknet_ram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [dict get $feeds [$trunk getName]]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Start the buffer 4 um outside the RAM edge that holds the pin; legalisation moves it onto a site.
  set box [$ram getBBox]
  set gap [expr {4 * $dbu}]
  set edges [list \
    [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}] $pin_y] \
    [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $gap}] $pin_y] \
    [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $gap - [[$buffer getMaster] getHeight]}]] \
    [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $gap}]]]
  $buffer setLocation {*}[lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  $buffer setPlacementStatus PLACED

  utl::info FLW 954 "$name/$pin clocked by [$buffer getName] beside [$nearest getName], [expr {$best / $dbu}] um away"
  incr index
}
global_connect

# SCAN ORDER
# The chains were stitched by location before the tree existed. They are stitched again so that
# neighbours on a chain share a clock leaf, since a shift path between leaves needs hold buffers
# for their skew.
source $::env(PROJECT_DIR)/scripts/scan_reorder.tcl

# GATE BRANCHES
# Trimmed before the SDC is read again, since the port budgets take the mean arrival of the
# trimmed tree and an input delay with a reference pin can't be replaced.
source $::env(PROJECT_DIR)/flow/clock_trim.tcl

# CONSTRAINTS
# Port budgets count from the built tree's mean arrival, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP BEFORE REPAIR
# The stage margin check takes the tree's loss from this figure, before the repair wins any back.
set report $::env(REPORTS_DIR)/4_cts_unrepaired.rpt
report_worst_slack -max > $report
report_tns -max >> $report

# TIMING REPAIR
# Setup is repaired against the slow corner and hold against the fast one, both loaded. Each
# setup move retimes the wakeup fan-out cones, some ten seconds a move, so the setup round
# stops after a bounded number of moves and global routing repairs the rest.
repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
repair_timing_helper -hold

source $::env(PROJECT_DIR)/flow/shift_hold.tcl
shift_hold_pass 4_cts {estimate_parasitics -placement} {with_shift_margin repair_timing_helper -hold}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# The flow's own clock tree report was written before this hook, so it is written again with the
# repaired figures.
report_metrics 4 "cts final"
set report $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency -scenes slow > $report
report_clock_latency -scenes fast >> $report
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $report
report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $report
set file [open $report a]
foreach corner {slow fast} {
  puts $file [format "mean register clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
close $file
utl::info FLW 955 "clock tree figures written to $report"
