# LAYER RC
# The flow's detailed placement step reads the kit's setRC.tcl over the set-up's values: restore them.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SETUP REPAIR
# Placement holds a setup margin of its own (PLACE_SETUP_MARGIN, flow/config.mk), with ideal clocks
# and the set-up's layer RC, so that the tree and its repair start from a met design. The moves are
# bounded like the tree's repair, then legalized. The chains were stitched after global placement
# (flow/global_place.tcl), so the repair already sees the scan inputs' loads; the chains are not
# stitched again here.
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
detailed_placement
optimize_mirroring
utl::info FLW 959 "Placement violations after setup repair [check_placement -verbose]."

estimate_parasitics -placement

# REPORTS
# The flow's report of this stage was written before this hook, with the kit's RC and before the
# repair, so it is written again.
report_metrics 3 "detailed place" true false
