# DESIGN
# One corner a session: with both loaded, the fast model gets the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# Mode func holds scan_en low, which the flow's own setting would leave free.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
