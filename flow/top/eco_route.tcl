# Repair on the routed and extracted top, and routes of the nets it changes
# The global router detours nets across the crowded west strip differently
# in each of its runs, so repair before the detailed route cannot see the
# final wires (top route 1 met 141 slew misses up to 1.28 ns after routing).
# Here repair works on the extracted parasitics of the routed database:
# slew and capacitance, setup and hold. Only new and resized cells move,
# only their nets lose their wires, and the global and detailed routers
# route those nets again around the rest. Extraction, the timing ECO's Vt
# swaps and fill follow in the stages after it.
#
# Off by default (TOP_ECO_ROUTE = 0). On top route 7 it added the 19 port
# buffers and split the 4 wide clock leaves that top sign-off 4 asked for,
# and its detailed route, which visits the whole die, was at 30% after 15
# minutes on 10 threads when it was stopped for time; it has not yet run to
# the end on a top.
source [file join [file dirname [info script]] session.tcl]
open_top_stage 7_detail_route
read_spef -corner slow $::env(TOP_BUILD)/7_1_extract.spef
read_spef -corner fast $::env(TOP_BUILD)/7_1_extract.spef
set block [ord::get_db_block]

set summary [open $reports_dir/7_2_eco_route_summary.txt w]
record $summary "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/7_2_eco_route_electrical_before.txt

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

# Ports that are still bare get their buffers (top sign-off 4: the resets
# and the scan_out ports)
set port_buffer_prefix port_buffer_eco
set port_buffer_data_exempt 0
source [file join [file dirname [info script]] port_buffers.tcl]

# Clock leaves wider than 90 um split into groups of at most 45 um
source [file join [file dirname [info script]] clock_leaves.tcl]
split_wide_clock_leaves 90 45

# Hold is repaired to 0 here: the margin served the stages that timed
# estimated wires, and this one times the extracted routes
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0 -max_buffer_percent 2 -verbose
record $summary "repaired, before the new routes"

# Only new and resized cells move; a Vt swap keeps the layout, so it stays
proc same_layout {old new} {
  return [expr {[string range $old 0 end-1] eq [string range $new 0 end-1]}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[same_layout [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_legal_placement $reports_dir/7_2_eco_route_placement.rpt

# Nets of new, resized or moved cells lose their wires and are routed again.
# A Vt swap keeps the layout, so it keeps its wires.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location old_nets
    if {[same_layout $old_master $master] && $old_location eq [$inst getLocation]} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A cell that repair took out leaves wires to its pins on the nets it had
dict for {name entry} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net_name [lindex $entry 2] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "cells new or changed: $changed, nets routed again: [dict size $touched]"
global_route -end_incremental

set drc_report $reports_dir/7_2_eco_route_drc.rpt
detailed_route -droute_end_iter 30 -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^violation type} [read_file $drc_report]]
}
puts $summary "router violations: $violations"
if {$violations} {
  close $summary
  write_db $::env(TOP_BUILD)/7_2_eco_route_failed.odb
  error "the ECO's detailed route ended with $violations violations, see $drc_report"
}

close $summary
write_db $::env(TOP_BUILD)/7_2_eco_route.odb
