# Abstract and timing view of the final top, one corner per session
source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/8_final.odb
set ::env(SDC_FILE) $::env(TOP_SDC_FUNC)
set ::clock_tree_built 1
set ::TIMING_MODEL 1
read_constraints func
read_spef $::env(TOP_BUILD)/8_final.spef

set views_dir $::env(TOP_BUILD)/views
file mkdir $views_dir
set name dpe_$::env(TOP_VIEW_NAME)
write_timing_model -library_name $name -cell_name dpe $views_dir/$name.lib
if {$::env(TOP_VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dpe.lef
}
