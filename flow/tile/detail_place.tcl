# Detailed placement

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 3_3_resized SS
set_layer_settings

detailed_placement
optimize_mirroring
check_legal_placement $reports_dir/3_place_violations.rpt

global_connect
check_supply_pins

report_design_area
save_stage 3_place
write_def $build_dir/3_place.def
