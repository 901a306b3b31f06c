# LAYER ADJUSTMENT
# The set-up's 0.25 on every layer left M2 and M3 at 47% usage with M6 and M7 nearly empty, and
# the router's violations lay on M2 and M3. These shares move 39% of M2's wire and 17% of M3's
# upward at the same wire length and with no overflow (global route trial of the first full
# pass). They are set here, not in the set-up, so that the placer does not read them.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

# CLOCK NETS
# The clock nets take the default rule. A trunk rule of double width put every joint off the kit's
# width tables (3,171 of the first pass's 12,589 router markers), and the double spacing that
# replaced it made the router 2.3 times slower: on a 25 x 25 um window of the sixth pass, its
# first two iterations took 19.0 CPU minutes with the rule on 239 trunk nets and 8.1 without it,
# and left 16 and 10 violations (runs/router_time.rst). The sign-off clock checks judge the tree
# as routed.

# REPAIR EFFORT
# The flow repairs setup and hold in one call after global routing. Setup is bounded as after
# the clock tree, and hold is repaired in full, in mode func and then in mode shift. scan_en's
# tree is repaired first against the global route.
source $::env(PROJECT_DIR)/flow/shift_hold.tcl
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  # The stage margin check takes global route's loss from this figure, before any timing repair.
  set report $::env(REPORTS_DIR)/5_1_grt_unrepaired.rpt
  report_worst_slack -max > $report
  report_tns -max >> $report

  # The stock repair_design before this call skipped scan_en's tree.
  with_scan_enable_free repair_design_helper
  flow_repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS) {*}$args
  flow_repair_timing_helper -hold {*}$args

  # The shift pass estimates every net again from its global route, so the nets that the repair
  # changed are routed first. The stock step after this call then routes the pass's own.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  shift_hold_pass 5_1_grt {estimate_parasitics -global_routing} [list with_shift_margin flow_repair_timing_helper -hold {*}$args]
}

# VIA CAPACITANCE
# The estimate carries no via C, which set_layer_rc -via leaves out, and vias hold some 12% of a
# routed net's C. Routing then lost 60 ps against global route on nets with many sinks. Each
# layer's C here takes the via C of its cuts per micron of wire, fitted on a routed database
# (runs/via_capacitance.rst), so that global route's repair sees that C.
source $::env(PROJECT_DIR)/flow/via_capacitance_fit.tcl

source $::env(PROJECT_DIR)/flow/via_resistance.tcl
