# Scan chains, stitched by location after global placement
# Chain k (0 to 15) takes a share of the top's clk flops and then the four chains of tile
# x = k % 4, y = k / 4, so each share comes from the band of the die around its tile. Chain 16
# holds the pclk flops. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_root {net} {
  # Follow a clock pin back through clock gates to its port
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour order from a start point
proc order_by_distance {flops start} {
  set left [lmap flop $flops {list $flop {*}[centre $flop]}]
  set ordered {}
  lassign $start x y
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      lassign $entry flop fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend ordered $flop
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Remove the tie cells and buffers that are left driving nothing
proc remove_dead_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set input "NULL"
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  remove_dead_driver $old
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Flops by clock domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}
foreach domain [dict keys $domains] {
  if {$domain ni {clk pclk}} {
    error "scan flops on an unexpected clock root '$domain'"
  }
}

# clk flops in 16 shares: four bands south to north, each split in four west to east
set by_y [lsort -integer -index 1 [lmap flop [dict get $domains clk] {list $flop {*}[centre $flop]}]]
set count [llength $by_y]
set shares [dict create]
for {set band 0} {$band < 4} {incr band} {
  set rows [lrange $by_y [expr {$band * $count / 4}] [expr {($band + 1) * $count / 4 - 1}]]
  set rows [lsort -integer -index 1 [lmap entry $rows {list [lindex $entry 0] [lindex $entry 1]}]]
  set band_count [llength $rows]
  for {set column 0} {$column < 4} {incr column} {
    set part [lrange $rows [expr {$column * $band_count / 4}] [expr {($column + 1) * $band_count / 4 - 1}]]
    dict set shares [expr {4 * $band + $column}] [lmap entry $part {lindex $entry 0}]
  }
}

# A bus port's bit, as read from the netlist
proc port_bit {name index} {
  set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  return $bterm
}

set report [open $::env(TOP_BUILD)/reports/scan_chains.txt w]
for {set chain 0} {$chain < 17} {incr chain} {
  set scan_in [[port_bit scan_in $chain] getNet]
  set scan_out [port_bit scan_out $chain]
  if {$chain < 16} {
    set flops [dict get $shares $chain]
  } else {
    set flops [dict get $domains pclk]
  }
  set port [[port_bit scan_in $chain] getBBox]
  set flops [order_by_distance $flops [list [$port xMin] [$port yMin]]]
  # A chain must not end on a synchroniser's first stage: the flop after the
  # last one is a tile's scan input or the scan_out port, which the crossing
  # check counts as a second load of the first stage (top sign-off 6 failed
  # crossings on u_apb_regs.u_request_sync.first_stage[1]_reg, the last clk
  # flop of chain 9, into u_tile_x1y2's scan_in[0]). So every chain takes its
  # first stages first, next to its scan_in port, by instance name, since the
  # list holds database handles. Chain 16 holds the pclk synchronisers.
  set first_stages {}
  set others {}
  foreach flop $flops {
    if {[string match *first_stage* [$flop getName]]} {
      lappend first_stages $flop
    } else {
      lappend others $flop
    }
  }
  if {![llength $others] || ($chain == 16 && ![llength $first_stages])} {
    error "chain $chain: [llength $first_stages] synchroniser first stages and [llength $others] other flops"
  }
  set flops [concat $first_stages $others]
  if {[string match *first_stage* [[lindex $flops end] getName]]} {
    error "chain $chain ends on the synchroniser first stage [[lindex $flops end] getName]"
  }

  set previous $scan_in
  foreach flop $flops {
    reconnect [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set length [llength $flops]
  if {$chain < 16} {
    set tile [$block findInst u_tile_x[expr {$chain % 4}]y[expr {$chain / 4}]]
    for {set part 0} {$part < 4} {incr part} {
      reconnect [$tile findITerm "scan_in\[$part\]"] $previous
      set previous [output_net [$tile findITerm "scan_out\[$part\]"] [$tile getName]_scan_out_$part]
    }
    set length "$length + 4 tile chains"
  }

  # The port's old net held a tie cell in the RTL's place
  set old [$scan_out getNet]
  $scan_out disconnect
  remove_dead_driver $old
  $scan_out connect $previous
  puts $report "chain $chain: $length"
}
close $report
puts [exec cat $::env(TOP_BUILD)/reports/scan_chains.txt]
