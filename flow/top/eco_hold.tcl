# Hold buffers on the routed and extracted top, and routes of the nets they change
# The flow's constraints count the clk inputs' minimum delays
# TOP_INPUT_HOLD_MARGIN lower, the margin that the flat timing run of both
# levels needs. The routed wires took up to 19 ps of that from the scan
# inputs into the synchronisers' first stages (scan_in[9], scan_in[10] and
# scan_in[5] on top route 14), where the Vt swaps of the final stage find
# every cell RVT already. Hold repair on the extracted routes adds hold
# buffers on those paths; only the new cells are placed, only the nets of
# their pins lose their wires, and the routers route those nets again around
# the rest.
source [file join [file dirname [info script]] session.tcl]
open_top_stage 7_detail_route
read_spef -corner slow $::env(TOP_BUILD)/7_1_extract.spef
read_spef -corner fast $::env(TOP_BUILD)/7_1_extract.spef
set block [ord::get_db_block]

set summary [open $reports_dir/7_3_eco_hold_summary.txt w]
record $summary "routed, extracted"

# Each cell's master, place and nets before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

global_route -start_incremental
repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -skip_pin_swap -skip_gate_cloning -verbose
record $summary "hold buffers placed, before the new routes"

# Only the new cells move
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_legal_placement $reports_dir/7_3_eco_hold_placement.rpt

# Nets of new, changed or moved cells lose their wires
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    if {$old_master eq [[$inst getMaster] getName] && $old_location eq [$inst getLocation]} continue
  }
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    error "hold repair took out $name"
  }
}
puts $summary "cells new or changed: [llength $changed] ([join $changed {, }]), nets routed again: [dict size $touched] ([join [dict keys $touched] {, }])"
flush $summary
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

set drc_report $reports_dir/7_3_eco_hold_drc.rpt
detailed_route -droute_end_iter 20 -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^violation type} [read_file $drc_report]]
}
puts $summary "router violations: $violations"
close $summary
puts [read_file $reports_dir/7_3_eco_hold_summary.txt]
if {$violations} {
  write_db $::env(TOP_BUILD)/7_3_eco_hold_failed.odb
  error "the hold ECO's detailed route ended with $violations violations, see $drc_report"
}
write_db $::env(TOP_BUILD)/7_3_eco_hold.odb
