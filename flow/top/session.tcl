# Kit, tile views and the settings shared by the top's stages after placement
source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] libraries.tcl]

proc top_layer_settings {} {
  source $::platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops power analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The clock runs on M5 to M7, where it crosses the tiles, and takes M6's figures
  set_wire_rc -clock -layer M6
  set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M5-M7
}

# A stage's database with the functional constraints on the built tree
proc open_top_stage {name} {
  read_db $::env(TOP_BUILD)/$name.odb
  set ::env(SDC_FILE) $::env(TOP_SDC_FUNC)
  set ::clock_tree_built 1
  read_constraints func
  top_layer_settings
  set_dont_use $::dont_use_cells
}

proc top_summary {path parasitics} {
  set summary [open $path w]
  puts $summary "mode func, propagated clocks, $parasitics"
  foreach {corner side label} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] \
      [sta::endpoint_violation_count $side]]
  }
  close $summary
  puts [read_file $path]
}

# Clock arrivals at the top's own registers
# With the slow and the fast corner loaded, a pin's late arrival is the slow
# corner's and its early arrival the fast corner's.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc top_register_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    lappend pins $pin
  }
  return $pins
}

proc top_register_arrivals {} {
  return [lmap pin [top_register_pins] {arrival $pin}]
}

# The top's clk registers grouped by the net that drives their clock pins
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [top_register_pins] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}

# Leaf clusters that are early at either corner get a BUFx4 pad
# Sign-off holds the registers on port paths within 50 ps of the mean arrival
# at every corner. Levelling at the slow corner alone left a cluster 62 ps
# early after routing, and padded clusters are relatively earlier at the fast
# corner, where cell delay shrinks more than wire delay.
proc pad_early_leaves {label slow_window fast_window rounds parasitics} {
  set pad_buffer BUFx4_ASAP7_75t_$::primary_vt
  set pads 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set groups [leaf_groups]
    set pins [concat {*}[dict values $groups]]
    set slow_mean [mean [lmap pin $pins {arrival $pin}]]
    set fast_mean [mean [lmap pin $pins {early_arrival $pin}]]
    set early {}
    set slow_spread {}
    set fast_spread {}
    dict for {net group} $groups {
      set slow [expr {[mean [lmap pin $group {arrival $pin}]] - $slow_mean}]
      set fast [expr {[mean [lmap pin $group {early_arrival $pin}]] - $fast_mean}]
      lappend slow_spread $slow
      lappend fast_spread $fast
      if {$slow < -$slow_window || $fast < -$fast_window} {
        lappend early $net
      }
    }
    puts [format "%s round %d: %d groups; slow mean %.1f ps, groups %+.1f to %+.1f; fast mean %.1f ps, groups %+.1f to %+.1f; %d early" \
      $label $round [dict size $groups] $slow_mean [tcl::mathfunc::min {*}$slow_spread] [tcl::mathfunc::max {*}$slow_spread] \
      $fast_mean [tcl::mathfunc::min {*}$fast_spread] [tcl::mathfunc::max {*}$fast_spread] [llength $early]]
    if {![llength $early] || $round == $rounds} break
    foreach net $early {
      insert_buffer -buffer_cell $pad_buffer -load_pins [dict get $groups $net] \
        -buffer_name ${label}_pad_$pads -net_name ${label}_pad_net_$pads
      incr pads
    }
    estimate_parasitics $parasitics
  }
  puts "$label pads: $pads"
  return $pads
}

# One line of worst setup at SS and hold at FF, to a summary file and the log
proc record {summary label} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set line [format "%s: setup %.1f ps at SS (%d endpoints), hold %.1f ps at FF (%d endpoints)" $label \
    $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
  puts $summary $line
  flush $summary
  puts $line
  return [list $setup $hold]
}
