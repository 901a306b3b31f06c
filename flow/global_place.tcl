# SCAN CHAINS
source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl

# SPARE CELLS
# Inserted after the stitch, so that no spare flop joins a chain.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl

# SCAN ENABLE TREE
# Built after the stitch and the spare cells, with the slew and capacitance margins of the flow's
# other repairs (flow/scan_enable.tcl).
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
estimate_parasitics -placement
with_scan_enable_free repair_design_helper
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
utl::info FLW 978 "scan_en's port drives [llength [$scan_enable_net getITerms]] pins after its tree was built."
