# Extracted parasitics of a routed stage, in a session that saves no database
# extract_parasitics drops the router's patches from the database in memory,
# so the stage that uses the SPEF reads the database afresh.

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage $::env(EXTRACT_STAGE) {}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
