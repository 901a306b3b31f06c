set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

source [file join [file dirname [info script]] scan_common.tcl]

proc reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Orders the points {key x y} into a short open path from start, ending near finish when it is
# given: nearest neighbour first, then 2-opt moves until none shortens the path.
proc short_path {points start finish} {
  set path {}
  set here $start
  set left $points
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $left {
      set step [reorder_distance $here [lrange $point 1 2]]
      if {$best_distance < 0 || $step < $best_distance} {
        set best $index
        set best_distance $step
      }
      incr index
    }
    set point [lindex $left $best]
    lappend path $point
    set here [lrange $point 1 2]
    set left [lreplace $left $best $best]
  }

  set count [llength $path]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i == 0 ? $start : [lrange [lindex $path [expr {$i - 1}]] 1 2]}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set first [lrange [lindex $path $i] 1 2]
        set last [lrange [lindex $path $j] 1 2]
        set old [reorder_distance $before $first]
        set new [reorder_distance $before $last]
        if {$j < $count - 1} {
          set after [lrange [lindex $path [expr {$j + 1}]] 1 2]
          set old [expr {$old + [reorder_distance $last $after]}]
          set new [expr {$new + [reorder_distance $first $after]}]
        } elseif {$finish ne ""} {
          set old [expr {$old + [reorder_distance $last $finish]}]
          set new [expr {$new + [reorder_distance $first $finish]}]
        }
        if {$new < $old} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }

  set keys {}
  foreach point $path {
    lappend keys [lindex $point 0]
  }
  return $keys
}

proc chain_length {start flops finish} {
  set total 0
  set here $start
  foreach flop $flops {
    set next [scan_center $flop]
    set total [expr {$total + [reorder_distance $here $next]}]
    set here $next
  }
  return [expr {$total + [reorder_distance $here $finish]}]
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [dict get $::leaf_of $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# CHAIN HEADS
# As at stitching, the head of chain i is the net that scan_in[i] reaches through its port buffers
# and that feeds an SI pin.
set heads {}
set head_points {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
    utl::error FLW 934 "no port scan_in\[$chain\]"
  }
  lassign [scan_chain_head $chain] head point
  if {$head eq "NULL"} {
    utl::error FLW 934 "scan_in\[$chain\] reaches no SI pin"
  }
  lappend heads $head
  lappend head_points $point
}

# CHAIN TRACE
# Each chain is read back from its tail, flop by flop through QN and SI, to its head. Only direct
# links from QN to SI are expected here, as stitched at placement.
proc trace_chain {chain head} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 935 "no port scan_out\[$chain\]"
  }
  lassign [scan_chain_tail $chain] tail driver
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 935 "the tail of chain $chain is not found: scan_out\[$chain\] is not driven by a scan flop"
  }

  set members {}
  set flop [$driver getInst]
  set limit [llength [$block getInsts]]
  while {1} {
    lappend members $flop
    set net [[$flop findITerm SI] getNet]
    if {$net eq $head} {
      break
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [scan_net_driver $net]}]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"
        || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 936 "chain $chain stops at [$flop getName]/SI, which no scan flop drives directly"
    }
    if {[llength $members] > $limit} {
      utl::error FLW 936 "chain $chain loops at [$flop getName]"
    }
    set flop [$driver getInst]
  }
  return [list $tail [lreverse $members]]
}

# CLOCK LEAVES
# The leaf of a flop is the cell that drives its clock net: a tree buffer, or a clock gate that
# the builder left unbuffered. The parent of a leaf is the cell that drives the leaf's own clock
# input. Spare flops (flow/spare_cells.tcl) are on no chain and are counted apart.
set ::leaf_of [dict create]
set parent_of [dict create]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr scan_flops
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [scan_net_driver $net]}]
  set leaf [expr {$driver eq "NULL" ? "unclocked" : [[$driver getInst] getName]}]
  dict set ::leaf_of $inst $leaf
  if {[dict exists $parent_of $leaf]} {
    continue
  }
  set parent "none"
  if {$driver ne "NULL"} {
    set leaf_inst [$driver getInst]
    set input [$leaf_inst findITerm [expr {[string match ICG* [[$leaf_inst getMaster] getName]] ? "CLK" : "A"}]]
    set above [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [scan_net_driver [$input getNet]]}]
    if {$above ne "NULL"} {
      set parent [[$above getInst] getName]
    }
  }
  dict set parent_of $leaf $parent
}

# ORDER BY LEAF
# A chain keeps its flops and its last flop, which stitching chose to be no port register. Leaves
# with the same parent are kept together, since a link between two of them differs only below
# the parent and the rest of the clock path is common to both. The parents' groups are visited
# in a short path from the head towards the last flop, the leaves of a group in a short path
# towards the next group, and the flops of a leaf in a short path towards the next leaf. The
# last flop's group and leaf come last.
set orders {}
set tails {}
set summary {}
set total_before 0
set total_after 0
set changes_before 0
set changes_after 0
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain [lindex $heads $chain]] tail members
  lappend tails $tail
  incr on_chains [llength $members]
  set start [lindex $head_points $chain]
  if {[string match *dbBTerm $tail]} {
    set finish [scan_center [lindex [$tail getBPins] 0]]
  } else {
    set finish [scan_center [$tail getInst]]
  }

  set last [lindex $members end]
  set last_point [scan_center $last]
  set last_leaf [dict get $::leaf_of $last]
  set last_family [dict get $parent_of $last_leaf]
  set flops_of [dict create $last_leaf {}]
  foreach flop [lrange $members 0 end-1] {
    dict lappend flops_of [dict get $::leaf_of $flop] $flop
  }

  # Group centres
  set leaf_point [dict create]
  set leaves_of [dict create]
  dict for {leaf flops} $flops_of {
    dict set leaf_point $leaf [centroid [lmap flop [expr {[llength $flops] ? $flops : [list $last]}] {scan_center $flop}]]
    dict lappend leaves_of [dict get $parent_of $leaf] $leaf
  }
  set family_point [dict create]
  dict for {family leaves} $leaves_of {
    dict set family_point $family [centroid [lmap leaf $leaves {dict get $leaf_point $leaf}]]
  }

  # Visit order
  set points {}
  dict for {family point} $family_point {
    if {$family ne $last_family} {
      lappend points [list $family {*}$point]
    }
  }
  set families [short_path $points $start $last_point]
  lappend families $last_family

  set order {}
  set here $start
  for {set index 0} {$index < [llength $families]} {incr index} {
    set family [lindex $families $index]
    set toward [expr {$family eq $last_family ? $last_point : [dict get $family_point [lindex $families $index+1]]}]
    set points {}
    foreach leaf [dict get $leaves_of $family] {
      if {$leaf ne $last_leaf} {
        lappend points [list $leaf {*}[dict get $leaf_point $leaf]]
      }
    }
    set leaves [short_path $points $here $toward]
    if {$family eq $last_family} {
      lappend leaves $last_leaf
    }

    for {set step 0} {$step < [llength $leaves]} {incr step} {
      set leaf [lindex $leaves $step]
      set next [expr {$step + 1 < [llength $leaves] ? [dict get $leaf_point [lindex $leaves $step+1]] : $toward}]
      set points [lmap flop [dict get $flops_of $leaf] {list $flop {*}[scan_center $flop]}]
      lappend order {*}[short_path $points $here $next]
      if {[llength $order] > 0} {
        set here [scan_center [lindex $order end]]
      }
    }
  }
  lappend order $last
  if {[llength $order] != [llength $members] || [lsort $order] ne [lsort $members]} {
    utl::error FLW 937 "chain $chain: the new order does not hold the chain's own flops"
  }
  lappend orders $order

  set before [chain_length $start $members $finish]
  set after [chain_length $start $order $finish]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
  incr changes_before [leaf_changes $members]
  incr changes_after [leaf_changes $order]
  set leaf_count [llength [lsort -unique [lmap flop $members {dict get $::leaf_of $flop}]]]
  lappend summary [list $chain [llength $members] $leaf_count [leaf_changes $members] [leaf_changes $order] \
                     [expr {$before / $dbu}] [expr {$after / $dbu}]]
}

# STITCH
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  foreach flop [lindex $orders $chain] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # The last flop stays last, so its link to scan_out, which may run through buffers that also
  # serve the function, is left as it is. The read-back below traces it from the port.
}

# READ BACK
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain [lindex $heads $chain]] tail members
  if {$members ne [lindex $orders $chain]} {
    utl::error FLW 937 "chain $chain does not read back in its new order"
  }
}

# CHAIN REPORTS
scan_write_chains $orders

set report [open $::env(REPORTS_DIR)/4_scan_reorder.rpt w]
puts $report [format "%5s %6s %6s %14s %13s %13s %12s" chain flops leaves changes_before changes_after length_before length_after]
foreach line $summary {
  puts $report [format "%5d %6d %6d %14d %13d %13.0f %12.0f" {*}$line]
}
close $report
utl::info FLW 939 [format "%d of %d scan flops reordered by clock leaf: %d leaf changes along the chains, %d before;\
  %.0f um of chain links, %.0f before; %d spare flops left off the chains" $on_chains $scan_flops $changes_after $changes_before \
  [expr {$total_after / double($dbu)}] [expr {$total_before / double($dbu)}] $spare_flops]
