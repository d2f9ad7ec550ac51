# Fill, final database and extracted parasitics

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 6_2_eco SS
set_layer_settings

# Fill
# Fillers only, in both flavours because each gap takes the flavour of its
# neighbours. Decap cells placed after routing can sit too close to the wires
# above them.
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
check_legal_placement $reports_dir/6_final_placement.rpt

# The database and DEF go out before extraction, which drops the router's
# patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
