# DESIGN
# One corner a session: with both loaded, the fast model gets the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# Mode func holds scan_en low, which the flow's own setting would leave free.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dorris_iq_$corner.spef
read_spef $views/dorris_iq_$corner.spef

# TIMING MODEL
# Written before anything is timed in the session. Once timing has been updated, write_timing_model
# adds the SDC's port loads to its own load table, some 9 ps at the slow corner's outputs.
write_timing_model -library_name dorris_iq_func_$corner -cell_name dorris_iq $views/dorris_iq_func_$corner.lib
