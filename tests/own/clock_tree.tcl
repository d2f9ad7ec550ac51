# Flat clock insertion and skew over the flops of dpe and its 16 tiles, functional mode, one corner a session
source [file join [file dirname [info script]] flat_design.tcl]

set corner [flat_input FLAT_CORNER SS]
set estimate [flat_input FLAT_ESTIMATE 0]
set out [flat_input FLAT_OUT build/own/flat]/clock_$corner
file mkdir $out
file delete $out/summary.txt
set start [clock seconds]
set failures {}
set check_label "clock_tree $corner"
set lines [list "flat clock tree, mode func, corner $corner"]

# Limits in ps
set insertion_limit [flat_input CLOCK_INSERTION_LIMIT 600]
set skew_limit [flat_input CLOCK_SKEW_LIMIT 100]
set pair_limit [flat_input CLOCK_PAIR_LIMIT 30]
set port_limit [flat_input CLOCK_PORT_LIMIT 30]

proc ps {value} {
  return [format %.1f $value]
}

# Late and early arrival of the rising clock edge at a pin, in ps, with its clock
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {(\S+) (\^|v) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
      return {}
    }
    if {$edge ne "^" || $kind ne "prop"} {
      error "[get_full_name $pin] sees $clock [expr {$edge eq "^" ? "" : "inverted, "}]$kind"
    }
    set edge_time [[sta::find_clock $clock] time rise]
    lappend result [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
  }
  return [list $clock {*}$result]
}

proc spread {label entries} {
  set late [lsort -real -index 1 $entries]
  set early [lsort -real -index 2 $entries]
  set max [lindex $late end 1]
  set min [lindex $early 0 2]
  set late_mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set early_mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
  note [format "  %-6s %6d flops, insertion %s to %s ps, skew %s ps, late arrivals alone %s to %s ps, mean %s late and %s early" \
    $label [llength $entries] [ps $min] [ps $max] [ps [expr {$max - $min}]] [ps [lindex $late 0 1]] [ps $max] \
    [ps $late_mean] [ps $early_mean]]
  return [list $max $min [lindex $late end 0] [lindex $early 0 0]]
}

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
  finish
}

# A Tcl error anywhere below fails the session with its message
if {[catch {
  # Design
  set facts [load_flat_design $corner func]
  note "top: [dict get $facts top_netlist], [dict get $facts top_spef]"
  note "tile: [dict get $facts tile_netlist], [dict get $facts tile_spef], read for [llength [dict get $facts tiles]] instances"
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

  # Arrivals
  # Reading the SPEF leaves them stale until a slack is asked for.
  sta::worst_slack_cmd max

  # Flop clock pins
  # Clock gates are no sinks of the tree, so only edge-triggered flops count.
  set entries {}
  set unclocked {}
  set file [open $out/arrivals.txt w]
  puts $file "# clock pin, clock, late and early arrival in ps"
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set name [get_full_name $pin]
    set found [arrival $pin]
    if {![llength $found]} {
      lappend unclocked $name
      continue
    }
    lassign $found clock late early
    dict lappend entries $clock [list $name $late $early]
    puts $file [format "%s %s %.1f %.1f" $name $clock $late $early]
  }
  close $file
  if {[llength $unclocked]} {
    fail "[llength $unclocked] flops without a clock, such as [lrange $unclocked 0 4]"
  }
  if {![dict exists $entries clk]} {
    error "no flop sees clk"
  }

  # Insertion and skew
  note "clk at every flop of both levels (skew is the latest late arrival less the earliest early one):"
  set top {}
  set tile {}
  foreach entry [dict get $entries clk] {
    if {[regexp {^u_tile_x\d+y\d+/} [lindex $entry 0]]} {
      lappend tile $entry
    } else {
      lappend top $entry
    }
  }
  lassign [spread all [dict get $entries clk]] max min latest earliest
  spread top $top
  spread tiles $tile
  note "  latest $latest, earliest $earliest"
  if {$max > $insertion_limit} {
    fail "clk insertion [ps $max] ps, above $insertion_limit ps"
  }
  if {$max - $min > $skew_limit} {
    fail "clk skew [ps [expr {$max - $min}]] ps, above $skew_limit ps"
  }
  if {[dict exists $entries pclk]} {
    note "pclk, reported only:"
    spread pclk [dict get $entries pclk]
  }
  foreach clock [dict keys $entries] {
    if {$clock ni {clk pclk}} {
      fail "[llength [dict get $entries $clock]] flops on clock $clock"
    }
  }

  # Tile clock pins
  # A hierarchical pin has no arrival of its own, so each tile's clk is
  # measured at the first cell inputs behind it, inside the tile.
  note "clk at the tile clock pins, late and early in ps:"
  set pins {}
  foreach tile [dict get $facts tiles] {
    set loads {}
    set connected [[get_pins $tile/clk] connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_leaf] && [$pin is_load] && [string match $tile/* [get_full_name $pin]]} {
        lappend loads [arrival $pin]
      }
    }
    $connected finish
    if {![llength $loads]} {
      error "no cell behind $tile/clk"
    }
    set late [lindex [lsort -real -index 1 $loads] end 1]
    set early [lindex [lsort -real -index 2 $loads] 0 2]
    dict set pins $tile [list $late $early]
    note [format "  %s %6s %6s  (%d loads)" $tile [ps $late] [ps $early] [llength $loads]]
  }

  note "adjacent tile clock pins, the larger of the late and the early difference in ps:"
  set worst 0
  for {set y 0} {$y < 4} {incr y} {
    for {set x 0} {$x < 4} {incr x} {
      set here u_tile_x${x}y$y
      foreach {east north} {1 0 0 1} {
        set there u_tile_x[expr {$x + $east}]y[expr {$y + $north}]
        if {![dict exists $pins $there]} continue
        lassign [dict get $pins $here] late_here early_here
        lassign [dict get $pins $there] late_there early_there
        set difference [expr {max(abs($late_here - $late_there), abs($early_here - $early_there))}]
        set worst [expr {max($worst, $difference)}]
        note [format "  %s %s %5s" $here $there [ps $difference]]
        if {$difference > $pair_limit} {
          fail "$here and $there differ by [ps $difference] ps, above $pair_limit ps"
        }
      }
    }
  }
  note "largest adjacent difference [ps $worst] ps"

  # Port registers
  # The top's clk registers that capture from a functional input or launch
  # to a functional output (the scan ports carry data only in shift mode),
  # each at the middle of its late and early arrival, as the SDC's
  # at_mean_arrival takes it. Each must lie within the limit of the port
  # registers' own mean and of the mean of all the top's clk registers,
  # which the budgets count from.
  set functional_inputs {}
  set functional_outputs {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match scan_* $name]} continue
    if {[get_property $port direction] eq "input"} {
      lappend functional_inputs $port
    } else {
      lappend functional_outputs $port
    }
  }
  set top_middle [dict create]
  foreach entry $top {
    lassign $entry name late early
    dict set top_middle $name [expr {($late + $early) / 2}]
  }
  set port_registers [dict create]
  foreach {side ports point} [list from $functional_inputs endpoint to $functional_outputs startpoint] {
    foreach end [find_timing_paths -$side $ports -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set pin [get_property $end $point]
      set cell [get_full_name [get_cells -of_objects $pin]]
      set clock_pin "$cell/CLK"
      if {[dict exists $top_middle $clock_pin]} {
        dict set port_registers $clock_pin [dict get $top_middle $clock_pin]
      }
    }
  }
  if {[dict size $port_registers] == 0} {
    error "no clk register of the top on a functional port path"
  }
  set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_registers]] / [dict size $port_registers]}]
  set top_mean [expr {[tcl::mathop::+ {*}[dict values $top_middle]] / [dict size $top_middle]}]
  set offsets {}
  dict for {name middle} $port_registers {
    lappend offsets [list $name [expr {$middle - $port_mean}] [expr {$middle - $top_mean}]]
  }
  note [format "clk port registers of the top: %d, mean %s ps; mean of all %d top clk registers %s ps" \
    [dict size $port_registers] [ps $port_mean] [dict size $top_middle] [ps $top_mean]]
  set over 0
  foreach {index label} {1 "their own mean" 2 "the top registers' mean"} {
    set sorted [lsort -real -index $index $offsets]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    note [format "  from %s: %+.1f ps (%s) to %+.1f ps (%s)" $label [lindex $first $index] [lindex $first 0] \
      [lindex $last $index] [lindex $last 0]]
    foreach entry $offsets {
      if {abs([lindex $entry $index]) > $port_limit} {
        incr over
        if {$over <= 10} {
          fail [format "port register %s at %+.1f ps from %s, beyond %s ps" [lindex $entry 0] \
            [lindex $entry $index] $label $port_limit]
        }
      }
    }
  }
  if {$over > 10} {
    fail "[expr {$over - 10}] more port register offsets beyond $port_limit ps"
  }
} message]} {
  fail "stopped: $message"
}

finish
