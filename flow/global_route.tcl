# CLOCK TRUNK
# Nets of the tree that clock no register or RAM directly get double width and spacing.
# Routing layers and their adjustment come from the technology set-up, stored at the floorplan.
create_ndr -name clock_trunk -spacing *2 -width *2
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
utl::info FLW 961 "$trunk clock trunk nets routed at double width and spacing"

# REPAIR EFFORT
# The flow repairs setup and hold in one call after global routing. Setup is bounded as after
# the clock tree, and hold is repaired in full.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS) {*}$args
  flow_repair_timing_helper -hold {*}$args
}
