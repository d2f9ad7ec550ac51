# Port registers levelled and the clk inputs' hold margin, on the routed and extracted top
# Both need the routed wires: levelled at the clock tree stage and at the
# first global route, the port registers still ended 41.1 ps from the top
# registers' mean at SS once routed, and a hold margin set on estimated
# wires lost up to 19 ps to the routes (top route 14). Here both are judged
# on the extracted parasitics of the routed database:
# - A clk port register more than TOP_ECO_PORT_WINDOW ps after the top
#   registers' mean, at SS or FF, has its clock pin moved up its branch, past
#   the buffers above it, to the net whose arrival at the buffer's input is
#   nearest the mean at both corners, within 50 um of a pin of that net.
#   One more than TOP_ECO_PORT_WINDOW ps before the mean would get a BUFx12
#   pad in front of it (about 25 ps at SS and 14 at FF).
# - Hold is repaired with the clk inputs' minimum delays
#   TOP_ECO_INPUT_HOLD_MARGIN ps lower (the functional SDC's INPUT_HOLD_MARGIN),
#   the margin that the flat timing run of both levels needs, since it takes
#   the input budgets from an earlier reference than the top's registers,
#   plus what the new routes may take.
# The connections change through the timer's own commands, so that the hold
# repair after them times the moved pins. Only the new cells are placed, and
# the incremental global route gives guides to the nets whose pins changed;
# the stage after this one routes every net again from its guide
# (flow/top/eco_detail_route.tcl).
source [file join [file dirname [info script]] session.tcl]
set ::env(TOP_INPUT_HOLD_MARGIN) $::env(TOP_ECO_INPUT_HOLD_MARGIN)
open_top_stage 7_detail_route
read_spef -corner slow $::env(TOP_BUILD)/7_1_extract.spef
read_spef -corner fast $::env(TOP_BUILD)/7_1_extract.spef
set block [ord::get_db_block]
set window $::env(TOP_ECO_PORT_WINDOW)
set early_window $::env(TOP_ECO_PORT_EARLY_WINDOW)

# One line of the port registers' spread, from the top registers' mean and from their own
proc report_port_registers_line {label port_pins} {
  lassign [port_register_offsets $port_pins] slow_mean fast_mean offsets
  set own_slow [mean [lmap pin $port_pins {arrival $pin}]]
  set own_fast [mean [lmap pin $port_pins {early_arrival $pin}]]
  set top_slow [lmap entry $offsets {lindex $entry 1}]
  set top_fast [lmap entry $offsets {lindex $entry 2}]
  set own_slow_off [lmap pin $port_pins {expr {[arrival $pin] - $own_slow}}]
  set own_fast_off [lmap pin $port_pins {expr {[early_arrival $pin] - $own_fast}}]
  set line [format "%s: %d, from the top registers' mean %+.1f to %+.1f ps at SS and %+.1f to %+.1f ps at FF, from their own mean %+.1f to %+.1f ps at SS and %+.1f to %+.1f ps at FF" \
    $label [llength $port_pins] \
    [tcl::mathfunc::min {*}$top_slow] [tcl::mathfunc::max {*}$top_slow] \
    [tcl::mathfunc::min {*}$top_fast] [tcl::mathfunc::max {*}$top_fast] \
    [tcl::mathfunc::min {*}$own_slow_off] [tcl::mathfunc::max {*}$own_slow_off] \
    [tcl::mathfunc::min {*}$own_fast_off] [tcl::mathfunc::max {*}$own_fast_off]]
  foreach {index corner} {1 SS 2 FF} {
    set sorted [lsort -real -index $index $offsets]
    append line [format "; earliest at %s %s, latest %s" $corner \
      [get_full_name [lindex $sorted 0 0]] [get_full_name [lindex $sorted end 0]]]
  }
  puts $line
  return $line
}

set summary [open $reports_dir/7_4_eco_ports_summary.txt w]
puts $summary "clk inputs' minimum delays $::env(TOP_ECO_INPUT_HOLD_MARGIN) ps lower, port registers moved up beyond $window ps late and padded beyond $early_window ps early, hold margin $::env(TOP_ECO_HOLD_MARGIN) ps"
record $summary "routed, extracted"

# Each cell's master and place before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

set port_pins [port_register_pins]
puts $summary [report_port_registers_line "port registers before" $port_pins]
lassign [port_register_offsets $port_pins] slow_mean fast_mean offsets

# Early ones: a pad chain in front of those on one leaf net that need the same count
set pads 0
set early [dict create]
foreach entry $offsets {
  lassign $entry pin slow fast
  if {$slow >= -$early_window && $fast >= -$early_window} continue
  if {$slow > $window || $fast > $window} continue
  set best 0
  set best_off [expr {max(abs($slow), abs($fast))}]
  for {set count 1} {$count <= 4} {incr count} {
    set predicted [expr {max(abs($slow + 25.0 * $count), abs($fast + 14.0 * $count))}]
    if {$predicted < $best_off} {
      set best $count
      set best_off $predicted
    }
  }
  if {$best} {
    dict lappend early "[get_full_name [get_nets -of_objects $pin]] $best" $pin
  }
}
dict for {key pins} $early {
  lassign $key net count
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::primary_vt -load_pins $pins \
      -buffer_name eco_port_pad_$pads -net_name eco_port_pad_net_$pads
    incr pads
  }
  puts $summary "padded: $count in front of [llength $pins] on $net"
}

# Late ones up their branch; a net keeps at least one load
lassign [port_register_offsets $port_pins] slow_mean fast_mean offsets
set loads [dict create]
set moves 0
foreach entry [lsort -real -decreasing -index 1 $offsets] {
  lassign $entry pin slow fast
  if {$slow <= $window && $fast <= $window} continue
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  set from [$iterm getNet]
  set net $from
  set best_net ""
  set best_off [expr {max(abs($slow), abs($fast))}]
  set best_figures ""
  while {1} {
    set driver [clock_tree_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match clk_core_root* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    set input_iterm [clock_tree_input $inst]
    set input [sta::find_pin [$inst getName]/[[$input_iterm getMTerm] getName]]
    set up_slow [expr {[arrival $input] - $slow_mean}]
    set up_fast [expr {[early_arrival $input] - $fast_mean}]
    set net [$input_iterm getNet]
    set off [expr {max(abs($up_slow), abs($up_fast))}]
    if {$off < $best_off && [clock_net_distance $net $register] <= 50} {
      set best_net $net
      set best_off $off
      set best_figures [format "%+.1f ps at SS, %+.1f ps at FF" $up_slow $up_fast]
    }
    if {$up_slow < -$window} break
  }
  set from_name [$from getName]
  if {![dict exists $loads $from_name]} {
    dict set loads $from_name [expr {[llength [$from getITerms]] - 1}]
  }
  if {$best_net eq ""} {
    puts $summary [format "late, left: %s at %+.1f ps at SS, %+.1f ps at FF, no nearer net within 50 um" \
      [get_full_name $pin] $slow $fast]
    continue
  }
  if {[dict get $loads $from_name] < 2} {
    puts $summary [format "late, left: %s at %+.1f ps at SS, %+.1f ps at FF, the last load of %s" \
      [get_full_name $pin] $slow $fast $from_name]
    continue
  }
  disconnect_pin [get_nets $from_name] $pin
  connect_pin [get_nets [$best_net getName]] $pin
  dict incr loads $from_name -1
  incr moves
  puts $summary [format "moved up: %s from %+.1f ps at SS, %+.1f ps at FF, %s to %s (%s)" \
    [get_full_name $pin] $slow $fast $from_name [$best_net getName] $best_figures]
}
puts $summary [report_port_registers_line "port registers after $pads pads and $moves clock pins moved up" $port_pins]
record $summary "levelled"

# Hold
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 1 \
  -skip_pin_swap -skip_gate_cloning -verbose
record $summary "hold repaired"
puts $summary [report_port_registers_line "port registers after hold repair" $port_pins]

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
check_legal_placement $reports_dir/7_4_eco_ports_placement.rpt

set new {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new $name
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    error "the ECO took out $name"
  }
}
puts $summary "new cells: [llength $new]; cells resized or moved: [llength $changed] [join $changed {, }]"
global_route -end_incremental
global_connect
close $summary
puts [read_file $reports_dir/7_4_eco_ports_summary.txt]
write_db $::env(TOP_BUILD)/7_4_eco_ports.odb
