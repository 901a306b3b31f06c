# INPUTS
proc fail {message} {
  puts stderr "route_loss: ERROR: $message"
  exit 1
}

proc input_file {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "environment variable $name is not set"
  }
  if { ![file readable $::env($name)] } {
    fail "$name: cannot read $::env($name)"
  }
  return $::env($name)
}

proc env_or {name default} {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set odb_file [input_file ODB_FILE]
set sdc_file [input_file SDC_FILE]
set spef_file [input_file SPEF_FILE]
set layer_rc_file [input_file LAYER_RC_FILE]

# Global route raises each layer's C by its via C after the set-up's layer RC is read, so the
# estimate reads the same file unless VIA_C_FILE is none (databases routed before the fold).
set via_c_file [env_or VIA_C_FILE [file normalize \
  [file join [file dirname [info script]] .. flow via_capacitance_fit.tcl]]]
if { $via_c_file != "none" } {
  set ::env(VIA_C_FILE) $via_c_file
  set via_c_file [input_file VIA_C_FILE]
}

# Since the first development pass at 1.176 ns global route also raises each via's resistance.
set via_r_file [env_or VIA_R_FILE [file normalize \
  [file join [file dirname [info script]] .. flow via_resistance.tcl]]]
if { $via_r_file != "none" } {
  set ::env(VIA_R_FILE) $via_r_file
  set via_r_file [input_file VIA_R_FILE]
}

if { ![info exists ::env(OUT_DIR)] || $::env(OUT_DIR) == "" } {
  fail "environment variable OUT_DIR is not set"
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set path_count [env_or PATH_COUNT 50]
set tag_ports [env_or TAG_PORTS {wk_tag* kill_tag*}]
set tag_register_stages [env_or TAG_REGISTER_STAGES 1]
set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set python [env_or PYTHON_EXE python3]

# LIBRARIES AND DESIGN
# The default set is the flow's slow corner: the SS libraries of the three Vt flavours and the
# register file model.
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set default_libs [lsort [glob -nocomplain \
  $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]]
lappend default_libs $lib_dir/fakeregfile_32x46.lib
foreach lib [env_or LIB_FILES $default_libs] {
  if { ![file readable $lib] } {
    fail "cannot read liberty file $lib"
  }
  read_liberty $lib
}

set_thread_count 4
read_db $odb_file
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "$odb_file holds no block"
}
if { ![grt::have_detailed_route $block] } {
  fail "$odb_file has no detailed routing (no net has routed wires)"
}

# The estimate is made from the global route that the database keeps as route guides, the one
# that the flow's last estimate read. Global route run again on a routed database routes no net,
# since every net already has wires.
if { ![grt::have_routes] } {
  fail "$odb_file holds no route guides to estimate from"
}
read_sdc $sdc_file
source $layer_rc_file
if { $via_c_file != "none" } {
  source $via_c_file
}
if { $via_r_file != "none" } {
  source $via_r_file
}
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS AND BUFFERS
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}

proc cell_kind {inst} {
  set name [get_full_name $inst]
  if { [info exists ::register($name)] } {
    return register
  }
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if { $lib_cell == "" } {
    return other
  }
  if { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] } {
    return buffer
  }
  return other
}

proc pin_net {pin} {
  if { [$pin is_top_level_port] } {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc output_nets {inst} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      lappend nets $net
    }
  }
  return $nets
}

# TAG FAN-OUT
# The fan-out of a tag port is found from the port, not from register names: it follows buffers
# and inverters and crosses at most TAG_REGISTER_STAGES registers, so per-queue copies of the tag
# registers are taken in with the same rule.
array set net_class {}
foreach pattern $tag_ports {
  set label "[string trim $pattern *] fan-out"
  set ports [get_ports -quiet $pattern]
  if { $ports == "" } {
    fail "no port matches tag pattern $pattern"
  }
  set queue {}
  foreach port $ports {
    set net [pin_net [sta::get_port_pin $port]]
    if { $net != "NULL" } {
      lappend queue [list $net 0]
    }
  }
  set found 0
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net stages
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if { [info exists net_class($name)] } {
      continue
    }
    set net_class($name) $label
    incr found
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      set kind [cell_kind $inst]
      if { $kind == "buffer" } {
        foreach next [output_nets $inst] { lappend queue [list $next $stages] }
      } elseif { $kind == "register" && $stages < $tag_register_stages } {
        foreach next [output_nets $inst] { lappend queue [list $next [expr { $stages + 1 }]] }
      }
    }
  }
  puts "route_loss: $label: [llength $ports] ports, $found nets"
}

# ROUTED TIMING
read_spef $spef_file
set routed_wns [sta::worst_slack_cmd max]
set path_ends [lrange [find_timing_paths -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack] 0 [expr { $path_count - 1 }]]
if { [llength $path_ends] == 0 } {
  fail "no constrained setup path found"
}

proc flip {edge} {
  if { $edge == "^" } { return v }
  return ^
}

# Clock pins carry one arrival per edge, since the tree has no reconvergence, so their arrivals
# come from the pin. The edge is walked forward from the clock source, flipping at inverters.
proc clock_arrivals {pins edge} {
  set result {}
  foreach pin $pins {
    if { [$pin is_driver] && ![$pin is_top_level_port] } {
      set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
      if { $lib_cell != "" && [get_property $lib_cell is_inverter] } {
        set edge [flip $edge]
      }
    }
    if { $edge == "^" } {
      set arrival [get_property $pin arrival_max_rise]
    } else {
      set arrival [get_property $pin arrival_max_fall]
    }
    lappend result [list $pin $edge $arrival]
  }
  return $result
}

# A path end is read in full before the next timing query, which can free it.
proc read_path {path_end} {
  set path [$path_end path]
  set data {}
  foreach point [get_property $path_end points] {
    lappend data [list [get_property $point pin] [$point edge] [get_property $point arrival]]
  }
  # The launch clock's edge at its source is read from the tag of the path's first point, whose
  # fourth and fifth words are the clock and its edge.
  set tag [split [[lindex [get_property $path_end points] 0] tag]]
  set start_edge [lindex $tag 4]
  set clock [get_property $path_end startpoint_clock]
  if { $clock != "" && ([lindex $tag 3] != [get_full_name $clock] || \
      [lsearch {^ v} $start_edge] < 0) } {
    fail "cannot read the launch clock edge from path tag {$tag}"
  }
  set first [get_full_name [lindex [lindex $data 0] 0]]
  set clock_pins {}
  foreach pin [lreverse [$path pins]] {
    if { [get_full_name $pin] == $first } {
      break
    }
    lappend clock_pins $pin
  }
  return [list $clock_pins $start_edge $data [expr { [$path_end slack] * 1e12 }] \
    [expr { [$path_end data_required_time] * 1e12 }] \
    [expr { [$path_end data_arrival_time] * 1e12 }] [get_full_name [$path_end pin]]]
}

# routed paths
set path_records [lmap path_end $path_ends { read_path $path_end }]
set path_index 0
foreach record $path_records {
  incr path_index
  lassign $record clock_pins start_edge data routed_slack($path_index) \
    routed_required($path_index) routed_arrival($path_index) path_endpoint($path_index)
  set path_pins($path_index) [concat [clock_arrivals $clock_pins $start_edge] $data]
  set clock_count($path_index) [llength $clock_pins]
  set path_start($path_index) [get_full_name [lindex [lindex $data 0] 0]]
  if { $clock_count($path_index) > 0 } {
    set path_start($path_index) [get_full_name [lindex $clock_pins end]]
  }
}
set path_total $path_index
puts "route_loss: $path_total routed setup paths,\
  worst slack [format %.2f [expr { $routed_wns * 1e12 }]] ps"

# Stages run from a driver's input pin on the path to the net's sink on the path: the driver's
# delay into its load and the wire delay.
proc stages {pins} {
  set result {}
  set count [llength $pins]
  for {set i 0} {$i < $count - 1} {incr i} {
    lassign [lindex $pins $i] pin edge arrival
    if { ![$pin is_driver] } {
      continue
    }
    set sink [lindex [lindex $pins [expr { $i + 1 }]] 0]
    set sink_arrival [lindex [lindex $pins [expr { $i + 1 }]] 2]
    set input_arrival 0.0
    set input_slew 0.0
    if { $i > 0 && ![[lindex [lindex $pins [expr { $i - 1 }]] 0] is_driver] } {
      lassign [lindex $pins [expr { $i - 1 }]] input input_edge input_arrival
      if { $input_edge == "^" } {
        set input_slew [get_property $input slew_max_rise]
      } else {
        set input_slew [get_property $input slew_max_fall]
      }
    }
    set net [pin_net $pin]
    set ::net_object([get_full_name $net]) $net
    lappend result [list [get_full_name $net] [get_full_name $pin] \
      [get_full_name $sink] [expr { $sink_arrival - $input_arrival }] \
      [expr { $sink_arrival - $arrival }] $input_slew]
  }
  return $result
}

set net_names {}
for {set p 1} {$p <= $path_total} {incr p} {
  set routed_stages($p) [stages $path_pins($p)]
  foreach stage $routed_stages($p) {
    set name [lindex $stage 0]
    if { ![info exists routed_wire_cap($name)] } {
      lappend net_names $name
      set net $net_object($name)
      set routed_wire_cap($name) [expr { [$net wire_capacitance $scene max] * 1e15 }]
      set routed_pin_cap($name) [expr { [$net pin_capacitance $scene max] * 1e15 }]
    }
  }
  for {set i 0} {$i < $clock_count($p)} {incr i} {
    set pin [lindex [lindex $path_pins($p) $i] 0]
    if { [$pin is_driver] } {
      set net_class([get_full_name [pin_net $pin]]) clock
    }
  }
}

# ESTIMATE
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
set estimate_wns [sta::worst_slack_cmd max]
puts "route_loss: estimate worst slack [format %.2f [expr { $estimate_wns * 1e12 }]] ps"

proc retime {pins clocks} {
  set clock_pins [lrange $pins 0 [expr { $clocks - 1 }]]
  set data_pins [lrange $pins $clocks end]
  if { $clocks > 0 } {
    set start [lindex $clock_pins end]
  } else {
    set start [lindex $data_pins 0]
    set data_pins [lrange $data_pins 1 end]
  }
  set args [list -path_delay max]
  if { [lindex $start 1] == "^" } {
    lappend args -rise_from [lindex $start 0]
  } else {
    lappend args -fall_from [lindex $start 0]
  }
  foreach item [lrange $data_pins 0 end-1] {
    if { [lindex $item 1] == "^" } {
      lappend args -rise_through [lindex $item 0]
    } else {
      lappend args -fall_through [lindex $item 0]
    }
  }
  set end [lindex $data_pins end]
  if { [lindex $end 1] == "^" } {
    lappend args -rise_to [lindex $end 0]
  } else {
    lappend args -fall_to [lindex $end 0]
  }
  set path_ends [find_timing_paths {*}$args]
  if { [llength $path_ends] == 0 } {
    return {}
  }
  lassign [read_path [lindex $path_ends 0]] estimate_clock_pins start_edge data slack required \
    arrival
  set result [concat [clock_arrivals [lmap item $clock_pins { lindex $item 0 }] $start_edge] $data]
  if { [llength $data] != [llength $pins] - $clocks } {
    return {}
  }
  return [list $slack $required $arrival $result]
}

# same paths under the estimate
for {set p 1} {$p <= $path_total} {incr p} {
  set result [retime $path_pins($p) $clock_count($p)]
  if { $result == "" } {
    fail "the routed path to $path_endpoint($p) has no same-edge path under the estimate"
  }
  lassign $result estimate_slack($p) estimate_required($p) estimate_arrival($p) pins
  set estimate_stages($p) [stages $pins]
}
foreach name $net_names {
  set net $net_object($name)
  set estimate_wire_cap($name) [expr { [$net wire_capacitance $scene max] * 1e15 }]
}

# WIRE LENGTH, LAYERS AND VIAS
set length_file $out_dir/wire_length.csv
file delete $length_file
report_wire_length -net [lmap name $net_names { set net_object($name) }] -file $length_file \
  -global_route -detailed_route -verbose
if { ![file exists $length_file] } {
  fail "report_wire_length wrote no $length_file"
}
if { ![file exists $out_dir/estimate.spef] } {
  fail "estimate_parasitics wrote no $out_dir/estimate.spef"
}

# NET TABLE
set stream [open $out_dir/nets.tsv w]
puts $stream "# generated by scripts/route_loss.tcl from $odb_file"
puts $stream [join {net class driver cell fanout hpwl_um pin_cap_ff \
  estimate_wire_cap_ff routed_wire_cap_ff} "\t"]
foreach name $net_names {
  set net $net_object($name)
  set db_net [sta::sta_to_db_net $net]
  set box [$db_net getTermBBox]
  set hpwl [expr { double([$box dx] + [$box dy]) / $dbu }]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if { $driver == "" } {
    set driver_name [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]
    set cell port
  } else {
    set driver_name [get_full_name $driver]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
  }
  if { [info exists net_class($name)] } {
    set class $net_class($name)
  } elseif { $cell != "port" && [cell_kind [get_cells -of_objects $driver]] == "buffer" } {
    set class "other buffer"
  } else {
    set class "other logic"
  }
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr fanout [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  puts $stream [join [list $name $class $driver_name $cell $fanout [format %.3f $hpwl] \
    [format %.3f $routed_pin_cap($name)] [format %.3f $estimate_wire_cap($name)] \
    [format %.3f $routed_wire_cap($name)]] "\t"]
}
close $stream

# STAGE AND PATH TABLES
set stream [open $out_dir/stages.tsv w]
puts $stream "# generated by scripts/route_loss.tcl from $odb_file"
puts $stream [join {path net driver sink estimate_stage_ps routed_stage_ps \
  estimate_wire_ps routed_wire_ps estimate_slew_in_ps routed_slew_in_ps} "\t"]
for {set p 1} {$p <= $path_total} {incr p} {
  if { [llength $estimate_stages($p)] != [llength $routed_stages($p)] } {
    fail "path $p: [llength $estimate_stages($p)] stages under the estimate,\
      [llength $routed_stages($p)] routed"
  }
  foreach estimate $estimate_stages($p) routed $routed_stages($p) {
    lassign $routed name driver sink routed_stage routed_wire routed_slew
    lassign $estimate estimate_name estimate_driver estimate_sink estimate_stage estimate_wire \
      estimate_slew
    if { $estimate_sink != $sink } {
      fail "path $p: stage to $sink is to $estimate_sink under the estimate"
    }
    puts $stream [join [list $p $name $driver $sink [format %.3f $estimate_stage] \
      [format %.3f $routed_stage] [format %.3f $estimate_wire] [format %.3f $routed_wire] \
      [format %.3f $estimate_slew] [format %.3f $routed_slew]] "\t"]
  }
}
close $stream

set stream [open $out_dir/paths.tsv w]
puts $stream "# generated by scripts/route_loss.tcl from $odb_file"
puts $stream [join {path startpoint endpoint estimate_slack_ps routed_slack_ps \
  estimate_arrival_ps routed_arrival_ps estimate_required_ps routed_required_ps} "\t"]
for {set p 1} {$p <= $path_total} {incr p} {
  puts $stream [join [list $p $path_start($p) $path_endpoint($p) \
    [format %.3f $estimate_slack($p)] [format %.3f $routed_slack($p)] \
    [format %.3f $estimate_arrival($p)] [format %.3f $routed_arrival($p)] \
    [format %.3f $estimate_required($p)] [format %.3f $routed_required($p)]] "\t"]
}
close $stream

set stream [open $out_dir/run.tsv w]
puts $stream "# generated by scripts/route_loss.tcl"
foreach {key value} [list odb $odb_file sdc $sdc_file spef $spef_file layer_rc $layer_rc_file \
  via_c $via_c_file via_r $via_r_file \
  paths $path_total tag_ports $tag_ports \
  estimate_wns_ps [format %.3f [expr { $estimate_wns * 1e12 }]] \
  routed_wns_ps [format %.3f [expr { $routed_wns * 1e12 }]]] {
  puts $stream "$key\t$value"
}
close $stream

# SPEF AND SUMMARY
if { [catch { exec $python [file join [file dirname [info script]] route_loss.py] $out_dir \
    $spef_file >@ stdout 2>@ stderr } message] } {
  fail "route_loss.py failed: $message"
}
