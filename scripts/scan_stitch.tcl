set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

source [file join [file dirname [info script]] scan_common.tcl]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]

# CHAIN HEADS AND TAILS
# The head of chain i is the net that scan_in[i] reaches through its port buffers and that feeds
# an SI pin, its tail the pin that drives scan_out[i] through its buffers: a buffer input or the
# port itself.
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [lindex [scan_chain_head $chain] 0]
  if {$head eq "NULL"} {
    utl::error FLW 931 "scan_in\[$chain\] reaches no SI pin"
  }
  lappend heads $head
  lassign [scan_chain_tail $chain] tail driver
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 932 "scan_out\[$chain\] is not driven by a scan flop"
  }
  lappend tails $tail
}

# ORDER BY LOCATION
# Flops are taken in bands of rows, alternately left to right and right to left, and the
# sequence is cut into equal chains, so each chain covers a compact patch of the core.
set band [expr {10.8 * $dbu}]
set keyed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along [$flop getName] $flop]
}
set ordered {}
foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
  lappend ordered [lindex $item 3]
}

# A chain must not end on a port register, whose D the crossing checks trace to an input.
proc is_port_register {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[scan_signal_iterm [$driver getInst] 0] getNet]
  }
  return 0
}

# STITCH
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  set last [expr {[llength $members] - 1}]
  set swap $last
  while {$swap > 0 && [is_port_register [lindex $members $swap]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $members $swap]
    lset members $swap [lindex $members $last]
    lset members $last $moved
  }

  set previous [lindex $heads $chain]
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous

  lappend orders $members
}
scan_write_chains $orders
utl::info FLW 933 "$count scan flops stitched into $chains chains by location"
