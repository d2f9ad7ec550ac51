# Detailed route
source [file join [file dirname [info script]] session.tcl]
read_db $::env(TOP_BUILD)/6_global_route.odb
top_layer_settings

# A run that still has violations after the last iteration is kept under
# another name for inspection, and the stage fails
set drc_report $reports_dir/7_detail_route_drc.rpt
detailed_route -droute_end_iter 40 -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^violation type} [read_file $drc_report]]
}
set summary [open $reports_dir/7_detail_route_summary.txt w]
puts $summary "router violations: $violations"
close $summary
puts "Router violations: $violations"
if {$violations} {
  write_db $::env(TOP_BUILD)/7_detail_route_failed.odb
  error "detailed route ended with $violations violations, see $drc_report"
}
write_db $::env(TOP_BUILD)/7_detail_route.odb
