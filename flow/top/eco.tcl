# Timing ECO on the routed and extracted top, then fill and the final database
# RVT cells on paths that miss setup at SS become LVT. The two flavours of a
# cell share one layout, so the swap moves no pin and no wire, and the
# extracted parasitics stay valid. Hold is read after each round, since
# faster cells shorten the early paths too, and a round that makes hold worse
# than before the ECO is undone. Hold misses then get the opposite swap.
# Hold counts at SS as well as FF: on top route 10 the scan inputs that the
# stitch now takes straight to a synchroniser's first stage (scan_in[10] to
# u_stall_ctrl.u_reset_sync.first_stage_reg/SI, scan_in[9] to
# u_apb_regs.u_request_sync.first_stage[0]_reg/SI) met hold at FF but missed
# it by 13.6 and 5.1 ps at SS in top sign-off 7, since those registers' clock
# arrives about 100 ps after the port registers' mean that the input budgets
# count from, and the slow corner stretches that gap. An LVT port buffer
# swapped to RVT on each of them gave 13.8 ps on the extracted routes.
source [file join [file dirname [info script]] session.tcl]
open_top_stage $::env(TOP_ROUTED)
read_spef -corner slow $::env(TOP_BUILD)/8_1_extract.spef
read_spef -corner fast $::env(TOP_BUILD)/8_1_extract.spef

set margin $::env(TOP_ECO_SETUP_MARGIN)

# Each cell of a dict {name {old new}} takes its old (0) or new (1) master
proc swap_masters {cells index} {
  dict for {name masters} $cells {
    replace_cell [get_cells $name] [lindex $masters $index]
  }
}
set summary [open $reports_dir/8_eco_summary.txt w]

# The worst hold slack at SS and FF, after a summary line that gives both
proc hold_both {summary} {
  set slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
  set fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  puts $summary [format "  hold %.1f ps at SS, %.1f ps at FF" $slow $fast]
  flush $summary
  return [expr {min($slow, $fast)}]
}

set swapped 0
lassign [record $summary "routed, extracted"] setup
set hold_before [hold_both $summary]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/8_eco_electrical.txt
for {set round 0} {$round < 10 && $setup < $margin} {incr round} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      # Ports and tile pins have no cell of the kit
      if {![string match */* [get_full_name $pin]]} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match *_ASAP7_75t_R $master]} {
        dict set cells [get_full_name $cell] [list $master [string range $master 0 end-1]L]
      }
    }
  }
  if {![dict size $cells]} break
  swap_masters $cells 1
  lassign [record $summary "round $round, [dict size $cells] cells to LVT"] setup
  set hold [hold_both $summary]
  if {$hold < min(0.0, $hold_before)} {
    swap_masters $cells 0
    record $summary "round $round undone, hold below its level before the ECO"
    break
  }
  incr swapped [dict size $cells]
}
puts $summary "cells swapped to LVT: $swapped"

# Hold misses at SS or FF: LVT cells on the failing paths become RVT, which
# slows them without a new layout. That takes the flops on the path too: with
# its port buffer swapped, scan_in[10] still missed by 3.3 ps at SS, and its
# synchroniser flop as RVT gave 4.7 ps more, since the RVT flop needs less
# hold at its SI pin. A cell whose output has less than 50 ps of setup slack
# at SS stays, and a round that takes setup below its level before the round
# is undone.
set slowed 0
lassign [record $summary "before hold swaps"] setup
set hold [hold_both $summary]
for {set round 0} {$round < 6 && $hold < 0} {incr round} {
  # The data pins of the failing paths at each corner, by name: a path that
  # one search returns does not outlive the next timing query, and holding
  # the paths of both corners across the other's search crashed the session
  set names {}
  foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[string match */* $name] && ![llength [get_property $pin clocks]]} {
          lappend names $name
        }
      }
    }
  }
  set cells {}
  foreach name [lsort -unique $names] {
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_L $master] || [string match ICG* $master]} continue
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {$output eq "" || [get_property $output slack_max] < 50} continue
    dict set cells [get_full_name $cell] [list $master [string range $master 0 end-1]R]
  }
  if {![dict size $cells]} break
  swap_masters $cells 1
  set setup_before $setup
  lassign [record $summary "hold round $round, [dict size $cells] cells to RVT"] setup
  set hold [hold_both $summary]
  if {$setup < min($margin, $setup_before)} {
    swap_masters $cells 0
    lassign [record $summary "hold round $round undone, setup below its level before the round"] setup
    set hold [hold_both $summary]
    break
  }
  incr slowed [dict size $cells]
}
puts $summary "cells swapped to RVT for hold: $slowed"

# Hold misses left with every data cell RVT: the leaf buffer that clocks the
# launching register becomes RVT, which launches it later without a new
# layout. The port levelling on the routed top left u_stall_ctrl.stall_root_reg
# on a leaf whose other registers had moved up, and the new routes put that
# leaf 11.6 ps later at SS and 9.1 ps at FF, so that hold from
# u_stall_ctrl.stall_middle_reg into its SI pin missed by 0.2 ps at FF with
# both flops RVT (top route 15). A leaf that clocks a port register stays, to
# keep the port registers' spread, and a round that takes setup below its
# level before the round, or hold below it, is undone.
set launch_slowed 0
if {$hold < 0} {
  set port_leaves {}
  foreach pin [port_register_pins] {
    lappend port_leaves [get_full_name [get_nets -of_objects $pin]]
  }
}
for {set round 0} {$round < 3 && $hold < 0} {incr round} {
  set cells {}
  foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max 0] {
      # The path's pins run from its end back to the clock source: the first
      # clock pin met is the launching register's
      set clock_pin ""
      foreach pin [[$path_end path] pins] {
        if {[llength [get_property $pin clocks]] && [get_property $pin direction] eq "input"} {
          set clock_pin $pin
          break
        }
      }
      if {$clock_pin eq ""} continue
      set leaf [get_nets -of_objects $clock_pin]
      if {[lsearch -exact $port_leaves [get_full_name $leaf]] >= 0} continue
      foreach driver [get_pins -quiet -of_objects $leaf -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match BUF*_ASAP7_75t_L $master]} {
          dict set cells [get_full_name $cell] [list $master [string range $master 0 end-1]R]
        }
      }
    }
  }
  if {![dict size $cells]} break
  swap_masters $cells 1
  set setup_before $setup
  set hold_before_round $hold
  lassign [record $summary "launch clock round $round, [dict size $cells] leaf buffers to RVT ([join [dict keys $cells] {, }])"] setup
  set hold [hold_both $summary]
  if {$setup < min($margin, $setup_before) || $hold < $hold_before_round} {
    swap_masters $cells 0
    lassign [record $summary "launch clock round $round undone"] setup
    set hold [hold_both $summary]
    break
  }
  incr launch_slowed [dict size $cells]
}
puts $summary "leaf buffers swapped to RVT for hold: $launch_slowed"

# Slew misses: an RVT cell that drives a pin over its slew limit becomes LVT,
# which drives the same wire harder without a new layout. In top route 8
# five tile-row bus buffers (BUFx3 and BUFx4, four tile pins each) were 7 to
# 49 ps over 320 ps at SS on the extracted routes; the repair and reroute of
# their nets (TOP_ECO_ROUTE) had its detailed route at 30% after 10 minutes,
# and LVT drivers met the limit. A round that takes hold below zero, or
# below its level before the round, is undone. The pin over its limit is
# often a load at the far end of a long wire, so the swap takes the cell that
# drives the pin's net, not the pin's own cell.
proc slew_violators {path} {
  report_check_types -max_slew -violators > $path
  set drivers {}
  foreach line [split [read_file $path] "\n"] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {[lsearch -exact $drivers $cell] < 0} {
        lappend drivers $cell
      }
    }
  }
  return $drivers
}
set fastened 0
for {set round 0} {$round < 3} {incr round} {
  set cells {}
  foreach name [slew_violators $reports_dir/8_eco_slew_round$round.txt] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_R $master]} {
      dict set cells $name [list $master [string range $master 0 end-1]L]
    }
  }
  if {![dict size $cells]} break
  swap_masters $cells 1
  set hold_before_round $hold
  lassign [record $summary "slew round $round, [dict size $cells] drivers to LVT"] setup
  set hold [hold_both $summary]
  if {$hold < min(0.0, $hold_before_round)} {
    swap_masters $cells 0
    lassign [record $summary "slew round $round undone, hold below its level before the round"] setup
    set hold [hold_both $summary]
    break
  }
  incr fastened [dict size $cells]
}
puts $summary "drivers swapped to LVT for slew: $fastened"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/8_eco_electrical_after.txt
close $summary

set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
check_legal_placement $reports_dir/8_final_placement.rpt

# Port nets named after their ports, for the netlist (top route 7 needed it,
# a database placed since needs no rename)
source [file join [file dirname [info script]] port_names.tcl]
keep_port_net_names

# The database, DEF and netlist go out before extraction, which drops the
# router's patches. Fill adds no signal wire, so the parasitics are those of
# the routed database, extracted again from the final one.
write_db $::env(TOP_BUILD)/8_final.odb
write_def $::env(TOP_BUILD)/8_final.def
write_verilog $::env(TOP_BUILD)/8_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/8_final.spef
