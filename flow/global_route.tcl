# LAYER ADJUSTMENT
# The set-up's 0.25 on every layer left M2 and M3 at 47% usage with M6 and M7 nearly empty, and
# the router's violations lay on M2 and M3. These shares move 39% of M2's wire and 17% of M3's
# upward at the same wire length and with no overflow (global route trial of the first full
# pass). They are set here, not in the set-up, so that the placer does not read them.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

# CLOCK TRUNK
# Nets of the tree that clock no register or RAM directly get double spacing, at the default
# width. Routing layers come from the technology set-up, stored at the floorplan. The kit's width
# tables on M2 to M7 hold only the default width and widths of five tracks and more (M4 and M5:
# 0.024, 0.12, ...), and every routing layer takes rectangles only, so a doubled width (0.048 on
# M4) is off the table, and every joint with a via or pin at the default width leaves a
# non-rectangular shape. In the first full pass the trunk nets carried 1,903 of the router's
# 2,390 one-rectangle markers and 3,171 of its 12,589 markers in all (runs/route_markers.rst).
create_ndr -name clock_trunk -spacing *2
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunk 0
foreach net [sta::find_all_clk_nets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]])} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    $net setNonDefaultRule $rule
    incr trunk
  }
}
utl::info FLW 961 "$trunk clock trunk nets routed at double spacing"

# REPAIR EFFORT
# The flow repairs setup and hold in one call after global routing. Setup is bounded as after
# the clock tree, and hold is repaired in full.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS) {*}$args
  flow_repair_timing_helper -hold {*}$args
}
