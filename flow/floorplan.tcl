# SCAN FLOPS
source $::env(PROJECT_DIR)/scripts/scan_swap.tcl

# PAYLOAD RAMS
source $::env(PROJECT_DIR)/flow/macros.tcl
