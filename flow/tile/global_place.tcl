# Timing-driven global placement

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 2_5_taps SS
set_layer_settings
read_constraints func
set_dont_use $dont_use_cells

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Timing-driven placement keeps the buffers it inserts, which need supplies
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max

save_stage 3_1_gplace
