# Clock gating levels over dpe and its 16 tiles flat, functional mode, one corner a session
#
# Each clock gate's level is the number of clock gates on the clock's way to
# it, itself counted, and each flop's is that of the last gate ahead of it (0
# when none). The report gives, per level of the top and of the tiles, the
# gates' own delay from CLK to GCLK and the late arrival at their CLK pins,
# and the flops' late insertion, all with the rising clock edge, for clk and
# pclk apart. A gate whose clock can't be traced back to its clock port, or
# that has no arrival, fails the session.
source [file join [file dirname [info script]] flat_design.tcl]

set corner [flat_input FLAT_CORNER SS]
set estimate [flat_input FLAT_ESTIMATE 0]
set out [flat_input FLAT_OUT build/own/flat]/gating_$corner
file mkdir $out
file delete $out/summary.txt
set start [clock seconds]
set failures {}
set check_label "clock_gating $corner"
set lines [list "flat clock gating levels, mode func, corner $corner"]

# Clock and late arrival of its rising edge at a pin, in ps, or "" without one
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp { (clk|pclk) \^ \(clock prop\)} [$path tag] -> clock]} {
    return ""
  }
  return [list $clock [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]]
}

# The leaf pin or top port that drives the net of a pin
proc driver_of {pin} {
  set connected [$pin connected_pin_iterator]
  set driver ""
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
      break
    }
  }
  $connected finish
  return $driver
}

# The clock gate ahead of a clock pin, through buffers and inverters: its
# instance name, "" at the clk or pclk port, or an error for anything else
proc gate_ahead {pin} {
  set seen {}
  while 1 {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      error "no driver ahead of [get_full_name $pin]"
    }
    if {[$driver is_top_level_port]} {
      if {[get_full_name $driver] ni {clk pclk}} {
        error "[get_full_name $pin] is clocked from port [get_full_name $driver]"
      }
      return ""
    }
    set name [get_full_name $driver]
    if {[dict exists $::gate_cache $name]} {
      set gate [dict get $::gate_cache $name]
      break
    }
    lappend seen $name
    set inst [$driver instance]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      set gate [get_full_name $inst]
      break
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      error "[get_full_name $pin] is clocked through $cell [get_full_name $inst]"
    }
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "$cell [get_full_name $inst] has [llength $inputs] inputs"
    }
    set pin [lindex $inputs 0]
  }
  foreach name $seen {
    dict set ::gate_cache $name $gate
  }
  return $gate
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc range_text {values} {
  set sorted [lsort -real $values]
  return [format "%.1f to %.1f, mean %.1f" [lindex $sorted 0] [lindex $sorted end] [mean $values]]
}

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
  finish
}

if {[catch {
  set facts [load_flat_design $corner func]
  set unannotated [dict get $facts unannotated]
  set partial [dict get $facts partially_annotated]
  if {$unannotated || $partial} {
    fail "$unannotated drivers without parasitics and $partial with only part"
  }
  # Reading the SPEF leaves the arrivals stale until a slack is asked for.
  sta::worst_slack_cmd max
  set ::gate_cache {}

  # Gates and their levels
  set gates {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || ![string match ICG* [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    set clock_pin [get_pins $name/CLK]
    set output [get_pins $name/GCLK]
    set at_clock [late_arrival $clock_pin]
    set at_output [late_arrival $output]
    if {$at_clock eq "" || $at_output eq "" || [lindex $at_clock 0] ne [lindex $at_output 0]} {
      fail "clock gate $name has no clock arrival"
      continue
    }
    dict set gates $name [list [gate_ahead $clock_pin] {*}$at_clock [lindex $at_output 1]]
  }
  proc level_of {gates name} {
    set level 0
    while {$name ne ""} {
      incr level
      set name [lindex [dict get $gates $name] 0]
    }
    return $level
  }
  set file [open $out/gates.txt w]
  puts $file "# clock gate, level, gate ahead, clock, late arrival at CLK and at GCLK in ps"
  set by_level {}
  dict for {name entry} $gates {
    lassign $entry ahead clock at_clock at_output
    set level [level_of $gates $name]
    set part [expr {[regexp {^u_tile_x\d+y\d+/} $name] ? "tiles" : "top"}]
    dict lappend by_level "$part $clock $level" [list $at_clock [expr {$at_output - $at_clock}]]
    puts $file [format "%s %d %s %s %.1f %.1f" $name $level [expr {$ahead eq "" ? "-" : $ahead}] $clock $at_clock $at_output]
  }
  close $file

  # Flops behind each level
  set flops {}
  set other 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set at [late_arrival $pin]
    if {$at eq ""} {
      incr other
      continue
    }
    set name [get_full_name $pin]
    set gate [gate_ahead $pin]
    set level [expr {$gate eq "" ? 0 : [level_of $gates $gate]}]
    set part [expr {[regexp {^u_tile_x\d+y\d+/} $name] ? "tiles" : "top"}]
    dict lappend flops "$part [lindex $at 0] $level" [lindex $at 1]
  }

  note "clock gates: late arrival at CLK, and the gate's own delay CLK to GCLK, in ps"
  foreach key [lsort [dict keys $by_level]] {
    set entries [dict get $by_level $key]
    note [format "  %-5s %-4s level %s: %4d gates, CLK %s, gate %s" {*}$key [llength $entries] \
      [range_text [lmap entry $entries {lindex $entry 0}]] [range_text [lmap entry $entries {lindex $entry 1}]]]
  }
  note "flops behind each level: late insertion in ps ($other flops without a clock left out)"
  foreach key [lsort [dict keys $flops]] {
    set values [dict get $flops $key]
    note [format "  %-5s %-4s level %s: %6d flops, %s" {*}$key [llength $values] [range_text $values]]
  }
  if {![dict size $gates] || ![dict size $flops]} {
    error "no clock gate or no clocked flop"
  }
} message]} {
  fail "stopped: $message"
}

finish
