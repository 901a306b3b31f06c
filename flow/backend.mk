# CLOCK TREE
export RAM_MASTER = fakeregfile_32x46
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# Mode shift's hold is repaired in a pass of its own after each hold repair in mode func: after the
# tree, at global route and in the ECO round (flow/shift_hold.tcl).
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
# The shift pass sees no func path, so each buffer it adds on a path that func shares costs func's
# setup. At the tree's 15 ps margin it padded shift paths that held +11.4 ps with 175 buffers, some
# on the dispatch inputs, and func's setup fell from +58.5 to +35.2 ps. It repairs to 8 ps, which
# is about the 9 ps of hold that routing cost in the first full pass, and the ECO round repairs
# shift on the extracted parasitics at its own 3 ps.
export SHIFT_HOLD_MARGIN = 8

# The builder's own non-default rule on the root nets can stop repair_timing with ODB-0445, and a
# spacing rule on the trunk made the router 2.3 times slower (flow/global_route.tcl), so the tree
# takes the default rule.
# Register sinks are clustered within 25 um rather than the builder's own 50 um. It then takes
# clusters of up to 32 flops, so the register tree is one level shallower and needs one delay
# buffer less to match the clock gates' branches: the mean arrival of the free flops came within
# 6 ps of the gated flops', against 19 ps.
# Clusters hold at most 16 flops. With 32, the builder's H-tree stopped after three levels on the
# fifth pass's spread placement, and one level-3 buffer drove 21 leaves over 95 um at the outer
# end of the lower arm, 31 to 38 ps of wire to its far leaves (84.0 ps of skew). With 16 it takes
# a fourth level and read 53.3 ps in a trial tree, 38.9 ps with the trunk flops on leaves
# (runs/clock_skew_fifth_pass.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
                  -sink_clustering_max_diameter 25 -sink_clustering_size 16 -buf_list {$(CTS_BUF_LIST)}

# Timing is repaired in POST_CTS_TCL, once the SDC has been read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
# Global route's estimate was 32 ps optimistic on the select loop in the first full pass: the
# routed path lost 27 ps of wire delay on the kill and wakeup tag fan-out and 3 ps of clock. With
# the first layer RC fit, 35 ps held that loss (23.8 ps in the eighth pass). With the refit from the
# seventh and eighth passes' routing, whose C on M2 and M3 is some 11% lower, the first release
# attempt held +34.6 ps at global route and read -14.5 ps routed, a loss of 49 ps. The repairs
# after the tree and after global route therefore aim 55 ps above zero: that loss and 6 ps.
export SETUP_SLACK_MARGIN = 55
# The same attempt's routed database had 4 slew violations where global route's estimate had
# none; repair_design keeps 10% below each slew limit.
export SLEW_MARGIN = 10
export SETUP_REPAIR_ITERATIONS = 200

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# DETAILED ROUTE
# The router runs to convergence, with no iteration bound, on a thread count that make pins
# (ROUTE_CORES), so that a rerun repeats. It writes its markers after every iteration
# (5_route_drc.rpt-N), which scripts/route_markers.py maps on the floorplan.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1

# FILL
# Plain fill after routing, since decap cells placed there can break spacing to the routed
# wires. The platform appends its decap cells to the list, hence the override. Rows hold cells of
# all three Vt flavours, and each flavour's implant needs fillers of its own (DPL-0050).
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# FINISHING
# Static drop is judged by sign-off from the bump sites, so the flow's own analysis, fed over every
# top strap, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl

# ECO
# The scripted round (flow/eco.tcl) starts from this variant's final database. It times the
# extracted parasitics rather than an estimate, so its repair aims close to zero. The round routes
# again only the nets that it changed, and the repair's figure leaves out their new wires. On the
# release 1.0 run's database the worst setup slack fell by 9.9 ps, from the repair's +12.8 ps to
# +2.9 ps in the final report (run record "Incremental ECO round", section "Timing"). Setup repair
# therefore keeps aiming 12 ps above zero. Hold repair aims 3 ps above zero, on top of the 8 ps
# uncertainty.
export ECO_FROM = base
export ECO_SETUP_MARGIN = 12
export ECO_HOLD_MARGIN = 3
# repair_design judges capacitance at the slow corner, and the fast corner's pin capacitance is
# some 4% higher (23.70 against 22.75 fF on the pin that sign-off failed at TT and FF in the third
# release 1.2 development pass), so the round's repair keeps 5% below each limit.
export ECO_CAP_MARGIN = 5
