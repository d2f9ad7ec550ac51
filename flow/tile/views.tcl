# Abstract and timing view of the tile
# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output, which would hide hold misses at the top.

source [file join [file dirname [info script]] .. common openroad.tcl]
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
load_stage $stage $corner
set_layer_settings

# Constraints without port drivers
# The driving cell would be counted into every arc of the view, and the top
# adds its own drivers anyway.
set ::TIMING_MODEL 1
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_constraints func
    read_spef $build_dir/6_final.spef
} else {
    read_constraints func
    estimate_parasitics -placement
}

set views_dir $build_dir/views
file mkdir $views_dir
set name $::env(DESIGN_NAME)_$::env(VIEW_NAME)
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) $views_dir/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
}
