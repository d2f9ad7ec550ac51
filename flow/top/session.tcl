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

# The functional constraints with scan_en left free
# Repair passes over a net under case analysis, so the flow frees scan_en to
# keep its tree buffered and to give the shift paths their hold repair.
# Shift mode also checks hold from pclk to clk at its capture edge, which the
# functional constraints drop, so the flow restores that check to repair it.
# The clk inputs' minimum delays are TOP_INPUT_HOLD_MARGIN lower, the flat
# timing run's earlier reference (see the functional SDC).
proc read_flow_constraints {} {
  set ::env(SDC_FILE) $::env(TOP_SDC_FUNC)
  set ::INPUT_HOLD_MARGIN $::env(TOP_INPUT_HOLD_MARGIN)
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# Cells for repair: the kit's hold buffers (HBxp67), which the platform's
# list of exclusions bars with the other xp cells, are freed for hold repair,
# where one of them takes the place of two or three plain buffers
proc set_repair_cells {} {
  set_dont_use $::dont_use_cells
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
}

# A stage's database with the functional constraints on the built tree
proc open_top_stage {name} {
  read_db $::env(TOP_BUILD)/$name.odb
  set ::clock_tree_built 1
  read_flow_constraints
  top_layer_settings
  set_repair_cells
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

proc row_arrival {y} {
  return [mean [lmap x {0 1 2 3} {arrival [get_pins u_tile_x${x}y${y}/clk]}]]
}

# The top's registers level with the tiles' own registers
# A tile's flops sit between its min_clock_tree_path and max_clock_tree_path
# behind its pin (rising edge, slow view), and the top's registers aim at the
# middle, which puts the middle of both levels' spread together. Whichever
# root is early gets BUFx4 pads in front of it.
proc level_roots {label parasitics} {
  set view [read_file $::env(TOP_TILE_LIB_SLOW)]
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $view -> tree($kind)]} {
      error "no rising ${kind}_clock_tree_path in $::env(TOP_TILE_LIB_SLOW)"
    }
  }
  set tile_internal [expr {($tree(min) + $tree(max)) / 2}]
  puts [format "Tile clock tree path at SS: %.1f to %.1f ps" $tree(min) $tree(max)]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach root {clk_core_root clk_tile_root} {
      if {[regexp "^${root}\[0-9\]+\$" [$inst getName]]} {
        set root_of($root) [$inst getName]
      }
    }
  }
  if {[array size root_of] != 2} {
    error "clock roots not found: [array get root_of]"
  }
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics $parasitics
    set tiles [expr {[mean [lmap y {0 1 2 3} {row_arrival $y}]] + $tile_internal}]
    set core [mean [top_register_arrivals]]
    puts [format "%s: mean arrival of tile registers %.1f ps, of top registers %.1f ps" $label $tiles $core]
    if {abs($tiles - $core) < 15} break
    set root [expr {$core < $tiles ? "clk_core_root" : "clk_tile_root"}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::primary_vt -load_pins [get_pins $root_of($root)/A] \
      -buffer_name ${root}_${label}_pad_$round -net_name ${root}_${label}_pad_net_$round
  }
}

# The top's clk registers grouped by the net that drives their clock pins
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [top_register_pins] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}

# Clock levelling by pads ahead of the tree's drivers
# Each leaf group (the registers on one clock net) needs some number of pads
# to reach the aim. A pad goes in front of the input of the highest driver
# whose whole subtree needs it, so groups share their pads, the delay sits in
# the common part of the tree where pessimism removal takes it out of hold
# checks, and every leaf net keeps the tree builder's own driver. The walk
# stops below the core root, which is levelled against the tiles on its own.
proc clock_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_tree_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock tree cell [$inst getName] has neither A nor CLK"
}

# Nets from a leaf net up to the one below the core root's net
proc clock_tree_path {net} {
  set path {}
  while {1} {
    set driver [clock_tree_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match clk_core_root* [$inst getName]]} break
    lappend path $net
    set net [[clock_tree_input $inst] getNet]
  }
  return $path
}

proc pad_ahead_of {net count label index_name} {
  upvar $index_name index
  set inst [[clock_tree_driver $net] getInst]
  set input [clock_tree_input $inst]
  set box [$inst getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::primary_vt \
      -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] -location $location \
      -buffer_name ${label}_pad_$index -net_name ${label}_pad_net_$index
    incr index
  }
}

# Pads from the top of the tree down to a node, at least what every group below it needs
proc clock_pads_given {key} {
  upvar given given parent parent least least
  if {[dict exists $given $key]} {
    return [dict get $given $key]
  }
  set above [dict get $parent $key]
  set already [expr {$above eq "" ? 0 : [clock_pads_given $above]}]
  dict set given $key [expr {max($already, [dict get $least $key])}]
  return [dict get $given $key]
}

# A leaf net that repair has given a buffer as well as registers cannot be
# padded for its registers alone, so such a group gets its pads right in
# front of its registers. Such a pad drives the whole group, so it is the
# tree's own BUFx12: BUFx4 pads there gave 35 tile_reset clock pins 112.7 ps
# of slew at TT over a 100 um group (top sign-off 3).
proc pad_in_front_of {pins count label index_name} {
  upvar $index_name index
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::primary_vt -load_pins $pins \
      -buffer_name ${label}_pad_$index -net_name ${label}_pad_net_$index
    incr index
  }
}

# Aims are in ps, or "mean" for the mean of the registers at that corner.
# A group more than a window early gets the pads that bring it nearest the aim.
proc level_clock {label slow_aim fast_aim slow_window fast_window rounds parasitics} {
  set slow_pad 25.0
  set fast_pad 14.0
  set block [ord::get_db_block]
  set pads 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set groups [leaf_groups]
    set pins [concat {*}[dict values $groups]]
    set slow_mean [mean [lmap pin $pins {arrival $pin}]]
    set fast_mean [mean [lmap pin $pins {early_arrival $pin}]]
    set slow_target [expr {$slow_aim eq "mean" ? $slow_mean : $slow_aim}]
    set fast_target [expr {$fast_aim eq "mean" ? $fast_mean : $fast_aim}]

    # Pads each group needs
    set steps [dict create]
    set slow_spread {}
    set fast_spread {}
    dict for {name group} $groups {
      set slow [expr {[mean [lmap pin $group {arrival $pin}]] - $slow_target}]
      set fast [expr {[mean [lmap pin $group {early_arrival $pin}]] - $fast_target}]
      lappend slow_spread $slow
      lappend fast_spread $fast
      set count 0
      if {$slow < -$slow_window} {
        set count [expr {max($count, round(-$slow / $slow_pad))}]
      }
      if {$fast < -$fast_window} {
        set count [expr {max($count, round(-$fast / $fast_pad))}]
      }
      dict set steps $name [expr {max($count, ($slow < -$slow_window || $fast < -$fast_window) ? 1 : 0)}]
    }
    set early [llength [lsearch -all -not [dict values $steps] 0]]
    puts [format "%s round %d: %d groups; slow aim %.1f ps, groups %+.1f to %+.1f; fast aim %.1f ps, groups %+.1f to %+.1f; %d early" \
      $label $round [dict size $groups] $slow_target [tcl::mathfunc::min {*}$slow_spread] [tcl::mathfunc::max {*}$slow_spread] \
      $fast_target [tcl::mathfunc::min {*}$fast_spread] [tcl::mathfunc::max {*}$fast_spread] $early]
    if {!$early || $round == $rounds} break

    # Each node of the tree takes the least that every group below it needs
    set least [dict create]
    set parent [dict create]
    dict for {name count} $steps {
      set path [clock_tree_path [sta::sta_to_db_net [get_nets $name]]]
      set below "group $name"
      dict set least $below $count
      foreach net $path {
        set key [$net getName]
        if {![dict exists $least $key] || [dict get $least $key] > $count} {
          dict set least $key $count
        }
        if {$below ne ""} {
          dict set parent $below $key
        }
        set below $key
      }
      if {$below ne ""} {
        dict set parent $below ""
      }
    }

    # Top down: a node gets what it needs beyond what its parent already gave
    set given [dict create]
    set plan {}
    foreach key [dict keys $least] {
      set above [dict get $parent $key]
      set already [expr {$above eq "" ? 0 : [clock_pads_given $above]}]
      set extra [expr {[clock_pads_given $key] - $already}]
      if {$extra > 0} {
        lappend plan $key $extra
      }
    }
    foreach {key extra} $plan {
      if {[string match "group *" $key]} {
        pad_in_front_of [dict get $groups [string range $key 6 end]] $extra $label pads
      } else {
        pad_ahead_of [$block findNet $key] $extra $label pads
      }
    }
    puts "$label round $round: [expr {[llength $plan] / 2}] drivers padded"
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

# The top's clk registers on the functional port paths: those that capture
# from an input and those that launch to an output. The scan ports are left
# out, since their paths carry data only in shift mode, at 10 ns, and the
# flow leaves scan_en free, which would make every scan flop a port register.
proc port_register_pins {} {
  set functional {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend functional $port
    }
  }
  set registers [dict create]
  foreach pin [top_register_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found [dict create]
  foreach {side point} {from endpoint to startpoint} {
    set ports [lmap port $functional {
      expr {[get_property $port direction] eq ($side eq "from" ? "input" : "output") ? $port : [continue]}
    }]
    foreach end [find_timing_paths -$side $ports -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set cell [get_full_name [get_cells -of_objects [get_property $end $point]]]
      if {[dict exists $registers $cell]} {
        dict set found $cell [dict get $registers $cell]
      }
    }
  }
  if {![dict size $found]} {
    error "no clk register on a functional port path"
  }
  return [dict values $found]
}

# Port registers near the mean of the top's registers
# The port budgets count from the mean clock arrival at the top's registers,
# and the specification keeps the port registers within 30 ps of it at every
# corner. The leaf levelling pads whole groups towards the late end of the
# tree, and a port register that shares a leaf net with other registers
# follows them: on top route 13, u_apb_regs.event_sample[0] sat 44.8 ps after
# the mean at SS (top sign-off 11) behind its group's pads and a split buffer,
# and u_drain's res_valid and read pointer registers about 34 ps after it.
# A late port register moves its clock pin up its branch, past the buffers
# above it, to the net whose arrival at the buffer's input is nearest the
# mean at both corners, within 50 um of a pin of that net. Early port
# registers on one leaf net that need the same number of pads share a
# BUFx12 chain in front of them (about 25 ps a pad at SS and 14 at FF).
proc clock_net_distance {net inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set nearest 1e9
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getBBox]
    set distance [expr {abs(([$other xMin] + [$other xMax]) / 2000.0 - $x)
      + abs(([$other yMin] + [$other yMax]) / 2000.0 - $y)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  return $nearest
}

# Arrivals of the port registers against the mean of the top's registers:
# {pin slow fast} for each, in ps
proc port_register_offsets {port_pins} {
  set registers [top_register_pins]
  set slow_mean [mean [lmap pin $registers {arrival $pin}]]
  set fast_mean [mean [lmap pin $registers {early_arrival $pin}]]
  set offsets {}
  foreach pin $port_pins {
    lappend offsets [list $pin [expr {[arrival $pin] - $slow_mean}] [expr {[early_arrival $pin] - $fast_mean}]]
  }
  return [list $slow_mean $fast_mean $offsets]
}

proc report_port_registers {label port_pins} {
  lassign [port_register_offsets $port_pins] slow_mean fast_mean offsets
  set slow_sorted [lsort -real -index 1 $offsets]
  set fast_sorted [lsort -real -index 2 $offsets]
  puts [format "%s: %d port registers, mean of the top's registers %.1f ps at SS and %.1f ps at FF, port registers from it %+.1f to %+.1f ps at SS (%s) and %+.1f to %+.1f ps at FF (%s)" \
    $label [llength $port_pins] $slow_mean $fast_mean [lindex $slow_sorted 0 1] [lindex $slow_sorted end 1] \
    [get_full_name [lindex $slow_sorted end 0]] [lindex $fast_sorted 0 2] [lindex $fast_sorted end 2] \
    [get_full_name [lindex $fast_sorted end 0]]]
  return $offsets
}

# Pads for the early ones come first, in rounds. The moves of late clock pins
# come last in a session: after a pin is moved by odb, the next insert_buffer
# stops with EST-0104 (inconsistent parasitics state), so the moves are the
# session's last change to the netlist, and the next stage's repair times them.
proc level_port_registers {label window rounds parasitics} {
  set slow_pad 25.0
  set fast_pad 14.0
  set port_pins [port_register_pins]
  set pads 0
  set padded [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set early [dict create]
    foreach entry [report_port_registers "$label round $round" $port_pins] {
      lassign $entry pin slow fast
      set off [expr {max(abs($slow), abs($fast))}]
      if {$off <= $window || $slow > $window || $fast > $window} continue
      # Pads that bring it nearest the mean at both corners
      set best 0
      set best_off $off
      for {set count 1} {$count <= 4} {incr count} {
        set predicted [expr {max(abs($slow + $count * $slow_pad), abs($fast + $count * $fast_pad))}]
        if {$predicted < $best_off} {
          set best $count
          set best_off $predicted
        }
      }
      if {$best} {
        dict lappend early "[get_full_name [get_nets -of_objects $pin]] $best" $pin
      }
    }
    if {![dict size $early]} break
    dict for {key pins} $early {
      lassign $key net count
      for {set pad 0} {$pad < $count} {incr pad} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::primary_vt -load_pins $pins \
          -buffer_name ${label}_pad_$pads -net_name ${label}_pad_net_$pads
        incr pads
      }
      foreach pin $pins {
        dict set padded [get_full_name $pin] 1
      }
    }
    puts "$label round $round: [dict size $early] groups of early port registers padded"
  }

  # Late ones up their branch
  # A register padded above is left where it is, since moving it up again
  # would leave its pad without a load, which the detailed router refuses
  # (DRT-0222, a pin that no guide visits).
  estimate_parasitics $parasitics
  lassign [port_register_offsets $port_pins] slow_mean fast_mean offsets
  set moves {}
  set remaining [dict create]
  foreach entry $offsets {
    lassign $entry pin slow fast
    if {($slow <= $window && $fast <= $window) || [dict exists $padded [get_full_name $pin]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set register [$iterm getInst]
    set net [$iterm getNet]
    set best_net ""
    set best_off [expr {max(abs($slow), abs($fast))}]
    while {1} {
      set driver [clock_tree_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[string match clk_core_root* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
      set input_iterm [clock_tree_input $inst]
      set input [sta::find_pin [$inst getName]/[[$input_iterm getMTerm] getName]]
      set slow [expr {[arrival $input] - $slow_mean}]
      set fast [expr {[early_arrival $input] - $fast_mean}]
      set net [$input_iterm getNet]
      set off [expr {max(abs($slow), abs($fast))}]
      if {$off < $best_off && [clock_net_distance $net $register] <= 50} {
        set best_net $net
        set best_off $off
      }
      if {$slow < -$window} break
    }
    # The last load of a net stays too, for the same reason
    set from [[$iterm getNet] getName]
    if {![dict exists $remaining $from]} {
      dict set remaining $from [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
    if {$best_net ne "" && [dict get $remaining $from] > 1} {
      lappend moves $iterm $best_net
      dict incr remaining $from -1
    }
  }
  foreach {iterm net} $moves {
    set from [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {[llength [$from getITerms]] < 2} {
      error "moving [[$iterm getInst] getName] up left [$from getName] without a load"
    }
  }
  estimate_parasitics $parasitics
  report_port_registers "$label after [expr {[llength $moves] / 2}] clock pins moved up and $pads pads" $port_pins
}
