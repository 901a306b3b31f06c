# LAYER RC
# The flow's detailed placement step reads the kit's setRC.tcl over the set-up's values: restore them.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
