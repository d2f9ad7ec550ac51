# Wide clock leaves split by location
# A leaf net whose registers spread far apart keeps one driver for all of
# them, and its far end misses the 60 ps clock pin slew limit at TT: in top
# sign-off 4, 36 registers behind four such nets (u_stall_ctrl.tile_reset,
# half-perimeters of 115 to 186 um, two of them behind a BUFx24 that repair
# had put on the long wire) reached 111.2 ps. Such a net's registers are
# grouped west to east into groups of at most `group` um half-perimeter,
# and each group gets a BUFx12, the tree's buffer, at its centre. Every
# register of the net then passes one more buffer, so the net stays level.
# The extent counts the net's driver too: in top sign-off 5, 21 registers
# reached 89.4 ps behind leaf nets whose registers sit within 30 um of each
# other but 50 to 120 um from their driver (such as the BUFx12 of
# u_broadcast.gen_row[3]'s data registers), which the registers' extent alone
# did not catch. A net like that forms one group, with its BUFx12 among them.
# A net of the tree whose loads are mostly clock gates and registers, with a
# few of the tree's own buffers among them, is split the same way: in top
# route 8, clknet_2_3_1_clk fed eleven of the drain's clock gates and one
# delay buffer over 130 um of the east strip, and the gates' clock pins saw
# 144 ps at TT. A net mostly of buffers is the trunk, and stays as built.
proc clock_leaf_extent {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_wide_clock_leaves {limit group} {
  set block [ord::get_db_block]
  set wide {}
  foreach net [$block getNets] {
    set loads {}
    set driver {}
    set clock_only 1
    set buffer_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set driver [list [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
          [expr {([$box yMin] + [$box yMax]) / 2000.0}] [$iterm getInst]]]
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "A" && [$net getSigType] eq "CLOCK"} {
        incr buffer_loads
      } elseif {$pin ne "CLK"} {
        set clock_only 0
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}] [$iterm getInst] $pin]
    }
    if {!$clock_only || 2 * $buffer_loads > [llength $loads] || [llength $loads] < 2
        || [clock_leaf_extent [concat $loads $driver]] <= $limit} continue
    lappend wide [list $net $loads]
  }
  set buffers 0
  foreach entry $wide {
    lassign $entry net loads
    set groups {}
    set current {}
    foreach load [lsort -real -index 0 $loads] {
      if {[llength $current] && [clock_leaf_extent [concat $current [list $load]]] > $group} {
        lappend groups $current
        set current {}
      }
      lappend current $load
    }
    lappend groups $current
    puts [format "Clock leaf %s: %d registers over %.1f um, %d groups" [$net getName] [llength $loads] \
      [clock_leaf_extent $loads] [llength $groups]]
    foreach members $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
      set pins [lmap load $members {get_pins [[lindex $load 2] getName]/[lindex $load 3]}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::primary_vt -load_pins $pins -location [list $x $y] \
        -buffer_name clk_leaf_split_$buffers -net_name clk_leaf_split_net_$buffers
      incr buffers
    }
  }
  puts "Clock leaves split: [llength $wide], buffers $buffers"
  return $buffers
}
