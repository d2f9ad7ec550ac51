# Idle against sustained standard-cell power of dpe, from the two windows of the workload run
source [file join [file dirname [info script]] flat_design.tcl]

proc power_fail {message} {
  puts "power: FAIL: $message"
  exit 1
}

set folder [flat_input POWER_DIR build/own/power]
set activity [flat_input POWER_ACTIVITY $folder/activity]
set limit_pct [flat_input POWER_IDLE_LIMIT_PCT 15]
set coverage_limit_pct 95
set scope [flat_input POWER_SCOPE TOP/dpe_tb/dut/u_netlist]
set corner TT

# Power of a group in mW from the list that sta::design_power returns
proc group_mw {power group} {
  set index [lsearch -exact {total sequential combinational clock macro pad} $group]
  return [expr {1e3 * [lindex $power [expr {4 * $index + 3}]]}]
}

# Power of the leaf cells by level (top or tiles) and kind: clock tree (a
# cell whose output carries a clock, the clock gates among them), register
# (a cell with a register clock pin) or logic. Also counts the clock gates
# whose output toggles in the window. Returns a dict level -> kind -> mW, with
# gates_open and gates_closed per level, and under "gates" each clock gate's
# name, the tile's prefix and the bit indices replaced, with the number of
# such gates open (any toggle at the output in the window) and closed, and
# the sum over them of the share of their input clock's edges that reach
# the output.
proc power_breakdown {} {
  set scene [sta::cmd_scene]
  set result [dict create gates {}]
  foreach level {top tiles} {
    foreach kind {clock register logic gates_open gates_closed} {
      dict set result $level $kind 0
    }
  }
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] eq ""} {
      continue
    }
    set level [expr {[string match u_tile_* [get_full_name $inst]] ? "tiles" : "top"}]
    set kind logic
    set gate [string match ICG* [get_property $inst ref_name]]
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
        set kind clock
        if {$gate} {
          set density [lindex [get_property $pin activity] 0]
          set state [expr {$density > 0 ? "open" : "closed"}]
          dict set result $level gates_$state [expr {[dict get $result $level gates_$state] + 1}]
          set name [regsub -all {\[\d+\]} [regsub {^u_tile_x\d+y\d+/} [get_full_name $inst] {tile/}] {[N]}]
          if {![dict exists $result gates $name]} {
            dict set result gates $name {open 0 closed 0 passed 0.0}
          }
          dict set result gates $name $state [expr {[dict get $result gates $name $state] + 1}]
          # The share of the gate's input clock edges that reach its output
          set input [lindex [get_property [get_pins [get_full_name $inst]/CLK] activity] 0]
          if {!($input > 0)} {
            error "clock gate [get_full_name $inst] sees no clock at its CLK pin"
          }
          dict set result gates $name passed [expr {[dict get $result gates $name passed] + $density / $input}]
        }
        break
      }
      if {[get_property $pin is_register_clock]} {
        set kind register
      }
    }
    set total [lindex [sta::instance_power $inst $scene] 3]
    dict set result $level $kind [expr {[dict get $result $level $kind] + 1e3 * $total}]
  }
  return $result
}

if {[catch {
  file mkdir $folder

  # Activity files, before the long load
  foreach window {sustained idle} {
    if {![file readable $activity/$window.saif]} {
      error "no activity for the $window window ($activity/$window.saif)"
    }
  }

  # Design at the typical corner
  set design [load_flat_design $corner func]
  puts "power: [dict get $design leaf_cells] leaf cells, [dict get $design unannotated] drivers without parasitics"

  # Windows
  set results {}
  foreach window {sustained idle} {
    set saif $activity/$window.saif

    sta::redirect_string_begin
    read_saif -scope $scope $saif
    set read_report [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $read_report -> read_pins]} {
      error "read_saif on $saif printed no annotation count: [string range $read_report 0 400]"
    }

    # Coverage
    # Both files come from one simulation, so the second read replaces every
    # pin of the first. The count after it must not grow.
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    set counts {}
    foreach line [split $annotation "\n"] {
      if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
        dict set counts $origin $count
      } elseif {[string trim $line] ne ""} {
        error "unparsed line in report_activity_annotation: $line"
      }
    }
    if {![dict exists $counts unannotated]} {
      error "report_activity_annotation gave no unannotated count: $annotation"
    }
    set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
    if {$annotated != $read_pins} {
      error "$window: $read_pins pins read from $saif, but $annotated annotated in all"
    }
    set pins 0
    dict for {origin count} $counts {
      incr pins $count
    }
    set coverage_pct [expr {100.0 * $annotated / max($pins, 1)}]

    # Power
    report_power -digits 4 > $folder/$window.power.txt
    set power [sta::design_power [sta::cmd_scene]]
    set cells_mw [expr {[group_mw $power total] - [group_mw $power macro] - [group_mw $power pad]}]
    set breakdown [power_breakdown]
    set gates_file [open $folder/$window.gates.txt w]
    puts $gates_file "# clock gates in the $window window: name (tile/ for each tile, \[N\] for each index), open, closed,\
      mean share of the input clock's edges passed in %"
    foreach name [lsort [dict keys [dict get $breakdown gates]]] {
      set counts [dict get $breakdown gates $name]
      puts $gates_file [format "%s %d %d %.2f" $name [dict get $counts open] [dict get $counts closed] \
        [expr {100.0 * [dict get $counts passed] / ([dict get $counts open] + [dict get $counts closed])}]]
    }
    close $gates_file
    foreach level {top tiles} {
      foreach kind {clock register logic} {
        puts [format "FIGURE %s_%s_%s_mw %.3f" $window $level $kind [dict get $breakdown $level $kind]]
      }
      puts [format "%s %s: %d clock gates toggle, %d stay closed" $window $level \
        [dict get $breakdown $level gates_open] [dict get $breakdown $level gates_closed]]
    }
    dict set results $window [dict create breakdown $breakdown saif $saif pins $pins annotated $annotated coverage_pct $coverage_pct \
      cells_mw $cells_mw clock_mw [group_mw $power clock] sequential_mw [group_mw $power sequential] \
      combinational_mw [group_mw $power combinational] leakage_mw [expr {1e3 * [lindex $power 2]}]]
    puts [format "FIGURE %s_annotated_pct %.2f" $window $coverage_pct]
  }

  set sustained_mw [dict get $results sustained cells_mw]
  set idle_mw [dict get $results idle cells_mw]
  if {!($sustained_mw > 0.0)} {
    error "sustained power is $sustained_mw mW"
  }
  set ratio_pct [expr {100.0 * $idle_mw / $sustained_mw}]
  puts [format "FIGURE sustained_mw %.3f" $sustained_mw]
  puts [format "FIGURE idle_mw %.3f" $idle_mw]
  puts [format "FIGURE idle_ratio_pct %.2f" $ratio_pct]

  # Verdict
  set problems {}
  dict for {window result} $results {
    if {[dict get $result coverage_pct] < $coverage_limit_pct} {
      lappend problems [format "%s activity annotates %.2f%% of pins, below %d%%" $window \
        [dict get $result coverage_pct] $coverage_limit_pct]
    }
  }
  if {$ratio_pct > $limit_pct} {
    lappend problems [format "idle is %.2f%% of sustained power, above %s%%" $ratio_pct $limit_pct]
  }

  # Summary
  set summary [open $folder/summary.txt w]
  puts $summary "Idle and sustained power of dpe, standard cells at $corner"
  puts $summary ""
  puts $summary "top netlist  [dict get $design top_netlist]"
  puts $summary "top SPEF     [dict get $design top_spef]"
  puts $summary "tile netlist [dict get $design tile_netlist]"
  puts $summary "tile SPEF    [dict get $design tile_spef]"
  puts $summary "drivers without parasitics [dict get $design unannotated], partly annotated [dict get $design partially_annotated]"
  puts $summary ""
  puts $summary [format "%-10s %10s %10s %8s %10s %10s %10s %10s %10s" window pins annotated "pct" \
    "cells mW" "clock mW" "seq mW" "comb mW" "leak mW"]
  dict for {window result} $results {
    puts $summary [format "%-10s %10d %10d %8.2f %10.3f %10.3f %10.3f %10.3f %10.4f" $window \
      [dict get $result pins] [dict get $result annotated] [dict get $result coverage_pct] \
      [dict get $result cells_mw] [dict get $result clock_mw] [dict get $result sequential_mw] \
      [dict get $result combinational_mw] [dict get $result leakage_mw]]
  }
  puts $summary ""
  puts $summary "by level and kind, mW (clock: the tree's buffers and clock gates; gates: clock gates toggling / closed)"
  puts $summary [format "%-10s %-6s %10s %10s %10s %8s %8s" window level clock register logic open closed]
  dict for {window result} $results {
    foreach level {top tiles} {
      set parts [dict get $result breakdown $level]
      puts $summary [format "%-10s %-6s %10.3f %10.3f %10.3f %8d %8d" $window $level \
        [dict get $parts clock] [dict get $parts register] [dict get $parts logic] \
        [dict get $parts gates_open] [dict get $parts gates_closed]]
    }
  }
  foreach state {open closed} {
    puts $summary ""
    puts $summary "clock gates $state at idle (tile/: in each tile; gates open, closed, mean share of the input clock passed):"
    dict for {name counts} [dict get $results idle breakdown gates] {
      if {[dict get $counts $state]} {
        puts $summary [format "  %-66s %4d %4d %6.2f%%" $name [dict get $counts open] [dict get $counts closed] \
          [expr {100.0 * [dict get $counts passed] / ([dict get $counts open] + [dict get $counts closed])}]]
      }
    }
  }
  puts $summary ""
  puts $summary [format "idle / sustained %.2f%%, limit %s%%" $ratio_pct $limit_pct]
  if {[llength $problems]} {
    puts $summary "FAIL: [join $problems {; }]"
  } else {
    puts $summary "PASS"
  }
  close $summary

  if {[llength $problems]} {
    error [join $problems "; "]
  }
} message]} {
  power_fail $message
}
puts "power: pass"
exit 0
