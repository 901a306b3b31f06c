set kit $::env(FLOW_HOME)/platforms/asap7
set work $::env(TOP_WORK)
set corner $::env(TOP_CORNER)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TOP_LEF)
read_liberty $::env(TOP_LIB)
read_verilog $work/views_top.v
link_design views_top

# FLOORPLAN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster dorris_iq]
set margin 10.8
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0

# BLOCK AS READ
set facts [open $work/block_$corner.txt w]
set inst [$block findInst u_block]
set box [$inst getBBox]
puts $facts "placed [$inst getPlacementStatus] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
puts $facts "pins [llength [$master getMTerms]]"
foreach polygon [$master getPolygonObstructions] {
  set shape [$polygon getPolygon]
  set bounds [$shape getEnclosingRect]
  puts $facts "polygon [[$polygon getTechLayer] getName] [$shape isRect] [expr {[$bounds dx] / double($dbu)}] [expr {[$bounds dy] / double($dbu)}]"
}
foreach obstruction [$master getObstructions] {
  puts $facts "box [[$obstruction getTechLayer] getName] [expr {[$obstruction getDX] * [$obstruction getDY] / double($dbu * $dbu)}]"
}
close $facts

# PORT TIMING
# As the block was timed for the read-back: zero port delays, no uncertainty and the output load of
# constraints/func.sdc.
create_clock -name core_clk -period $::env(TOP_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 3 [all_outputs]
set table [open $work/ports_$corner.tsv w]
foreach port [get_ports *] {
  puts $table "[get_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $table
