# Detailed route

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 5_global_route SS
set_layer_settings

# A run that still has violations after the last iteration is kept for
# inspection under another name, and the stage fails.
set drc_report $reports_dir/6_1_detail_route_drc.rpt
detailed_route -droute_end_iter 40 -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^violation type} [read_file $drc_report]]
}
set summary [open $reports_dir/6_1_detail_route_summary.txt w]
puts $summary "router violations: $violations"
close $summary
puts "Router violations: $violations"
if {$violations} {
    write_db $build_dir/6_1_detail_route_failed.odb
    error "detailed route ended with $violations violations, see $drc_report"
}

save_stage 6_1_detail_route
