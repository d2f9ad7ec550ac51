# Setup repair on the built tree

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 4_1_cts {SS FF}
set_layer_settings
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# Setup first
repair_timing -setup -verbose

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_2_setup
