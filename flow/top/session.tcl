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
