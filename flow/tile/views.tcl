# Abstract and timing view of the placed tile
# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output, which would hide hold misses at the top.

source [file join [file dirname [info script]] .. common openroad.tcl]
set corner $::env(VIEW_CORNER)
load_stage 3_place $corner
set_layer_settings

# Constraints without port drivers
set ::TIMING_MODEL 1
read_constraints func
estimate_parasitics -placement

set views_dir $build_dir/views
file mkdir $views_dir
set name $::env(DESIGN_NAME)_$::env(VIEW_NAME)
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) $views_dir/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
}
