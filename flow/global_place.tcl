# SCAN CHAINS
source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl
