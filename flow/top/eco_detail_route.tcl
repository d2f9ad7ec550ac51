# Detailed route of the whole top again, after an ECO on the routed database
# A detailed route that starts from the routed wires does not converge on
# the top: on top route 14's routed database, with no change at all, it made
# 1,392 M1 and M2 spacing violations in its first pass and kept them through
# its second. So every signal net loses its wires here and is routed again
# from its guide: the guides of the global route for the nets that the ECO
# left alone, and the incremental global route's for those it changed.
source [file join [file dirname [info script]] session.tcl]
set from $::env(TOP_ECO_FROM)
read_db $::env(TOP_BUILD)/$from.odb
top_layer_settings
set block [ord::get_db_block]

set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "wires taken off $destroyed nets; nets of two or more pins without a guide: [llength $unguided]"
if {[llength $unguided]} {
  error "nets without a guide: [join [lrange $unguided 0 19] {, }]"
}

set drc_report $reports_dir/${from}_route_drc.rpt
detailed_route -droute_end_iter 40 -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^violation type} [read_file $drc_report]]
}
set summary [open $reports_dir/${from}_route_summary.txt w]
puts $summary "wires taken off $destroyed nets and routed again from their guides; router violations: $violations"
close $summary
puts "Router violations: $violations"
if {$violations} {
  write_db $::env(TOP_BUILD)/${from}_route_failed.odb
  error "detailed route ended with $violations violations, see $drc_report"
}
write_db $::env(TOP_BUILD)/${from}_route.odb
