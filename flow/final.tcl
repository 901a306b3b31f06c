# SUPPLY LAYERS
# The kit's M8 and M9 carry no resistance, which stops the drop analysis with PSM-0021.
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NOTCH OBSTRUCTIONS
# The flow deletes every routing obstruction before writing the DEF, but those that OpenROAD makes
# over the notch of the polygon die are reserved and cannot be deleted (ODB-1111). They are kept.
rename odb::dbObstruction_destroy flow_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    flow_obstruction_destroy $obstruction
  }
}
