proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 2
}

set results build/flow/results/asap7/dorris_iq/base
set db_file [setting CLOCK_DB $results/6_final.odb]
set sdc_file [setting CLOCK_SDC constraints/func.sdc]
set rc_file [setting CLOCK_RC build/tech/layer_rc.tcl]
set max_skew_pct [setting MAX_SKEW_PCT 5]
set max_insertion [setting MAX_INSERTION_PS 400]
set max_port_offset_pct [setting MAX_PORT_OFFSET_PCT 5]
set ram_master [setting RAM_MASTER fakeregfile_32x46]
set kit $::env(FLOW_HOME)/platforms/asap7

foreach file [list $db_file $sdc_file $rc_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# DESIGN AND CORNERS
# The kit's fast and slow views differ in a few arcs (STA-1111); neither arc is on a clock path.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
read_db $db_file
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_[format $file $flavor $code]
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/$ram_master.lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_file

# PARASITICS
# Extraction where the database is routed, placement estimate before that.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  set spef_file [file rootname [file tail $db_file]]_clock.spef
  file mkdir build/checks
  write_spef build/checks/$spef_file
  read_spef build/checks/$spef_file
  puts "parasitics: extracted from the routed database"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# SINKS
# Spare flops (flow/spare_cells.tcl) hang on the tree but launch and capture nothing, so they are
# counted apart: each must have a clock arrival, and none counts in the mean, skew or insertion.
set flop_pins {}
set spare_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $ram_master} {
    continue
  }
  if {[string match spare_* [get_full_name $cell]]} {
    lappend spare_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
set ram_pins {}
foreach cell [get_cells -filter "ref_name == $ram_master" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} {
      lappend ram_pins $pin
    }
  }
}
set port_inputs [all_inputs -no_clocks]
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  lappend port_registers [get_property [get_cells -of_objects $pin] full_name]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
    lappend port_registers [get_property [get_cells -of_objects $pin] full_name]
  }
}
set port_registers [lsort -unique $port_registers]
set period [get_property [lindex [all_clocks] 0] period]
set max_port_offset [expr {$period * $max_port_offset_pct / 100.0}]
# The skew bound is 5% of the period in whole ps, rounded down: 58 ps at 1,176 ps.
set max_skew [expr {int(floor($period * $max_skew_pct / 100.0))}]
puts "sinks: [llength $flop_pins] flop clock pins, [llength $ram_pins] RAM clock pins,\
      [llength $port_registers] registers on port paths, period [format %.0f $period] ps;\
      [llength $spare_pins] spare flop clock pins counted apart"
if {[llength $flop_pins] == 0} {
  fail "no flop clock pins in $db_file"
}

# A database before the tree has thousands of clock pins on one net.
set max_sinks [setting MAX_LEAF_SINKS 200]
set sinks_on_net [dict create]
foreach pin $flop_pins {
  dict incr sinks_on_net [get_full_name [get_nets -of_objects $pin]]
}
set largest [tcl::mathfunc::max {*}[dict values $sinks_on_net]]
if {$largest > $max_sinks} {
  fail "a clock net drives $largest flops (more than $max_sinks): no tree is built in $db_file"
}

# ARRIVALS
# Early and late arrival of the rising clock edge, read for each corner from report_arrival. Insertion
# and skew use the late arrival. The mean, as the port budgets take it, is that of the midpoints of
# early and late, and port registers and RAM clock pins are measured from it by their own midpoints.
proc arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set misses 0
puts "late_*, skew: late arrivals at the flops; mid_mean: mean of their early-late midpoints;\
      port_off, ram_*: midpoints of port registers and RAM clock pins less mid_mean"
puts [format "%-6s %6s %9s %11s %11s %8s %11s %10s %10s" corner flops mid_mean late_min_ps late_max_ps skew_ps \
        port_off_ps ram_min_ps ram_max_ps]
foreach corner {slow fast} {
  set late {}
  set middle {}
  set unclocked {}
  foreach pin $flop_pins {
    set value [arrival $pin $corner]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      set register [get_property [get_cells -of_objects $pin] full_name]
      dict set late $register [lindex $value 1]
      dict set middle $register [mean $value]
    }
  }
  if {[dict size $late] == 0} {
    fail "no flop has a clock arrival at the $corner corner"
  }
  set mean [mean [dict values $middle]]
  set lowest [tcl::mathfunc::min {*}[dict values $late]]
  set highest [tcl::mathfunc::max {*}[dict values $late]]
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $late] 0]
  set skew [expr {$highest - $lowest}]

  set port_offset 0.0
  set worst_port ""
  foreach register $port_registers {
    if {[dict exists $middle $register]} {
      set offset [expr {abs([dict get $middle $register] - $mean)}]
      if {$offset > $port_offset} {
        set port_offset $offset
        set worst_port $register
      }
    }
  }
  set ram_offsets {}
  foreach pin $ram_pins {
    set value [arrival $pin $corner]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set offset [expr {[mean $value] - $mean}]
    lappend ram_offsets $offset
    if {abs($offset) > $port_offset} {
      set port_offset [expr {abs($offset)}]
      set worst_port [get_full_name $pin]
    }
  }
  set spare_late {}
  foreach pin $spare_pins {
    set value [arrival $pin $corner]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend spare_late [lindex $value 1]
    }
  }
  set ram_low [expr {[llength $ram_offsets] ? [format %.1f [tcl::mathfunc::min {*}$ram_offsets]] : "none"}]
  set ram_high [expr {[llength $ram_offsets] ? [format %.1f [tcl::mathfunc::max {*}$ram_offsets]] : "none"}]
  puts [format "%-6s %6d %9.1f %11.1f %11.1f %8.1f %11.1f %10s %10s" $corner [dict size $late] $mean $lowest \
          $highest $skew $port_offset $ram_low $ram_high]
  if {[llength $spare_late]} {
    puts [format "  spare flops: %d, late arrival %.1f to %.1f ps" [llength $spare_late] \
            [tcl::mathfunc::min {*}$spare_late] [tcl::mathfunc::max {*}$spare_late]]
  }

  # BOUNDS
  if {[llength $unclocked]} {
    puts "  miss: [llength $unclocked] sinks have no clock arrival, first [lindex $unclocked 0]"
    incr misses
  }
  if {$skew > $max_skew} {
    puts "  miss: skew [format %.1f $skew] ps over the flops, bound $max_skew ps, latest $latest"
    incr misses
  }
  if {$highest > $max_insertion} {
    puts "  miss: insertion [format %.1f $highest] ps, bound $max_insertion ps"
    incr misses
  }
  if {$port_offset > $max_port_offset} {
    puts "  miss: $worst_port is [format %.1f $port_offset] ps from the mean,\
          bound [format %.1f $max_port_offset] ps ($max_port_offset_pct% of the period)"
    incr misses
  }
}

if {$misses} {
  puts "CLOCK REPORT FAIL ($misses misses)"
  exit 1
}
puts "CLOCK REPORT PASS"
exit 0
