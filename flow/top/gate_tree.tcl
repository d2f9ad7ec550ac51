# Our own tree to the top's clock gates and ungated registers (TOP_GATE_TREE=1)
# The tree builder puts the top's 53 first-level clock gates on an H-tree that
# stops at 15 sinks per leaf net, so each of its four leaf nets reaches about
# 14 gates over a 144 by 101 um region, and its net repair then buffers those
# nets in series: on top route 10 the gates' clock pins saw 422 to 460 ps at
# SS at the clock tree stage, and the top's registers 554 to 594 ps, behind
# the gated trees (doc/spec.rst, What limits the skew over both levels). Its
# options did not change this. So after the tree builder has built the gated
# trees, the first-level sinks (the clock gates, and the registers whose clock
# comes from clk through buffers alone) leave its tree, which then drives
# nothing and is removed, and get a tree of two levels: a BUFx12 for each group
# of at most 8 sinks within 40 um (half-perimeter), and a BUFx24 for each of
# three regions, west of the west vertical channel, east of the east one and
# between them, at the centre of its groups. The net repair that follows
# buffers the long nets from the root to the regions. Tried at the clock tree
# stage and the first global route of top route 10's placement, this put the
# top's registers at 459.9 to 491.8 ps at SS, and the tile pins at 267 to 281
# ps with no pad ahead of the tile root (runs/top_route.rst, Gate tree trial).

proc first_level_sink {inst} {
  # A sink whose clock comes from the clk port through buffers alone
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [clock_tree_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[clock_tree_input $inst] getNet]
  }
  error "clock path of [$inst getName] deeper than 64 cells"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc points_extent {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of points {x y pin} within `limit` um and of at most `size` points:
# each group starts from the westmost point left and takes the nearest others
# while the extent allows
proc group_sinks {points limit size} {
  set groups {}
  set left [lsort -real -index 1 [lsort -real -index 0 $points]]
  while {[llength $left]} {
    set seed [lindex $left 0]
    set group [list $seed]
    set rest {}
    set by_distance [lsort -real -index 3 [lmap point [lrange $left 1 end] {
      list {*}$point [expr {abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1])}]
    }]]
    foreach point $by_distance {
      set point [lrange $point 0 2]
      if {[llength $group] < $size && [points_extent [concat $group [list $point]]] <= $limit} {
        lappend group $point
      } else {
        lappend rest $point
      }
    }
    set left $rest
    lappend groups $group
  }
  return $groups
}

# A buffer in front of a group's pins at the group's centre; returns its own
# input as a point. Pin names are looked up one by one, since a list of
# escaped names is not read back as the same names.
proc buffer_group {group cell name} {
  set block [ord::get_db_block]
  set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
  set pins {}
  foreach point $group {
    lappend pins [get_pins [lindex $point 2]]
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set first [lindex [lindex $group 0] 2]
  set slash [string last / $first]
  set iterm [[$block findInst [string range $first 0 [expr {$slash - 1}]]] findITerm [string range $first [expr {$slash + 1}] end]]
  set driver [clock_tree_driver [$iterm getNet]]
  if {$driver eq ""} {
    error "no driver for the new buffer $name"
  }
  set inst [$driver getInst]
  return [list {*}[inst_centre $inst] "[$inst getName]/A"]
}

proc build_gate_tree {west_x east_x} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set sinks {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[first_level_sink $inst]} {
      lappend sinks $inst
    }
  }
  if {![llength $sinks]} {
    error "no first-level clock sinks on clk"
  }
  foreach inst $sinks {
    [$inst findITerm CLK] disconnect
  }

  # The tree builder's tree above them now drives nothing
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]])} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }

  foreach inst $sinks {
    [$inst findITerm CLK] connect $port_net
  }
  set points [lmap inst $sinks {list {*}[inst_centre $inst] "[$inst getName]/CLK"}]
  set groups {}
  set index 0
  foreach group [group_sinks $points 40 8] {
    lappend groups [buffer_group $group BUFx12_ASAP7_75t_$::primary_vt clk_gate_group_$index]
    incr index
  }
  foreach region {west middle east} {
    set members($region) {}
  }
  foreach group $groups {
    set x [lindex $group 0]
    lappend members([expr {$x < $west_x ? "west" : $x > $east_x ? "east" : "middle"}]) $group
  }
  set line ""
  foreach region {west middle east} {
    if {[llength $members($region)]} {
      buffer_group $members($region) BUFx24_ASAP7_75t_$::primary_vt clk_gate_$region
      append line " $region [llength $members($region)]"
    }
  }
  puts "Gate tree: [llength $sinks] first-level sinks, $removed tree buffers removed, [llength $groups] groups, regions$line"
}
