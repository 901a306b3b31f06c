# SCAN CHAINS
source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl

# SPARE CELLS
# Inserted after the stitch, so that no spare flop joins a chain.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
