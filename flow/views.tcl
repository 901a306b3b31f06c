source $::env(PROJECT_DIR)/flow/views_load.tcl
set views $::env(VIEWS_DIR)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dorris_iq_$corner.spef
read_spef $views/dorris_iq_$corner.spef

# TIMING MODEL
# Written before anything is timed in the session. Once timing has been updated, write_timing_model
# adds the SDC's port loads to its own load table, some 9 ps at the slow corner's outputs.
write_timing_model -library_name dorris_iq_func_$corner -cell_name dorris_iq $views/dorris_iq_func_$corner.lib
