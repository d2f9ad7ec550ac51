# Fill, final database and extracted parasitics
source [file join [file dirname [info script]] session.tcl]
read_db $::env(TOP_BUILD)/7_detail_route.odb
top_layer_settings

set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
check_legal_placement $reports_dir/8_final_placement.rpt

# The database and DEF go out before extraction, which drops the router's patches
write_db $::env(TOP_BUILD)/8_final.odb
write_def $::env(TOP_BUILD)/8_final.def
write_verilog $::env(TOP_BUILD)/8_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/8_final.spef
