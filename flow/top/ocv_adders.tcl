# On-chip variation of the top's timing views
#
# write_timing_model, run before the timing is first brought up to date (as
# flow/top/views.tcl runs it), leaves the SDC's timing derates out of the
# arcs it writes: its arcs match the block's own timing without derates. The block's
# own timing with the derates differs from that by a nearly constant amount
# on each arc (5% of the paths inside the block, less 5% of the clock path
# on the other side of the check), so that amount is measured here on every
# port arc and added to every value of the arc's tables. The figures count
# from the port, as the model's arcs do:
#   setup and recovery  the delay from the port less the capture latency,
#                       plus the setup time, the worst over the registers
#   hold and removal    the latency less the delay, plus the hold time
#   clock to output     the latest arrival at the port (late view) or the
#                       earliest (early view)
# The adder is the figure with the derates less the figure without. The
# model writer's clock-to-output arcs are the latest arrivals, so the early
# view's adder is the earliest arrival with the derates less the latest
# without.
# The adder holds at the SDC's load on the port. Away from it the
# clock-to-output tables grow by the view's derate times the table's own
# growth, since the load adds to the delay of the port's driver cell.
# An arc is keyed by port, the port's edge and the clock of the register at
# the other end, as its Liberty group is (related_pin, rise or fall).
# Paths that start at an input port are left out at the outputs, as the
# model writer has no arc for them.

# Arrival at a port for each clock, the latest (side max) or the earliest
# (min), in ps; registers_only leaves out the paths from input ports
proc ocv_arrivals {port edge side registers_only} {
  set arrivals {}
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {$registers_only && [string match "* input *" $tag]} continue
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) } $tag -> clock] || $clock eq "NULL"} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {![dict exists $arrivals $clock]
        || ($side eq "max" ? $arrival > [dict get $arrivals $clock] : $arrival < [dict get $arrivals $clock])} {
      dict set arrivals $clock $arrival
    }
  }
  $paths finish
  return $arrivals
}

# Worst figure of every port arc in the current timing: a dict from
# "port kind clock edge" to ps, larger being worse for setup, hold and late,
# smaller for early
proc ocv_port_figures {} {
  # Arrivals are read straight from the graph below, so the timing is
  # brought up to date first
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set figures {}
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        # As the model counts a check: setup is the delay from the port less
        # the capture clock's latency plus the register's setup time, hold
        # the latency less the delay plus the hold time. Paths with a
        # set_max_delay (the reset inputs) have a required time without the
        # latency, so the slack alone would miss the latency's derate.
        foreach {side kind} {max setup min hold} {
          set starts [ocv_arrivals $port $edge $side 0]
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                         -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {!([$end is_check] || [$end is_gated_clock] || [$end is_path_delay])} continue
            set capture [$end target_clk]
            if {$capture eq "" || $capture eq "NULL"} continue
            set launch [get_name [get_property $end startpoint_clock]]
            if {![dict exists $starts $launch]} {
              error "OCV: $name has no $side arrival on $launch"
            }
            set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - [dict get $starts $launch]}]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            set figure [expr {$kind eq "setup" ? $delay - $latency + $margin : $latency - $delay + $margin}]
            set key [list $name $kind [get_name $capture] $edge]
            if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
              dict set figures $key $figure
            }
          }
        }
      } elseif {$direction eq "output"} {
        # Arrivals at the port, as the model writer takes them: the outputs
        # of chains 0 to 15 are false paths for setup in func mode, and
        # still have a clock-to-output arc
        foreach {side kind} {max late min early} {
          dict for {clock figure} [ocv_arrivals $port $edge $side 1] {
            dict set figures [list $name $kind $clock $edge] $figure
          }
        }
      }
    }
  }
  return $figures
}

# External load of every output from the SDC, in fF
proc ocv_output_loads {} {
  set loads {}
  foreach port [all_outputs] {
    dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  }
  return $loads
}

# Late and early derate of the cells from the SDC text
proc ocv_sdc_derates {sdc} {
  set text [read_file $sdc]
  foreach side {late early} {
    if {![regexp "\nset_timing_derate -$side -cell_delay -net_delay (\[0-9.\]+)\n" $text -> factor]} {
      error "OCV: $sdc has no $side derate of cells and nets on one line"
    }
    dict set derates $side $factor
  }
  return $derates
}

# Adders from the figures with the SDC's derates and without
proc ocv_adders {derated plain} {
  set adders {}
  dict for {key figure} $derated {
    lassign $key port kind clock edge
    set reference [list $port [expr {$kind eq "early" ? "late" : $kind}] $clock $edge]
    if {![dict exists $plain $reference]} {
      error "OCV: [join $reference] is timed with the derates only"
    }
    dict set adders $key [expr {$figure - [dict get $plain $reference]}]
  }
  dict for {key figure} $plain {
    if {![dict exists $derated $key]} {
      error "OCV: [join $key] is timed without the derates only"
    }
  }
  return $adders
}

# Linear lookup in a table of one index, extrapolated at its ends
proc ocv_lookup {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set lower 0} {$lower < $last && $x > [lindex $index [expr {$lower + 1}]]} {incr lower} {}
  set x0 [lindex $index $lower]
  set x1 [lindex $index [expr {$lower + 1}]]
  set y0 [lindex $values $lower]
  set y1 [lindex $values [expr {$lower + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# A copy of a Liberty view from write_timing_model with the adders in its
# arc tables; view is late or early, and picks the clock-to-output adders,
# loads are the outputs' SDC loads and factor the view's derate.
# The early view's library takes the suffix _early. Returns the number of
# tables changed. Every port arc of the view must have
# an adder, and every table line is one that the model writer writes.
proc ocv_write_view {adders loads factor view source target} {
  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set changed 0
  set largest 0.0
  foreach line $lines {
    if {[regexp {^library \((\w+)\) \{$} $line -> library]} {
      if {$view eq "early"} {
        set line "library (${library}_early) \{"
      }
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set related ""
      set type ""
      set capacitance 0.0
    } elseif {[regexp {^\s*capacitance : ([0-9.]+);$} $line -> capacitance]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{$} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> numbers]} {
      set index [lmap value [split $numbers ","] {string trim $value}]
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
      switch -glob -- "$type $table" {
        "setup_* rise_constraint" - "recovery_* rise_constraint" { set kind setup; set edge rise }
        "setup_* fall_constraint" - "recovery_* fall_constraint" { set kind setup; set edge fall }
        "hold_* rise_constraint" - "removal_* rise_constraint" { set kind hold; set edge rise }
        "hold_* fall_constraint" - "removal_* fall_constraint" { set kind hold; set edge fall }
        "*_edge cell_rise" { set kind $view; set edge rise }
        "*_edge cell_fall" { set kind $view; set edge fall }
        "*_edge *_transition" - "*_clock_tree_path *" { set kind "" }
        default { error "OCV: $source: pin $pin, a $table table in a $type arc" }
      }
      if {$kind ne ""} {
        set key [list $pin $kind $related $edge]
        if {![dict exists $adders $key]} {
          error "OCV: $source: no adder for [join $key]"
        }
        set adder [dict get $adders $key]
        set values [lmap value [split $numbers ","] {string trim $value}]
        set slope 0.0
        set reference 0.0
        if {[llength $values] > 1} {
          # A load table: the adder holds at the SDC's load, as STA looks
          # the table up (external load plus the pin's own capacitance)
          if {![dict exists $loads $pin] || [llength $index] != [llength $values]} {
            error "OCV: $source: pin $pin, a $table table without its load or index"
          }
          set reference [ocv_lookup $index $values [expr {[dict get $loads $pin] + $capacitance}]]
          set slope [expr {$factor - 1.0}]
        }
        set values [lmap value $values {format %.5f [expr {$value + $adder + $slope * ($value - $reference)}]}]
        set line "${indent}values(\"[join $values ,]\");"
        incr changed
        if {abs($adder) > abs($largest)} {
          set largest $adder
        }
      }
    } elseif {[regexp {^\s*values\(} $line]} {
      error "OCV: $source: unparsed table line: [string trim $line]"
    }
    lappend out $line
  }
  if {!$changed} {
    error "OCV: $source has no port arc"
  }
  set channel [open $target w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "OCV: $target, $changed tables, the largest adder [format %.1f $largest] ps"
  return $changed
}
