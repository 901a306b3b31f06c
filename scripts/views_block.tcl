source $::env(PROJECT_DIR)/flow/views_load.tcl
read_spef $::env(VIEWS_DIR)/dorris_iq_$corner.spef

# PORT TIMING
# The read-back times the model in a top with the same zero port delays and no uncertainty. The
# model carries no derate, so the ports are timed with and without them.
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set ports [get_ports *]
set derated {}
foreach port $ports {
  lappend derated [get_property $port slack_max] [get_property $port slack_min]
}
unset_timing_derate

set table [open $::env(VIEWS_CHECK)/ports_$corner.tsv w]
puts $table "# period [get_property [get_clocks core_clk] period]"
puts $table "port\tvalue\tslack_max\tslack_min\tslack_max_ocv\tslack_min_ocv"
foreach port $ports {derated_max derated_min} $derated {
  set name [get_name $port]
  set value [sta::pin_sim_logic_value [sta::find_pin $name]]
  puts $table "$name\t$value\t[get_property $port slack_max]\t[get_property $port slack_min]\t$derated_max\t$derated_min"
}
close $table
