# SCAN CHAINS
source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl

# SPARE CELLS
# Inserted after the stitch, so that no spare flop joins a chain.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl

# SCAN ENABLE TREE
# func.sdc holds scan_en at 0, and the port buffering and repair_design skip a net under case
# analysis, so the enable of every scan flop would stay on the port unbuffered. Its tree is built
# here with the case analysis lifted for this one repair, and held at 0 again after it; the flow's
# later repairs then find the net already buffered. Shift's timing of the tree is sign-off's, and
# its hold is repaired by the shift passes (flow/shift_hold.tcl).
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
utl::info FLW 978 "scan_en's port drives [llength [$scan_enable_net getITerms]] pins after its tree was built."
