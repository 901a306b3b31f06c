set db_file $::env(LAYER_RC_DB)
set out $::env(LAYER_RC_OUT)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

read_db $db_file
file mkdir $out

# The DEF is written first because extract_parasitics drops the router's patches.
write_def $out/routed.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/extracted.spef
