# Clock trees: our own tree to the 16 tile clock pins, the tree builder's below the top's own root

source [file join [file dirname [info script]] session.tcl]
read_db $::env(TOP_BUILD)/4_place.odb
read_flow_constraints
top_layer_settings

# The hold buffers stay out of the tree builder's reach, since it balances
# latency with any buffer it is given
set_dont_use $dont_use_cells

# Clock gates in LVT, as in the tile
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_$primary_vt]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# The tree builder would put the tile pins on a macro tree and delay it with
# chains of buffers against the registers, so the tile pins leave the clock
# net while it builds the top's own tree and join our tree afterwards
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set tile_clock_pins {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster dpe_tile]} {
    lappend tile_clock_pins $iterm
  }
}
if {[llength $tile_clock_pins] != 16} {
  error "found [llength $tile_clock_pins] tile clock pins on clk, not 16"
}
foreach iterm $tile_clock_pins {
  $iterm disconnect
}

# The tree builder's balancing of gated against free branches leaves a
# spread of about 150 ps, which the leaf clusters are levelled against below.
# Without that balancing the spread was 300 ps.
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 -repair_clock_nets -dont_use_dummy_load

# Geometry of the array
proc tile_box {x y} {
  set box [[[ord::get_db_block] findInst u_tile_x${x}y${y}] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
}
proc channel_x {west} {
  set east [expr {$west + 1}]
  return [expr {([lindex [tile_box $west 0] 2] + [lindex [tile_box $east 0] 0]) / 2}]
}

# With TOP_GATE_TREE=1 the top's first-level clock sinks get a tree of our own
# (flow/top/gate_tree.tcl) in place of the tree builder's
if {$::env(TOP_GATE_TREE)} {
  source [file join [file dirname [info script]] gate_tree.tcl]
  build_gate_tree [channel_x 0] [channel_x 2]
  estimate_parasitics -placement
  repair_clock_nets
}

# The top's tree hangs on one root buffer, so that it can be padded as a whole
set core_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend core_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set pin_box [[$block findBTerm clk] getBBox]
insert_buffer -buffer_cell $clock_buffer -load_pins $core_loads \
  -location [list [expr {[$pin_box xMin] / 1000.0}] 2.0] -buffer_name clk_core_root -net_name clk_core
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set buffer_of(clk_core_root) [[$iterm getInst] getName]
  }
}
foreach iterm $tile_clock_pins {
  $iterm connect $port_net
}

# The trunk runs up the middle vertical channel, each row's driver sits in the
# channel below the row (the south strip for row 0), and each drives a west
# and an east branch buffer in the vertical channels between tile columns 0
# and 1 and between 2 and 3, which reach their two tile pins over equal wires.
set middle_x [channel_x 1]
set west_x [channel_x 0]
set east_x [channel_x 2]
set row_y {}
for {set y 0} {$y < 4} {incr y} {
  set bottom [lindex [tile_box 0 $y] 1]
  if {$y == 0} {
    set below [expr {[[$block getCoreArea] yMin] / 1000.0}]
  } else {
    set below [lindex [tile_box 0 [expr {$y - 1}]] 3]
  }
  lappend row_y [expr {($below + $bottom) / 2}]
}
puts [format "Tile tree: trunk at x %.2f, branches at x %.2f and %.2f, row drivers at y %s um" \
  $middle_x $west_x $east_x [lmap value $row_y {format %.2f $value}]]

# insert_buffer appends a number to the names that it is given, so the new
# buffer is found as the driver of its first load. Nets and buffers get
# different names, because a net named like an instance reads as that
# instance's pin in a SPEF without a name map.
proc add_buffer {name loads x y} {
  insert_buffer -buffer_cell $::clock_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set net [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "output"} {
      set ::buffer_of($name) [get_full_name [get_cells -of_objects $pin]]
      return [get_pins $::buffer_of($name)/A]
    }
  }
  error "no driver for the new buffer $name"
}

set tile_buffers {}
for {set y 0} {$y < 4} {incr y} {
  set ry [lindex $row_y $y]
  set west [add_buffer clk_tile_west_$y [get_pins "u_tile_x0y$y/clk u_tile_x1y$y/clk"] $west_x $ry]
  set east [add_buffer clk_tile_east_$y [get_pins "u_tile_x2y$y/clk u_tile_x3y$y/clk"] $east_x $ry]
  set row_driver($y) [add_buffer clk_tile_row_$y [list $west $east] $middle_x $ry]
  lappend tile_buffers $buffer_of(clk_tile_west_$y) $buffer_of(clk_tile_east_$y) $buffer_of(clk_tile_row_$y)
}
set trunk_2 [add_buffer clk_tile_trunk_2 [list $row_driver(2) $row_driver(3)] $middle_x [lindex $row_y 2]]
set trunk_1 [add_buffer clk_tile_trunk_1 [list $row_driver(1) $trunk_2] $middle_x [lindex $row_y 1]]
set tile_root [add_buffer clk_tile_root [list $row_driver(0) $trunk_1] $middle_x [lindex $row_y 0]]
lappend tile_buffers $buffer_of(clk_tile_trunk_2) $buffer_of(clk_tile_trunk_1) $buffer_of(clk_tile_root)

set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
global_connect



# Rows level with the latest one
# Each round puts one BUFx4 (about 30 ps) in front of every row driver that
# is more than half a buffer early.
set pad_buffer BUFx4_ASAP7_75t_$primary_vt
set pads 0
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set arrivals [lmap y {0 1 2 3} {row_arrival $y}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "Row pin arrivals: %s ps" [lmap value $arrivals {format %.1f $value}]]
  set early {}
  for {set y 0} {$y < 4} {incr y} {
    if {[lindex $arrivals $y] < $latest - 15} {
      lappend early $y
    }
  }
  if {![llength $early]} break
  foreach y $early {
    insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $buffer_of(clk_tile_row_$y)/A] \
      -buffer_name clk_tile_pad_${y}_$round -net_name clk_tile_pad_net_${y}_$round
    incr pads
  }
}
puts "Row pads: $pads"

# Leaf groups level with the late end of the tree
# The aim is the 99th percentile of the group means, so that a few single
# registers behind their own gate do not set it for all. Pads go ahead of the
# tree's drivers (see level_clock), and the groups are also levelled against
# their mean at the fast corner, where pads shrink more than wires.
set means [lsort -real [lmap group [dict values [leaf_groups]] {mean [lmap pin $group {arrival $pin}]}]]
set leaf_aim [lindex $means [expr {int(0.99 * ([llength $means] - 1))}]]
level_clock clk_leaf $leaf_aim mean 12 10 5 -placement

# The top's registers level with the tiles' own registers
level_roots clk_cts -placement

# With TOP_PORT_LEVELLING=1 the port registers level with the mean of the
# top's registers, last (see level_port_registers)
if {$::env(TOP_PORT_LEVELLING)} {
  level_port_registers clk_port 12 3 -placement
}

# Late arrivals at the tile pins and at the top's registers, at the slow corner
estimate_parasitics -placement
set report [open $::env(TOP_BUILD)/reports/5_1_cts_arrivals.txt w]
set top_arrivals [top_register_arrivals]
puts $report [format "top clk registers %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $top_arrivals] \
  [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] [mean $top_arrivals]]
for {set y 3} {$y >= 0} {incr y -1} {
  set line "tile row $y clk pins, x 0 to 3:"
  for {set x 0} {$x < 4} {incr x} {
    append line [format " %.1f" [arrival [get_pins u_tile_x${x}y${y}/clk]]]
  }
  puts $report $line
}
close $report
puts [read_file $::env(TOP_BUILD)/reports/5_1_cts_arrivals.txt]
report_worst_slack -max
report_worst_slack -min

write_db $::env(TOP_BUILD)/5_1_cts.odb
