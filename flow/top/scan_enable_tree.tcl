# Buffer tree for scan_en, built before repair
# scan_en reaches about 4,900 scan flops, the clock gates and the 16 tiles.
# Its switch into capture is timed in shift mode at 10 ns, so the tree is
# sized for slew and load only. Its loads are gathered by location into
# clusters of up to 48 in 60 um bins, each behind a buffer at its centre,
# and those buffers again in 180 um bins, so that repair only has to drive
# the upper level across the die.

# The location of a pin, in um
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Loads in square bins of BIN um, each bin cut into runs of at most COUNT
# along its rows
proc cluster_pins {pins count bin} {
  set bins [dict create]
  foreach pin $pins {
    lassign [pin_location $pin] x y
    dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $pin $x $y]
  }
  set clusters {}
  dict for {key entries} $bins {
    set entries [lsort -real -index 1 [lsort -real -index 2 $entries]]
    set parts [expr {([llength $entries] + $count - 1) / $count}]
    set size [expr {([llength $entries] + $parts - 1) / $parts}]
    for {set start 0} {$start < [llength $entries]} {incr start $size} {
      lappend clusters [lrange $entries $start [expr {$start + $size - 1}]]
    }
  }
  return $clusters
}

# One level: a buffer at the centre of each cluster; returns the new buffers' inputs
proc scan_enable_level {pins buffer count bin prefix} {
  set inputs {}
  set index 0
  foreach cluster [cluster_pins $pins $count $bin] {
    set loads [lmap entry $cluster {lindex $entry 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 2}]] / [llength $cluster]}]
    insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    # insert_buffer appends a number to the name, so the buffer is found as the driver of its loads
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver eq ""} {
      error "no driver for the scan_en buffer ${prefix}_$index"
    }
    lappend inputs [get_pins $driver/A]
    incr index
  }
  return $inputs
}

# Timing-driven placement has already buffered the net, so its loads are
# found through those buffers, which then go
proc scan_enable_sinks {net sinks_name buffers_name} {
  upvar $sinks_name sinks $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      if {[string match INV* $master]} {
        error "scan_en passes an inverter, [$inst getName], which this tree does not rebuild"
      }
      lappend buffers $inst
      scan_enable_sinks [[$inst findITerm Y] getNet] sinks buffers
    } else {
      lappend sinks $iterm
    }
  }
}
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set sinks {}
set buffers {}
scan_enable_sinks $scan_enable_net sinks buffers
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_enable_net
}
foreach inst $buffers {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
    odb::dbNet_destroy $output
  }
}
puts "scan_en: [llength $buffers] buffers of placement removed, [llength $sinks] loads"
set pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set level_sizes [list [llength $pins]]
set pins [scan_enable_level $pins BUFx4f_ASAP7_75t_$primary_vt 48 60 scan_en_leaf]
lappend level_sizes [llength $pins]
set pins [scan_enable_level $pins BUFx12f_ASAP7_75t_$primary_vt 16 180 scan_en_branch]
lappend level_sizes [llength $pins]
puts "scan_en tree: [join $level_sizes { loads, then }] buffers on the port's net"
