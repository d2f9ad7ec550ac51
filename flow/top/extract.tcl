# Extracted parasitics of a routed top, for the ECO that follows
source [file join [file dirname [info script]] session.tcl]
read_db $::env(TOP_BUILD)/$::env(TOP_EXTRACT_FROM).odb
top_layer_settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/$::env(TOP_EXTRACT_TO).spef
