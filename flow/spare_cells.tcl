set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups $::env(SPARE_GROUPS)

# GROUP
# Every group holds these cells, all LVT like the flops and the tie cells. The gates' inputs and
# the flop's D, SI and SE are tied to the group's TIELO, and every output is left open. The TIEHI
# drives nothing, so that a fix has a constant one at hand.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  flop SDFHx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}
set group_width 0
foreach {kind name count} $group_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 944 "no spare cell master $name"
  }
  set spare_master($kind) $master
  incr group_width [expr {$count * [$master getWidth]}]
}

# UNITS
# Units are told apart as in the unit picture (scripts/unit_picture.py): a register or clock
# gate takes its unit from its instance name, a logic cell that of the registers it drives, and a
# cell that reaches no register that of its driver. Cells that drive several units at once are
# shared and are given no spares. Each queue's calendar sits beside its own queue, apart from
# the other three, so the four are units of their own here, where the picture draws them as one.
set unit_patterns {
  calendar0 {^queue\[0\]\.issue_queue\.calendar\.}
  calendar1 {^queue\[1\]\.issue_queue\.calendar\.}
  calendar2 {^queue\[2\]\.issue_queue\.calendar\.}
  calendar3 {^queue\[3\]\.issue_queue\.calendar\.}
  queue0 {^queue\[0\]\.issue_queue\.}
  queue1 {^queue\[1\]\.issue_queue\.}
  queue2 {^queue\[2\]\.issue_queue\.}
  queue3 {^queue\[3\]\.issue_queue\.}
  dispatch {^dispatch\.}
  arbiter {^rf_arbiter\.}
  issue_stage {^issue_stage\.}
  port_registers {^[A-Za-z_]+(\[\d+\])?\$_}
}
set unit_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern $name]} {
      dict set unit_of $inst $unit
      break
    }
  }
}

# Drivers and loads over the signal nets
set drivers [dict create]
set loads [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set source "NULL"
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$source eq "NULL"} {
    continue
  }
  foreach sink $sinks {
    if {$sink ne $source} {
      dict lappend drivers $sink $source
      dict lappend loads $source $sink
    }
  }
}

# Backward from the registers, a level at a time
set frontier [dict keys $unit_of]
while {[llength $frontier]} {
  set found [dict create]
  foreach sink $frontier {
    if {![dict exists $drivers $sink]} {
      continue
    }
    foreach source [dict get $drivers $sink] {
      if {![dict exists $unit_of $source]} {
        dict lappend found $source [dict get $unit_of $sink]
      }
    }
  }
  dict for {source units} $found {
    set units [lsort -unique $units]
    dict set unit_of $source [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
  }
  set frontier [dict keys $found]
}

# Forward from the drivers
set frontier [dict keys $unit_of]
while {[llength $frontier]} {
  set found [dict create]
  foreach source $frontier {
    if {![dict exists $loads $source]} {
      continue
    }
    foreach sink [dict get $loads $source] {
      if {![dict exists $unit_of $sink] && ![dict exists $found $sink]} {
        dict set found $sink [dict get $unit_of $source]
      }
    }
  }
  set unit_of [dict merge $unit_of $found]
  set frontier [dict keys $found]
}

# Placed cells of each unit, as centre and area
set cells [dict create]
set unit_area [dict create]
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  if {$unit eq "shared" || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict lappend cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
}
foreach {unit pattern} $unit_patterns {
  if {![dict exists $cells $unit]} {
    utl::error FLW 945 "no placed cell belongs to unit $unit"
  }
}

# GROUPS PER UNIT
# In proportion to the unit's cell area, at least one a unit, the remainder by largest fraction.
set total_area [tcl::mathop::+ {*}[dict values $unit_area]]
set share [dict create]
set fractions [dict create]
set given 0
foreach {unit pattern} $unit_patterns {
  set exact [expr {$groups * [dict get $unit_area $unit] / $total_area}]
  dict set share $unit [expr {max(1, int($exact))}]
  dict set fractions $unit [expr {$exact - [dict get $share $unit]}]
  incr given [dict get $share $unit]
}
foreach {unit fraction} [lsort -real -decreasing -stride 2 -index 1 $fractions] {
  if {$given >= $groups} {
    break
  }
  dict incr share $unit
  incr given
}

# SPREAD
# A unit's cells are cut in two along the longer side of their box, at the share of area that
# each half's groups take, until every part holds one group. The calendars, the port registers
# and the issue stage lie in islands, so a part's centre can fall among another unit's cells. A
# group therefore sits in a dense 5.4 um bin of its part: of the bins that hold at least four
# fifths of the densest one's cell area, the one nearest the part's centre.
proc spare_split {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set lower [expr {$count / 2}]
  set target [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] * $lower / $count}]
  set sum 0.0
  set cut 1
  foreach point $sorted {
    set sum [expr {$sum + [lindex $point 2]}]
    if {$sum >= $target || $cut >= [llength $sorted] - 1} {
      break
    }
    incr cut
  }
  return [concat [spare_split [lrange $sorted 0 $cut-1] $lower] \
                 [spare_split [lrange $sorted $cut end] [expr {$count - $lower}]]]
}

proc spare_site {points bin} {
  set bins [dict create]
  set area 0.0
  set x 0.0
  set y 0.0
  foreach point $points {
    lassign $point px py pa
    set key [list [expr {$px / $bin}] [expr {$py / $bin}]]
    if {![dict exists $bins $key]} {
      dict set bins $key {0.0 0.0 0.0}
    }
    lassign [dict get $bins $key] ba bx by
    dict set bins $key [list [expr {$ba + $pa}] [expr {$bx + $px * $pa}] [expr {$by + $py * $pa}]]
    set area [expr {$area + $pa}]
    set x [expr {$x + $px * $pa}]
    set y [expr {$y + $py * $pa}]
  }
  set x [expr {$x / $area}]
  set y [expr {$y / $area}]
  set densest [tcl::mathfunc::max {*}[lmap value [dict values $bins] {lindex $value 0}]]
  set best {}
  set nearest -1
  foreach {ba bx by} [concat {*}[dict values $bins]] {
    if {$ba < 0.8 * $densest} {
      continue
    }
    set bx [expr {$bx / $ba}]
    set by [expr {$by / $ba}]
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set best [list $bx $by]
    }
  }
  return $best
}

# INSERTION
# Each group is laid in one strip centred on its site, and detailed placement legalises it. The
# flop is clocked from the clock port's net, so that the tree takes it as a sink and sign-off finds
# no unclocked register. Gates and ties are dont_touch. The flop is not, since a dont_touch sink
# stops the tree builder (ODB-0370).
set bin [expr {int(5.4 * $dbu)}]
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 946 "the clock port clk is on no net"
}
set inserted 0
set untouched {}
foreach {unit pattern} $unit_patterns {
  set index 0
  foreach part [spare_split [dict get $cells $unit] [dict get $share $unit]] {
    lassign [spare_site $part $bin] x y
    set x [expr {int($x - $group_width / 2)}]
    set y [expr {int($y)}]
    set stem spare_${unit}_$index
    set low [odb::dbNet_create $block ${stem}_low]
    foreach {kind name count} $group_cells {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $spare_master($kind) [expr {$count > 1 ? "${stem}_${kind}_$copy" : "${stem}_$kind"}]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
            continue
          }
          $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $clock_net : $low}]
        }
        if {$kind eq "tielo"} {
          [$inst findITerm L] connect $low
        }
        if {$kind ne "flop"} {
          lappend untouched $inst
        }
        $inst setLocation $x [expr {$y - [$spare_master($kind) getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr x [$spare_master($kind) getWidth]
        incr inserted
      }
    }
    incr index
  }
  utl::info FLW 942 [format "spare cells: %-14s groups %2d, unit cell area %6.1f um2" $unit [dict get $share $unit] [dict get $unit_area $unit]]
}
# Supply pins are joined first, since global_connect skips a dont_touch instance (ODB-0383).
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
utl::info FLW 943 [format "spare cells: %d groups, %d cells, %.1f um2, named spare_*" $given $inserted \
  [expr {$given * $group_width * [$spare_master(flop) getHeight] / double($dbu * $dbu)}]]
