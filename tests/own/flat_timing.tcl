# Flat setup and hold of dpe with its 16 tiles, one mode and corner a session
source [file join [file dirname [info script]] flat_design.tcl]

set mode [flat_input FLAT_MODE func]
set corner [flat_input FLAT_CORNER SS]
set estimate [flat_input FLAT_ESTIMATE 0]
set out [flat_input FLAT_OUT build/own/flat]/${mode}_$corner
file mkdir $out
file delete $out/summary.txt
set start [clock seconds]
set failures {}
set check_label "flat_timing $mode $corner"
set lines [list "flat timing, mode $mode, corner $corner"]

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc in_tile {name} {
  return [regexp {^u_tile_x\d+y\d+/} $name]
}

# Worst hold path of a filtered search as slack in ps, ends and report, or
# an empty dict. The next search frees its path ends, so nothing of them is
# kept.
proc worst_hold {args} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  sta::redirect_string_begin
  sta::report_path_end $worst
  set report [sta::redirect_string_end]
  return [dict create slack [sta::time_sta_ui [$worst slack]] report $report \
    from [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]]
}

proc report_hold {label hold} {
  if {![dict size $hold]} {
    fail "no hold path $label"
    return
  }
  set slack [dict get $hold slack]
  note [format "  %-16s %8.1f ps  %s -> %s" $label $slack [dict get $hold from] [dict get $hold to]]
  if {$slack < 0} {
    fail [format "hold %s %.1f ps" $label $slack]
  }
  set file [open $::out/boundary.rpt a]
  puts $file "# $label"
  puts $file [dict get $hold report]
  close $file
}

if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  fail "unknown mode $mode or corner $corner"
  finish
}

# A Tcl error anywhere below fails the session with its message
if {[catch {
  # Design
  set facts [load_flat_design $corner $mode]
  note "top: [dict get $facts top_netlist], [dict get $facts top_spef]"
  note "tile: [dict get $facts tile_netlist], [dict get $facts tile_spef], read for [llength [dict get $facts tiles]] instances"
  note "[dict get $facts leaf_cells] leaf cells, [dict get $facts physical_cells] of them physical only"
  note "loaded in [elapsed]"

  # Parasitics
  note "SPEF nets: top [dict get $facts top_spef_nets] for [dict get $facts top_nets] nets,\
    tile [dict get $facts tile_spef_nets] for [dict get $facts tile_nets] nets"
  set unannotated [dict get $facts unannotated]
  set partial [dict get $facts partially_annotated]
  note "drivers without parasitics $unannotated, with part of their loads $partial,\
    [dict get $facts unloaded_drivers] more without loads left out"
  if {$unannotated || $partial} {
    if {[dict get $facts top_spef] eq "none"} {
      fail "no top SPEF, so $unannotated drivers lack parasitics: an estimate, not a result"
    } else {
      fail "$unannotated drivers without parasitics and $partial with only part, such as\
        [join [lrange [dict get $facts unannotated_examples] 0 4] {, }]"
    }
  }

  # Scan enable
  # The functional SDC holds scan_en at 0, and the shift SDC times it as a
  # clocked input, free of case analysis (specification, Modes and scan)
  set expected [dict get {func 0 shift X} $mode]
  if {[dict get $facts scan_enable] eq "1"} {
    note "scan_en held at 1, and SE at 0 on the [dict get $facts gate_pins] clock gates"
  }
  if {[dict get $facts scan_enable] ne $expected} {
    fail "the $mode SDC leaves scan_en at [dict get $facts scan_enable], where the specification asks for $expected"
  }

  # Constraint checks
  sta::redirect_string_begin
  check_setup -verbose
  set report [string trim [sta::redirect_string_end]]
  set file [open $out/check_setup.rpt w]
  puts $file $report
  close $file
  if {$report ne ""} {
    fail "check_setup: [lindex [split $report \n] 0] (see $out/check_setup.rpt)"
  } else {
    note "check_setup: clean"
  }

  # Setup and hold
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 1
  foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    note "$check: WNS [ps $worst] ps, TNS [ps $total] ps, $count endpoints below 0"
    if {$worst < 0} {
      fail "$check slack [ps $worst] ps"
    }
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
    sta::redirect_file_begin $out/$check.rpt
    sta::report_path_ends [lrange $ends 0 9]
    sta::redirect_file_end
  }
  note "slack in [elapsed]"

  # Paths across the tile boundary
  # Searches start from the registers in the fanin of the crossing pins,
  # because a search from every register of a tile takes a minute each.
  set tiles [dict get $facts tiles]
  set inputs {}
  set outputs {}
  set chain_outputs {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      set name [$pin port_name]
      if {$name eq "clk"} continue
      if {[get_property $pin direction] eq "input"} {
        dict lappend inputs $tile $pin
      } else {
        dict lappend outputs $tile $pin
        if {[string match res_out_* $name] || [string match tok_out_* $name]} {
          dict lappend chain_outputs $tile $pin
        }
      }
    }
  }
  set tile_inputs [concat {*}[dict values $inputs]]
  set tile_outputs [concat {*}[dict values $outputs]]
  set tile_launch [get_fanin -to $tile_outputs -flat -only_cells -startpoints_only]

  set top_launch [all_inputs -no_clocks]
  foreach cell [get_fanin -to $tile_inputs -flat -only_cells -startpoints_only] {
    if {![in_tile [get_full_name $cell]]} {
      lappend top_launch $cell
    }
  }
  set top_cells [get_cells -filter "ref_name =~ ICG*" *]
  foreach cell [all_registers -cells] {
    if {![in_tile [get_full_name $cell]]} {
      lappend top_cells $cell
    }
  }
  set top_ends [all_outputs]
  foreach pin [get_pins -of_objects $top_cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend top_ends $pin
    }
  }

  close [open $out/boundary.rpt w]
  note "worst hold across the tile boundary:"
  report_hold top_to_tile [worst_hold -from $top_launch -through $tile_inputs]
  report_hold tile_to_top [worst_hold -from $tile_launch -through $tile_outputs -to $top_ends]
  # Paths that leave a tile and enter one, which includes a tile's own scan
  # chains, since they come back through the top
  report_hold tile_to_tile [worst_hold -from $tile_launch -through $tile_outputs -through $tile_inputs]

  note "worst hold on the result and token chains, west tile to east tile:"
  for {set y 0} {$y < 4} {incr y} {
    for {set x 0} {$x < 3} {incr x} {
      set west u_tile_x${x}y$y
      set east u_tile_x[expr {$x + 1}]y$y
      set launch_cells [get_fanin -to [dict get $chain_outputs $west] -flat -only_cells -startpoints_only]
      report_hold "x${x}y$y->x[expr {$x + 1}]y$y" \
        [worst_hold -from $launch_cells -through [get_pins [list $east/res_in_* $east/tok_in_*]]]
    }
  }
  note "boundary in [elapsed]"
} message]} {
  fail "stopped: $message"
}

finish
