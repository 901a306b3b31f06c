# Clock gate branches against the register tree, sourced by flow/post_cts.tcl once the SDC is read.
# The builder balances a gate's branch only by whole delay buffers ahead of the gate, from its own
# estimate. In the second pass with the register copies the gated flops arrived from 304 to 376 ps
# at SS on the placement estimate, and the free flops from 325 to 363 ps, so the gates alone set a
# skew of 72 ps (77.5 ps routed, runs/clock_trim.rst). Each gate is moved toward the free flops'
# mean arrival, one stage a round: an early gate gets a clock buffer of its own ahead of its clock
# pin, a late one is hung on the input net of the buffer that drives it.
#
# Routing delayed the free flops by 18.4 ps on average and the gated flops by -2.0 ps in that pass,
# since the register tree's trunk nets are long and the gates' branches short. The target sits half
# of that difference after the free mean, so that the estimate and the routed tree both keep margin
# to the bound.

set trim_corner [expr {[info exists ::env(CLOCK_TRIM_CORNER)] ? $::env(CLOCK_TRIM_CORNER) : "slow"}]
set trim_allowance [expr {[info exists ::env(CLOCK_TRIM_ALLOWANCE_PS)] ? $::env(CLOCK_TRIM_ALLOWANCE_PS) : 10.0}]
set trim_rounds [expr {[info exists ::env(CLOCK_TRIM_ROUNDS)] ? $::env(CLOCK_TRIM_ROUNDS) : 4}]
set trim_master [expr {[info exists ::env(CLOCK_TRIM_MASTER)] ? $::env(CLOCK_TRIM_MASTER) : "BUFx4_ASAP7_75t_L"}]

# GATES AND THEIR FLOPS
# A gate's flops are the clock pins below its output through buffers; a gate below a gate is a
# branch of its own.
proc trim_gate_flops {gate} {
  set flops {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
          lappend flops [$inst getName]
        }
      }
    }
    set frontier $next
  }
  return $flops
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# ARRIVALS
# Late arrival of the rising edge at each register clock pin, in ps, at the trim corner.
proc trim_arrivals {corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [expr {$time * 1e12}]
      }
    }
  }
  return $found
}

proc trim_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the arrival procedures of the file that the SDC sources
if {[info commands ::clock_arrival::edges] eq ""} {
  set sdc_text [read [set file [open $::env(FUNC_SDC_FILE)]]]
  close $file
  if {![regexp -line {^source\s+(\S+)} $sdc_text -> arrival_file]} {
    utl::error FLW 960 "$::env(FUNC_SDC_FILE) sources no clock arrival procedures"
  }
  source $arrival_file
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set flops [trim_gate_flops $inst]
    if {[llength $flops]} {
      lappend gates [list $inst $flops]
      foreach flop $flops {
        dict set gated $flop 1
      }
    }
  }
}
set trim_buffer_master [[ord::get_db] findMaster $trim_master]
if {$trim_buffer_master eq "NULL"} {
  utl::error FLW 961 "clock trim buffer $trim_master is not in the libraries"
}

# ROUNDS
set added 0
set lifted 0
for {set round 1} {$round <= $trim_rounds + 1} {incr round} {
  set arrivals [trim_arrivals $trim_corner]
  set free {}
  dict for {name time} $arrivals {
    if {![dict exists $gated $name] && [[[$block findInst $name] getMaster] getName] ne $::env(RAM_MASTER)} {
      lappend free $time
    }
  }
  if {![llength $free]} {
    utl::error FLW 962 "clock trim found no free flop with a clock arrival at $trim_corner"
  }
  set target [expr {[trim_mean $free] + $trim_allowance}]
  set all [dict values $arrivals]
  utl::info FLW 963 [format "clock trim round %d: free flops %.1f to %.1f ps (mean %.1f), target %.1f ps, all registers %.1f to %.1f ps" \
    $round [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [trim_mean $free] $target \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  if {$round > $trim_rounds} {
    break
  }

  # A step is taken only where it brings the branch nearer the target, judged by the branch's
  # last step where known and by a buffer's typical 22 ps before that.
  set moves 0
  foreach entry $gates {
    lassign $entry gate flops
    set times {}
    foreach flop $flops {
      if {[dict exists $arrivals $flop]} {
        lappend times [dict get $arrivals $flop]
      }
    }
    if {![llength $times]} {
      continue
    }
    set offset [expr {[trim_mean $times] - $target}]
    set name [$gate getName]
    set step [expr {[info exists last_step($name)] ? $last_step($name) : 22.0}]
    if {[info exists last_mean($name)]} {
      set measured [expr {abs([trim_mean $times] - $last_mean($name))}]
      if {$measured > 2.0} {
        set step $measured
      }
    }
    set last_mean($name) [trim_mean $times]
    set last_step($name) $step
    if {[info exists ::env(CLOCK_TRIM_DEBUG)]} {
      puts [format "trim %d %-60s %6.1f %6.1f step %5.1f" $round $name [trim_mean $times] $offset $step]
    }
    if {abs($offset) <= $step / 2.0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {$offset < 0} {
      # early: a buffer of its own beside the gate
      set buffer [odb::dbInst_create $block $trim_buffer_master "clkbuf_trim_$added"]
      set buffer_net [odb::dbNet_create $block "clknet_trim_$added"]
      $buffer_net setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $clock_pin connect $buffer_net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      incr added
      incr moves
    } else {
      # late: one stage up the chain that feeds the gate
      set driver [trim_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set upper [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      incr lifted
      incr moves
      # a buffer left driving nothing goes
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
  if {$moves == 0} {
    utl::info FLW 964 "clock trim round $round: every gate within half a step of the target"
    break
  }
}
global_connect
utl::info FLW 965 "clock trim: $added buffers added ahead of gates, $lifted gate clock pins moved up a stage, [llength $gates] gates"
